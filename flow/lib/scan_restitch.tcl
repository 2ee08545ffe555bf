# Scan chains in clock tree order

# The chains are first stitched by location, ahead of the tree, and in r12
# 965 of the 997 hold buffers of the join stage sat on their links: a link
# between flops on two leaves sees the late and early derates of every
# stage below the point where the two clock paths part. Stitched again in
# the tree's depth-first order, most links join flops of one leaf, and a
# link between leaves mostly joins two leaves of one parent. Each chain
# keeps its ports, its clock and its length.

set block [ord::get_db_block]

proc restitch_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_restitch_[incr ::restitch_net_count]"]
    $iterm connect $net
  }
  return $net
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|ICG|INV|CKINV)} [[$inst getMaster] getName]]
}

proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Order sibling points along bands of 20 um, alternating direction
proc band_order {entries} {
  set height [ord::microns_to_dbu 20]
  set keyed {}
  foreach entry $entries {
    lassign [lindex $entry 0] x y
    set band [expr {$y / $height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $entry]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Walk a clock's tree depth first and list its scan flops, leaf by leaf
proc tree_flops {net} {
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops [list [restitch_location $iterm] $inst]
      }
    } elseif {[is_tree_cell $inst]} {
      set output [tree_output $inst]
      if {$output ne "NULL"} {
        lappend children [list [restitch_location $iterm] $output]
      }
    }
  }
  set order {}
  if {[llength $flops] > 0} {
    lappend order [list $net [lmap entry $flops {lindex $entry 1}]]
  }
  foreach child [band_order $children] {
    lappend order {*}[tree_flops [lindex $child 1]]
  }
  return $order
}

# Order one leaf's flops by nearest neighbour from a point
proc nearest_path {flops point} {
  set left $flops
  set path {}
  while {[llength $left] > 0} {
    set best -1
    set best_apart 0
    set index 0
    foreach inst $left {
      lassign [$inst getLocation] x y
      set apart [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best < 0 || $apart < $best_apart} {
        set best $index
        set best_apart $apart
      }
      incr index
    }
    set inst [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend path $inst
    set point [$inst getLocation]
  }
  return $path
}

# Driver of a net, the net above each buffer that it passes
proc scan_buffer_above {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match scan_buffer_* [$driver getName]]} {
      return $driver
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Remove buffers left without a load, and the buffers above them
proc remove_idle_buffers {net} {
  set removed 0
  while {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} break
    if {![string match BUF* [[$driver getMaster] getName]] || [string match scan_buffer_* [$driver getName]]} break
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
  return $removed
}

proc link_length {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Read the chains that the stitching recorded
set chain_list {}
set channel [open $build_dir/scan_chains.txt]
while {[gets $channel line] >= 0} {
  lappend chain_list $line
}
close $channel

# List each clock's flops in tree order
set domain_leaves {}
set flop_seen {}
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  set port [$block findBTerm [get_full_name $source]]
  if {$port eq "NULL"} continue
  set leaves [tree_flops [$port getNet]]
  dict set domain_leaves [get_full_name $source] $leaves
  foreach leaf $leaves {
    foreach inst [lindex $leaf 1] {
      if {[dict exists $flop_seen [$inst getName]]} {
        error "scan flop [$inst getName] is reached by two clocks"
      }
      dict set flop_seen [$inst getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[is_spare $inst]} continue
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $flop_seen [$inst getName]]} {
    error "scan flop [$inst getName] hangs on no clock tree"
  }
}

# Take every chain apart, keeping the port buffers at both ends
set old_leaf_links 0
set old_length 0
set removed 0
set segments {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_spare $inst]} continue
  if {[string match SDFH* $master]} {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} {
      set clock_net [[$inst findITerm CLK] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          set from [$iterm getInst]
          incr old_length [link_length [$from getLocation] [$inst getLocation]]
          if {[[$from findITerm CLK] getNet] ne $clock_net} {
            incr old_leaf_links
          }
        }
      }
      $si disconnect
      incr removed [remove_idle_buffers $net]
    }
  } elseif {$master in $block_masters} {
    set chain_file [open [block_chains $master]]
    while {[gets $chain_file line] >= 0} {
      lassign $line in_pin out_pin length clock_pin
      set iterm [$inst findITerm $in_pin]
      set clocks [get_property [get_pins [$inst getName]/$clock_pin] clocks]
      if {[llength $clocks] != 1} {
        error "[$inst getName]/$clock_pin is clocked by [llength $clocks] clocks"
      }
      set clock_port [get_full_name [lindex [get_property [lindex $clocks 0] sources] 0]]
      dict lappend segments $clock_port [list $inst $in_pin $out_pin $length [restitch_location $iterm]]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $iterm disconnect
        incr removed [remove_idle_buffers $net]
      }
    }
    close $chain_file
  }
}
set ends {}
foreach entry $chain_list {
  lassign $entry in_port out_port length clock_port
  regexp {\[(\d+)\]} $in_port -> index
  set start [$block findNet "scan_chain_in_$index"]
  if {$start eq "NULL"} {
    error "no net scan_chain_in_$index"
  }
  set out_buffer [scan_buffer_above [[$block findBTerm $out_port] getNet]]
  if {$out_buffer eq ""} {
    error "no scan buffer drives $out_port"
  }
  set input [$out_buffer findITerm A]
  set net [$input getNet]
  if {$net ne "NULL"} {
    $input disconnect
    incr removed [remove_idle_buffers $net]
  }
  lappend ends [list $index $clock_port $length $start $input]
}

