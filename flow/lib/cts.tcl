# Clock tree stage

source flow/lib/common.tcl
source flow/lib/reports.tcl

load_stage placed {SS FF}
source flow/$level/clock.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

# Clock input of a macro or hardened block, by the clock port that feeds it
proc macro_clock_pins {} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "" || ![get_property $pin is_clock]} continue
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} {
        error "[get_full_name $pin] is clocked by [llength $clocks] clocks"
      }
      lappend found [list $iterm $net [get_name [lindex $clocks 0]]]
    }
  }
  return $found
}

# Take the macros and lanes off their clock nets, so that the tree builder
# balances the registers alone. Each is hung back on its own branch below
# with a lead of its own.
set hung_pins [macro_clock_pins]
foreach entry $hung_pins {
  [lindex $entry 0] disconnect
}
puts "Clock tree: [llength $hung_pins] macro and block clock pins held back"

# Build the trees on the register sinks
set clock_buffers [lmap size $clock_buffer_sizes {format "BUFx%s_ASAP7_75t_%s" $size [lindex $vt_flavors 0]}]
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none \
  -dont_use_dummy_load
repair_clock_nets

# Propagate the clocks from here on
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source flow/$level/clock.tcl
estimate_parasitics -placement

# Time the chains too, so that hold repair covers them
time_shift_paths

proc iterm_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets of the branch below a net, through the tree's buffers
proc branch_nets {root} {
  set queue [list $root]
  set nets {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return $nets
}

# Driver pin of a net and its arrival; a port's net counts from time zero
proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [iterm_location $iterm] [clock_arrival [sta_pin [iterm_pin_name $iterm]]]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] 0.0]
  }
  return {}
}

# Place and clock arrival of every register, taken once
set register_arrivals {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend register_arrivals [list [get_name $clock] {*}[iterm_location $iterm] $arrival]
  }
}

# Mean clock arrival at the registers within a radius of a point
proc local_register_arrival {clock point radius} {
  set total 0.0
  set count 0
  foreach entry $::register_arrivals {
    lassign $entry register_clock x y arrival
    if {$register_clock ne $clock} continue
    if {[distance [list $x $y] $point] > $radius} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

# Hang each held-back pin on a buffer of its own, fed from the point of its
# branch whose arrival comes nearest the lead that the pin needs. The first
# pass estimates the tap's delay, the second corrects each pin by what the
# first one measured.
set buffer_master [$db findMaster [format "BUFx4_ASAP7_75t_%s" [lindex $vt_flavors 0]]]
set source_cache {}
proc cached_source {net} {
  if {![dict exists $::source_cache [$net getName]]} {
    dict set ::source_cache [$net getName] [net_source $net]
  }
  return [dict get $::source_cache [$net getName]]
}

proc nearest_source {root point target offset} {
  set best ""
  set best_error ""
  foreach net [branch_nets $root] {
    set source [cached_source $net]
    if {$source eq ""} continue
    lassign $source source_point source_arrival
    if {$source_arrival eq ""} continue
    set length_um [ord::dbu_to_microns [distance $source_point $point]]
    set estimate [expr {$source_arrival + $::tap_delay_ps + $::tap_delay_ps_per_um * $length_um + $offset}]
    set error [expr {abs($estimate - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best [list $net $estimate]
      set best_error $error
    }
  }
  return $best
}

set taps {}
set tap_count 0
foreach entry $hung_pins {
  lassign $entry iterm root clock
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  lassign [dict get $clock_leads $master_name] lead radius_um
  if {$lead eq "view"} {
    set lead [block_latency $master_name]
  }
  set point [iterm_location $iterm]
  set local [local_register_arrival $clock $point [ord::microns_to_dbu $radius_um]]
  if {$local eq ""} {
    error "no register within $radius_um um of [iterm_pin_name $iterm]"
  }
  set target [expr {$local - $lead}]
  lassign [nearest_source $root $point $target 0.0] source estimate

  # Insert the tap buffer beside the pin
  set name "clock_tap_[incr tap_count]"
  set tap [odb::dbInst_create $block $buffer_master $name]
  set tap_net [odb::dbNet_create $block "${name}_net"]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $source
  [$tap findITerm Y] connect $tap_net
  $iterm connect $tap_net
  $tap setLocation {*}$point
  $tap setPlacementStatus PLACED
  lappend taps [list $iterm $root $point $local $lead $target $estimate $tap]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Move each tap to the source that the measured offset calls for
set moved 0
foreach entry $taps {
  lassign $entry iterm root point local lead target estimate tap
  set offset [expr {[clock_arrival [sta_pin [iterm_pin_name $iterm]]] - $estimate}]
  lassign [nearest_source $root $point $target $offset] source
  set input [$tap findITerm A]
  if {[[$input getNet] getName] ne [$source getName]} {
    $input disconnect
    $input connect $source
    incr moved
  }
}
estimate_parasitics -placement
puts "Clock taps: [llength $taps] placed, $moved moved after the first measure"

# Report each pin's lead on its neighbouring registers
puts "Clock leads of macros and blocks (ps, slow corner):"
puts [format "  %-48s %8s %8s %8s %8s" pin registers pin lead target]
foreach entry $taps {
  lassign $entry iterm root point local lead
  set pin_name [iterm_pin_name $iterm]
  set arrival [clock_arrival [sta_pin $pin_name]]
  puts [format "  %-48s %8.1f %8.1f %8.1f %8.1f" $pin_name $local $arrival [expr {$local - $arrival}] $lead]
}

# Repair the tree's wires, then hold at both corners and setup at the slow one
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 0 -max_utilization 80
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin_ps -max_utilization 80
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_floorplan_summary
report_timing_summary
report_hold_summary
report_worst_paths 5
check_supply_connections
save_stage cts
