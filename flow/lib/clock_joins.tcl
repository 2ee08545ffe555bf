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

# A buffer of the clock tree's flavour, placed at a point of the core and
# driving a new clock net. The placement is legalized with the repairs below.
proc clock_buffer {name size point} {
  set master [$::db findMaster [format "BUFx%s_ASAP7_75t_%s" $size [lindex $::vt_flavors 0]]]
  set inst [odb::dbInst_create $::block $master $name]
  set site [ord::microns_to_dbu 0.054]
  lassign $point x y
  $inst setLocation [expr {($x / $site) * $site}] $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Points grouped greedily, each with the first group whose first member is
# within a distance along the given axes
proc group_points {points limit axes} {
  set groups {}
  foreach point $points {
    set found -1
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set first [lindex $groups $index 0]
      set apart 0
      foreach axis $axes {
        incr apart [expr {abs([lindex $point $axis] - [lindex $first $axis])}]
      }
      if {$apart <= $limit} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      lappend groups [list $point]
    } else {
      lset groups $found [concat [lindex $groups $found] [list $point]]
    }
  }
  return $groups
}

# The SRAM clock pins of one gated clock get a tree of their own: a leaf
# buffer between the two pins that face each other across a channel, a
# channel buffer over a channel's leaves, and one driver over the channels,
# so that each pin sits three even stages below the driver. Each stage is a
# BUFx12: an SRAM's clock pin loads 25 fF, and a BUFx4 on two of them took
# 113 ps with a 172 ps slew. The driver is
# then joined like a block, at the point of its branch whose arrival, plus
# the subtree's own delay, gives the pins their lead on the registers around
# them. (Joined straight to the tree's nets, several SRAMs loaded one net
# and trailed their registers by up to 92 ps, runs/r06.)
proc sram_subtree {root_name pins} {
  set leaves {}
  foreach entry $pins {
    lassign $entry iterm local lead
    lappend leaves [list {*}[iterm_location $iterm] $iterm]
  }
  set reach [ord::microns_to_dbu 24.0]
  set channel_points {}
  set index 0
  foreach cluster [group_points $leaves $reach {0 1}] {
    set leaf [clock_buffer sram_clk_leaf_${root_name}_$index 12 [centroid $cluster]]
    foreach point $cluster {
      [lindex $point 2] connect [[$leaf findITerm Y] getNet]
    }
    lappend channel_points [list {*}[centroid $cluster] $leaf]
    incr index
  }
  set driver_points {}
  set index 0
  foreach column [group_points $channel_points $reach {0}] {
    set column_buffer [clock_buffer sram_clk_channel_${root_name}_$index 12 [centroid $column]]
    foreach point $column {
      [[lindex $point 2] findITerm A] connect [[$column_buffer findITerm Y] getNet]
    }
    lappend driver_points [list {*}[centroid $column] $column_buffer]
    incr index
  }
  set driver [clock_buffer sram_clk_driver_$root_name 12 [centroid $driver_points]]
  foreach point $driver_points {
    [[lindex $point 2] findITerm A] connect [[$driver findITerm Y] getNet]
  }
  set input [$driver findITerm A]
  $input connect [$::block findNet $root_name]
  return $input
}

# Join each held-back block pin, and each SRAM subtree's driver, to the net
# of its own branch whose arrival gives the lead that the pins need. The
# estimate's wire delay is corrected by what each join measures, a few times
# over, and the join nearest the target is kept.
set sram_masters {fakeram_256x128 1 fakeram_256x64 1}
set sram_groups {}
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

  # Gather the SRAMs of each gated clock for a subtree of their own
  if {[dict exists $sram_masters $master_name]} {
    dict lappend sram_groups $root_name [list $iterm $local $lead]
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

# Build the SRAM subtrees, measure each one's delay from its driver's input
# to its pins, and join the driver where the pins get their mean lead
set drivers {}
dict for {root_name pins} $sram_groups {
  dict set drivers $root_name [sram_subtree $root_name $pins]
}
estimate_parasitics -placement
dict for {root_name input} $drivers {
  set input_name [iterm_pin_name $input]
  set input_arrival [clock_arrival [sta_pin $input_name]]
  set delay 0.0
  set target 0.0
  set pins [dict get $sram_groups $root_name]
  foreach entry $pins {
    lassign $entry iterm local lead
    set delay [expr {$delay + [clock_arrival [sta_pin [iterm_pin_name $iterm]]] - $input_arrival}]
    set target [expr {$target + $local - $lead}]
  }
  set delay [expr {$delay / [llength $pins]}]
  set target [expr {$target / [llength $pins] - $delay}]
  puts [format "SRAM subtree of %s: %d pins, %.1f ps from the driver's input, which should see %.1f ps" \
    $root_name [llength $pins] $delay $target]
  lassign [dict get $branch_cache $root_name] points registers leaf_inputs
  set pin_point [iterm_location $input]
  lassign [nearest_point $points $pin_point $target 0.0] source estimate
  $input disconnect
  $input connect $source
  lappend joins [list $input $points $pin_point "" "" $target]
  dict set estimates $input_name $estimate
}
estimate_parasitics -placement

set join_passes 6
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
puts "Clock joins: [llength $fixed_joins] SRAMs in [dict size $sram_groups] subtrees, [llength $joins] blocks and subtree drivers in $moved moves"

# Report each pin's lead on its neighbouring registers
puts "Clock leads of macros and blocks (ps, slow corner):"
puts [format "  %-48s %8s %8s %8s %8s" pin registers pin lead target]
foreach entry [concat $joins $fixed_joins] {
  if {[llength $entry] == 3} {
    lassign $entry iterm local lead
  } else {
    lassign $entry iterm points pin_point local lead
  }
  if {$local eq ""} continue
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