# Stitch each clock's chains again, segments first, then its flops in
# tree order cut to each chain's length
set new_leaf_links 0
set new_length 0
dict for {clock_port leaves} $domain_leaves {
  set chains [lmap end $ends {
    if {[lindex $end 1] ne $clock_port} continue
    set end
  }]
  if {[llength $chains] == 0} {
    if {[llength $leaves] > 0} {
      error "$clock_port clocks scan flops but no chain"
    }
    continue
  }
  set flops {}
  set point {0 0}
  foreach leaf $leaves {
    foreach inst [nearest_path [lindex $leaf 1] $point] {
      lappend flops [list $inst [lindex $leaf 0]]
      set point [$inst getLocation]
    }
  }
  set domain_segments {}
  if {[dict exists $segments $clock_port]} {
    set domain_segments [lsort -integer -index 1 [lmap segment [dict get $segments $clock_port] {
      list $segment [lindex $segment 4 1]
    }]]
  }
  set members {}
  set room {}
  set chain 0
  foreach end $chains {
    dict set members $chain {}
    dict set room $chain [lindex $end 2]
    incr chain
  }
  set chain 0
  foreach entry $domain_segments {
    set segment [lindex $entry 0]
    dict lappend members $chain [list segment $segment]
    dict incr room $chain -[lindex $segment 3]
    set chain [expr {($chain + 1) % [llength $chains]}]
  }
  set next 0
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set count [dict get $room $chain]
    if {$count < 0} {
      error "$clock_port: chain [lindex $chains $chain 0] is too short for its segments"
    }
    foreach entry [lrange $flops $next [expr {$next + $count - 1}]] {
      dict lappend members $chain [list flop {*}$entry]
    }
    incr next $count
  }
  if {$next != [llength $flops]} {
    error "$clock_port: [llength $flops] flops for chains that hold $next"
  }

  set chain 0
  foreach end $chains {
    lassign $end index clock_port length previous input
    set previous_flop ""
    foreach member [dict get $members $chain] {
      if {[lindex $member 0] eq "segment"} {
        lassign [lindex $member 1] inst in_pin out_pin
        [$inst findITerm $in_pin] connect $previous
        set previous [restitch_net [$inst findITerm $out_pin]]
        set previous_flop ""
        continue
      }
      lassign $member kind inst leaf
      [$inst findITerm SI] connect $previous
      if {$previous_flop ne ""} {
        incr new_length [link_length [[lindex $previous_flop 0] getLocation] [$inst getLocation]]
        if {[lindex $previous_flop 1] ne $leaf} {
          incr new_leaf_links
        }
      }
      set previous [restitch_net [$inst findITerm QN]]
      set previous_flop [list $inst $leaf]
    }
    $input connect $previous
    incr chain
  }
}
puts [format "Scan restitch: links between leaves %d, was %d; flop to flop wire %.0f um, was %.0f um; %d idle buffers removed" \
  $new_leaf_links $old_leaf_links [ord::dbu_to_microns $new_length] [ord::dbu_to_microns $old_length] $removed]
