# Clock join stage: macro and block clocks, then hold and setup repair

source flow/lib/common.tcl
source flow/lib/reports.tcl

set ::clock_tree_built 1
load_stage cts_tree {SS FF}
source flow/$level/clock.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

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

# Register clock pins by their database names, taken once, since a search
# by name runs over the whole design
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  dict set register_pins "[$inst getName]/[get_property $pin lib_pin_name]" $pin
}

# Points of the branch below a net where a pin can join it (each tree
# buffer's input and output, with its place and clock arrival), and the
# registers that the branch clocks
proc branch_points {root} {
  set queue [list $root]
  set points {}
  set leaf_inputs {}
  set registers {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $::register_pins [iterm_pin_name $iterm]]} {
        set pin [dict get $::register_pins [iterm_pin_name $iterm]]
        lappend registers [list {*}[iterm_location $iterm] [clock_arrival $pin]]
        continue
      }
      if {![string match BUF* $master]} continue
      set point [list $net [iterm_location $iterm] [clock_arrival [sta_pin [iterm_pin_name $iterm]]]]
      lappend points $point
      if {[$iterm isOutputSignal]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend queue $output
      foreach load [$output getITerms] {
        if {[dict exists $::register_pins [iterm_pin_name $load]]} {
          lappend leaf_inputs $point
          break
        }
      }
    }
  }
  return [list $points $registers $leaf_inputs]
}

# Mean clock arrival at the branch's registers within a radius of a point
proc local_register_arrival {registers point radius} {
  set total 0.0
  set count 0
  foreach entry $registers {
    lassign $entry x y arrival
    if {$arrival eq ""} continue
    if {[distance [list $x $y] $point] > $radius} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

# The branch point whose estimated arrival at the pin, through a wire from
# there, comes nearest the target
proc nearest_point {points pin_point target offset} {
  set best ""
  set best_error ""
  foreach point $points {
    lassign $point net location arrival
    if {$arrival eq ""} continue
    set length_um [ord::dbu_to_microns [distance $location $pin_point]]
    set estimate [expr {$arrival + $::join_wire_ps_per_um * $length_um + $offset}]
    set error [expr {abs($estimate - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best [list $net $estimate]
      set best_error $error
    }
  }
  return $best
}

# Join each held-back pin to the net of its own branch whose arrival gives
# the lead that the pin needs. The branch's buffers are 40 to 60 ps apart, so
# a pin that joins the net ahead of its neighbours' last buffer leads them by
# about that. The estimate's wire delay is corrected by what each join
# measures, a few times over, and the join nearest the target is kept.
set leaf_joins {fakeram_256x128 1 fakeram_256x64 1}
set branch_cache {}
set joins {}
set fixed_joins {}
set estimates {}
set channel [open $build_dir/clock_joins.txt]
while {[gets $channel line] >= 0} {
  lassign $line inst_name pin_name root_name clock
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set master_name [[$inst getMaster] getName]
  lassign [dict get $clock_leads $master_name] lead radius_um
  if {$lead eq "view"} {
    set lead [block_latency $master_name]
  }
  if {![dict exists $branch_cache $root_name]} {
    dict set branch_cache $root_name [branch_points [$block findNet $root_name]]
  }
  lassign [dict get $branch_cache $root_name] points registers leaf_inputs
  set pin_point [iterm_location $iterm]
  set local [local_register_arrival $registers $pin_point [ord::microns_to_dbu $radius_um]]
  if {$local eq ""} {
    error "no register of $root_name within $radius_um um of [iterm_pin_name $iterm]"
  }
  set target [expr {$local - $lead}]
  set name [iterm_pin_name $iterm]

  # Join an SRAM to the net ahead of the leaf buffer nearest to it
  if {[dict exists $leaf_joins $master_name]} {
    set nearest ""
    foreach point $leaf_inputs {
      set length [distance [lindex $point 1] $pin_point]
      if {$nearest eq "" || $length < [lindex $nearest 0]} {
        set nearest [list $length [lindex $point 0]]
      }
    }
    $iterm connect [lindex $nearest 1]
    lappend fixed_joins [list $iterm $local $lead]
    continue
  }

  # Join a block to the branch point that the estimate picks
  lassign [nearest_point $points $pin_point $target 0.0] source estimate
  $iterm connect $source
  lappend joins [list $iterm $points $pin_point $local $lead $target]
  dict set estimates $name $estimate
}
close $channel
estimate_parasitics -placement

set join_passes 4
set join_tolerance_ps 8
set tried {}
set moved 0
for {set pass 1} {$pass <= $join_passes} {incr pass} {
  # Measure every pin ahead of any move, since a move stales the timing
  set arrivals {}
  foreach entry $joins {
    set name [iterm_pin_name [lindex $entry 0]]
    dict set arrivals $name [clock_arrival [sta_pin $name]]
  }
  set changes 0
  foreach entry $joins {
    lassign $entry iterm points pin_point local lead target
    set name [iterm_pin_name $iterm]
    set arrival [dict get $arrivals $name]
    dict lappend tried $name [list [[$iterm getNet] getName] $arrival]
    if {abs($arrival - $target) <= $join_tolerance_ps} continue
    set offset [expr {$arrival - [dict get $estimates $name]}]
    set seen [lmap entry [dict get $tried $name] {lindex $entry 0}]
    set candidates [lmap point $points {
      if {[[lindex $point 0] getName] in $seen} continue
      set point
    }]
    lassign [nearest_point $candidates $pin_point $target $offset] source estimate
    if {$source eq ""} continue
    dict set estimates $name [expr {$estimate - $offset}]
    $iterm disconnect
    $iterm connect $source
    incr changes
  }
  incr moved $changes
  if {$changes == 0} break
  estimate_parasitics -placement
}

# Return each pin to the best net it has seen
set arrivals {}
foreach entry $joins {
  set name [iterm_pin_name [lindex $entry 0]]
  dict set arrivals $name [clock_arrival [sta_pin $name]]
}
foreach entry $joins {
  lassign $entry iterm points pin_point local lead target
  set name [iterm_pin_name $iterm]
  set best [list [[$iterm getNet] getName] [dict get $arrivals $name]]
  foreach seen [dict get $tried $name] {
    if {abs([lindex $seen 1] - $target) < abs([lindex $best 1] - $target)} {
      set best $seen
    }
  }
  if {[lindex $best 0] ne [[$iterm getNet] getName]} {
    $iterm disconnect
    $iterm connect [$block findNet [lindex $best 0]]
  }
}
estimate_parasitics -placement
puts "Clock joins: [llength $fixed_joins] SRAMs ahead of their leaf buffer, [llength $joins] blocks in $moved moves"

# Report each pin's lead on its neighbouring registers
puts "Clock leads of macros and blocks (ps, slow corner):"
puts [format "  %-48s %8s %8s %8s %8s" pin registers pin lead target]
foreach entry [concat $joins $fixed_joins] {
  if {[llength $entry] == 3} {
    lassign $entry iterm local lead
  } else {
    lassign $entry iterm points pin_point local lead
  }
  set name [iterm_pin_name $iterm]
  set arrival [clock_arrival [sta_pin $name]]
  puts [format "  %-48s %8.1f %8.1f %8.1f %8.1f" $name $local $arrival [expr {$local - $arrival}] $lead]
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
