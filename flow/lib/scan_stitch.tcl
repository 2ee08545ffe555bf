# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net on an instance pin, made when the pin is open
proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[incr ::scan_net_count]"]
    $iterm connect $net
  }
  return $net
}

# Buffer from one net to another, placed at a point
proc add_scan_buffer {from to point} {
  set name "scan_buffer_[incr ::scan_buffer_count]"
  set buffer [odb::dbInst_create $::block [$::db findMaster $::buffer_cell] $name]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
}

proc clock_of_pin {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] is clocked by [llength $clocks] clocks"
  }
  return [get_name [lindex $clocks 0]]
}

set scan_net_count 0
set scan_buffer_count 0

# Collect the scan flops by clock domain
set items {}
set flop_domain {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $flop_domain [$inst getName]]} {
      error "[$inst getName] is clocked by more than one clock"
    }
    dict set flop_domain [$inst getName] [get_name $clock]
    dict lappend items [get_name $clock] [list flop $inst 1 {*}[center [$inst getBBox]]]
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $flop_domain [$inst getName]]} {
    error "scan flop [$inst getName] has no clock"
  }
}

# Add each hardened block's chains as segments of their own length
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $block_masters} continue
  set channel [open [block_chains $master]]
  while {[gets $channel line] >= 0} {
    lassign $line in_pin out_pin length clock_pin
    set domain [clock_of_pin [get_pins [$inst getName]/$clock_pin]]
    set segment [list segment $inst $length {*}[center [[$inst findITerm $in_pin] getBBox]] $in_pin $out_pin]
    dict lappend items $domain $segment
  }
  close $channel
}

# Share the chains among the domains so that the longest chain is the
# least longer than the shortest. Every split is tried.
set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  $bterm getName
}]]
set chain_count [llength $chain_ports]
set domains [lsort [dict keys $items]]
foreach domain $domains {
  set domain_weight($domain) 0
  foreach item [dict get $items $domain] {
    incr domain_weight($domain) [lindex $item 2]
  }
}
if {[llength $domains] > $chain_count} {
  error "[llength $domains] clock domains for $chain_count chains"
}

proc splits {domains count} {
  if {[llength $domains] == 1} {
    return [list [list $count]]
  }
  set found {}
  for {set first 1} {$first <= $count - [llength $domains] + 1} {incr first} {
    foreach rest [splits [lrange $domains 1 end] [expr {$count - $first}]] {
      lappend found [concat $first $rest]
    }
  }
  return $found
}

set best_spread ""
foreach split [splits $domains $chain_count] {
  set lengths {}
  foreach domain $domains count $split {
    lappend lengths [expr {double($domain_weight($domain)) / $count}]
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] / [tcl::mathfunc::min {*}$lengths]}]
  if {$best_spread eq "" || $spread < $best_spread} {
    set best_spread $spread
    foreach domain $domains count $split {
      set chains($domain) $count
    }
  }
}

# Order a domain's flops along bands of 20 rows, alternating direction
set band_height [ord::microns_to_dbu 5.4]
proc snake_order {flops} {
  set keyed {}
  foreach flop $flops {
    lassign $flop kind inst weight x y
    set band [expr {$y / $::band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Cut each domain into chains of equal length, segments first
set port_index 0
set report {}
foreach domain $domains {
  set segments {}
  set flops {}
  foreach item [dict get $items $domain] {
    if {[lindex $item 0] eq "segment"} {
      lappend segments $item
    } else {
      lappend flops $item
    }
  }
  set flops [snake_order $flops]
  set count $chains($domain)
  set members {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set chain_length($chain) [expr {$domain_weight($domain) / $count + ($chain < $domain_weight($domain) % $count ? 1 : 0)}]
    set room($chain) $chain_length($chain)
    dict set members $chain {}
  }
  set chain 0
  foreach segment [lsort -integer -index 4 $segments] {
    if {$room($chain) < [lindex $segment 2]} {
      error "$domain: a chain of $chain_length($chain) can't hold a segment of [lindex $segment 2]"
    }
    dict lappend members $chain $segment
    incr room($chain) -[lindex $segment 2]
    set chain [expr {($chain + 1) % $count}]
  }
  set next 0
  for {set chain 0} {$chain < $count} {incr chain} {
    dict lappend members $chain {*}[lrange $flops $next [expr {$next + $room($chain) - 1}]]
    incr next $room($chain)
  }

  # Connect scan_in, the members in order, then scan_out
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [lindex [regexp -inline {\d+} [lindex $chain_ports $port_index]] 0]
    incr port_index
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set port_point [center [$in_port getBBox]]
    set previous [odb::dbNet_create $block "scan_chain_in_$index"]
    add_scan_buffer [$in_port getNet] $previous $port_point
    foreach member [dict get $members $chain] {
      lassign $member kind inst weight x y in_pin out_pin
      if {$kind eq "flop"} {
        [$inst findITerm SI] connect $previous
        set previous [pin_net [$inst findITerm QN]]
      } else {
        set iterm [$inst findITerm $in_pin]
        $iterm disconnect
        $iterm connect $previous
        set previous [pin_net [$inst findITerm $out_pin]]
      }
    }
    # Move the port to the chain and drop the output buffer that fed it the
    # tie value, which would otherwise drive a net of the port's name
    set old_net [$out_port getNet]
    set out_net [odb::dbNet_create $block "scan_chain_out_$index"]
    $out_port disconnect
    $out_port connect $out_net
    if {$old_net ne "NULL"} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        set driver_master [[$driver getMaster] getName]
        if {[string match TIE* $driver_master]} {
          odb::dbInst_destroy $driver
          continue
        }
        if {![string match BUF* $driver_master]} {
          error "[$old_net getName] is driven by [$driver getName], not a tie or output buffer"
        }
        set driver_input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        if {$driver_input ne "NULL" && [llength [$driver_input getITerms]] == 0 &&
            [llength [$driver_input getBTerms]] == 0} {
          odb::dbNet_destroy $driver_input
        }
      }
      odb::dbNet_destroy $old_net
    }
    add_scan_buffer $previous $out_net [center [$out_port getBBox]]
    lappend report [list $index $domain $chain_length($chain)]
  }
}

# Drop tie cells left without a load by the stitching
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set iterm
  }] 0] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# Record each chain's ports, length and clock port for the level above
set channel [open $build_dir/scan_chains.txt w]
puts "Scan chains:"
foreach entry $report {
  lassign $entry index domain length
  set clock_port [get_full_name [lindex [get_property [get_clocks $domain] sources] 0]]
  puts [format "  scan_in\[%d\] -> scan_out\[%d\]  %-10s %5d" $index $index $domain $length]
  puts $channel [list "scan_in\[$index\]" "scan_out\[$index\]" $length $clock_port]
}
close $channel
