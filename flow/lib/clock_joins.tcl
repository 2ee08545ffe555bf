# Clock join stage: macro and block clocks, then hold and setup repair

source flow/lib/common.tcl
source flow/lib/reports.tcl

set ::clock_tree_built 1
load_stage_modes cts_tree {SS FF}
source flow/$level/clock.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement
read_mode_constraints
free_test_controls $scan_enable_port

set block [ord::get_db_block]
set db [ord::get_db]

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
# clock pins of the registers that the branch clocks, with their places
proc branch_points {root} {
  set queue [list $root]
  set points {}
  set registers {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $::register_pins [iterm_pin_name $iterm]]} {
        lappend registers [list {*}[iterm_location $iterm] [dict get $::register_pins [iterm_pin_name $iterm]]]
        continue
      }
      if {![string match BUF* $master]} continue
      lappend points [list $net [iterm_location $iterm] [clock_arrival [sta_pin [iterm_pin_name $iterm]]]]
      if {[$iterm isOutputSignal]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend queue $output
    }
  }
  return [list $points $registers]
}

proc nearby_registers {registers point radius} {
  set found {}
  foreach entry $registers {
    lassign $entry x y pin
    if {[distance [list $x $y] $point] <= $radius} {
      lappend found $pin
    }
  }
  return $found
}

# Mean of the latest clock arrivals at register clock pins, over every
# corner, on one update of the timing. clock_arrival updates the timing
# on each call, which is too slow for the thousands of pins read here.
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
    if {$latest eq ""} continue
    set total [expr {$total + $latest}]
    incr count
  }
  return [expr {$total / $count}]
}

# Mean arrival at each pin's registers, read once for pins that share them
proc register_means {members} {
  set means {}
  set by_list {}
  foreach member $members {
    lassign $member iterm registers lead
    if {![dict exists $by_list $registers]} {
      dict set by_list $registers [mean_arrival $registers]
    }
    dict set means [iterm_pin_name $iterm] [dict get $by_list $registers]
  }
  return $means
}

# How late a subtree's pins arrive on the lead that each needs, averaged
# over the pins, against their registers' mean arrivals
proc lead_error {members means} {
  set total 0.0
  foreach member $members {
    lassign $member iterm registers lead
    set name [iterm_pin_name $iterm]
    set arrival [clock_arrival [sta_pin $name]]
    set total [expr {$total + $arrival - [dict get $means $name] + $lead}]
  }
  return [expr {$total / [llength $members]}]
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

# The held-back clock pins of one branch get a tree of their own: a leaf
# buffer beside each pin or between the two SRAM pins that face each other
# across a channel, a channel buffer over a column of leaves, and one
# driver, so that every pin of a subtree sits the same number of even
# stages below the driver. The stages are BUFx12: an SRAM's clock pin loads
# 25 fF, and a BUFx4 on two of them took 113 ps with a 172 ps slew. The
# driver is then joined at the point of its branch whose arrival, plus the
# subtree's own delay, gives the pins their lead. A pin joined straight to
# a net of the tree loads that net with its wire. Several SRAMs on one net
# trailed their registers by up to 92 ps in run r06, and in run r09 three
# lanes on the link root net and one on its port net delayed every link
# register by 82 ps.
proc pin_subtree {name root_name members} {
  set leaves {}
  foreach member $members {
    lappend leaves [list {*}[iterm_location [lindex $member 0]] $member]
  }
  set reach [ord::microns_to_dbu 24.0]
  set channel_points {}
  set index 0
  foreach cluster [group_points $leaves $reach {0 1}] {
    set leaf [clock_buffer ${name}_leaf_$index 12 [centroid $cluster]]
    foreach point $cluster {
      [lindex $point 2 0] connect [[$leaf findITerm Y] getNet]
    }
    lappend channel_points [list {*}[centroid $cluster] $leaf]
    incr index
  }
  # Drive a single column from one BUFx24 in place of a channel buffer and
  # a driver. The lanes' column spans 180 um, and a BUFx12 channel buffer
  # and driver above their leaves took 111 ps at the slow corner, where the
  # earliest point of the link tree, its port net, leaves about 90 ps.
  set columns [group_points $channel_points $reach {0}]
  if {[llength $columns] == 1} {
    set driver [clock_buffer ${name}_driver 24 [centroid [lindex $columns 0]]]
    foreach point [lindex $columns 0] {
      [[lindex $point 2] findITerm A] connect [[$driver findITerm Y] getNet]
    }
    set input [$driver findITerm A]
    $input connect [$::block findNet $root_name]
    return $input
  }
  set driver_points {}
  set index 0
  foreach column $columns {
    set column_buffer [clock_buffer ${name}_channel_$index 12 [centroid $column]]
    foreach point $column {
      [[lindex $point 2] findITerm A] connect [[$column_buffer findITerm Y] getNet]
    }
    lappend driver_points [list {*}[centroid $column] $column_buffer]
    incr index
  }
  set driver [clock_buffer ${name}_driver 12 [centroid $driver_points]]
  foreach point $driver_points {
    [[lindex $point 2] findITerm A] connect [[$driver findITerm Y] getNet]
  }
  set input [$driver findITerm A]
  $input connect [$::block findNet $root_name]
  return $input
}

# Gather the held-back pins of each branch, with the registers that each
# pin's lead is counted from: those of the branch within a radius of the
# pin. An SRAM leads its neighbours by its hold time, and a lane leads the
# whole domain by its own tree's latency.
set branch_cache {}
set domain_registers {}
set groups {}
set channel [open $build_dir/clock_joins.txt]
while {[gets $channel line] >= 0} {
  lassign $line inst_name pin_name root_name clock
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $branch_cache $root_name]} {
    dict set branch_cache $root_name [branch_points [$block findNet $root_name]]
  }
  lassign [dict get $branch_cache $root_name] points registers

  # Join a port register on the mean of its whole clock domain
  if {![[$inst getMaster] isBlock]} {
    if {![dict exists $domain_registers $clock]} {
      dict set domain_registers $clock [lmap pin [all_registers -clock $clock -clock_pins] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set pin
      }]
    }
    dict lappend groups [list port $root_name] [list $iterm [dict get $domain_registers $clock] 0.0]
    continue
  }

  lassign [dict get $clock_leads $master_name] lead radius_um
  if {$lead eq "view"} {
    set lead [block_latency $master_name]
  }
  # Widen the radius where the branch has no register near the pin. Placed
  # without the placer's repairs, bank 0's neighbours on its branch stood
  # over 40 um from its clock pin.
  set nearby [nearby_registers $registers [iterm_location $iterm] [ord::microns_to_dbu $radius_um]]
  set reach_um $radius_um
  while {[llength $nearby] == 0 && $reach_um < 8 * $radius_um} {
    set reach_um [expr {2 * $reach_um}]
    set nearby [nearby_registers $registers [iterm_location $iterm] [ord::microns_to_dbu $reach_um]]
  }
  if {[llength $nearby] == 0} {
    error "no register of $root_name within $reach_um um of [iterm_pin_name $iterm]"
  }
  if {$reach_um != $radius_um} {
    puts "Clock joins: [iterm_pin_name $iterm] leads [llength $nearby] registers of $root_name within $reach_um um"
  }
  set kind [expr {$master_name in $block_masters ? "block" : "sram"}]
  dict lappend groups [list $kind $root_name] [list $iterm $nearby $lead]
}
close $channel

# Outlines of the macros and blocks
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [iterm_location $iterm]
    }
  }
  error "clock net [$net getName] has no driver"
}

# Whether a macro stands between two points, inside the box that they span.
# A branch net whose driver stands across a macro column from its loads
# crosses the column on M6 alone, where the global router took such a net
# round the column in run r27, 121 ps late at its leaves.
proc crosses_macro {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  set left [expr {min($x1, $x2)}]
  set right [expr {max($x1, $x2)}]
  set bottom [expr {min($y1, $y2)}]
  set top [expr {max($y1, $y2)}]
  foreach box $::macro_boxes {
    lassign $box xmin ymin xmax ymax
    if {$xmin < $right && $xmax > $left && $ymin < $top && $ymax > $bottom} {
      return 1
    }
  }
  return 0
}

# Build the subtrees, and join each driver where its estimate puts the
# pins on their mean lead
set joins {}
set estimates {}
dict for {key members} $groups {
  lassign $key kind root_name
  if {$kind ne "port" || ![dict exists $port_join_reach_um $root_name]} {
    set input [pin_subtree ${kind}_clk_$root_name $root_name $members]
    lappend joins [list $input [lindex [dict get $branch_cache $root_name] 0] [iterm_location $input] $members]
    continue
  }

  # Give the port registers of a listed branch one stage of leaves, each
  # joined on its own near its registers. A driver over the leaves, joined
  # 129 um away across the macro column, took the pixel port's registers 41
  # to 48 ps past the mean on the extracted wires where the placement
  # estimate read 7 ps early.
  set ordered [lsort -command {apply {{a b} {
    lassign [iterm_location [lindex $a 0]] ax ay
    lassign [iterm_location [lindex $b 0]] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx))}
  }}} $members]
  set index 0
  for {set first 0} {$first < [llength $ordered]} {incr first $port_leaf_size} {
    set chunk [lrange $ordered $first [expr {$first + $port_leaf_size - 1}]]
    set leaf [clock_buffer port_clk_${root_name}_leaf_$index 12 [centroid [lmap member $chunk {
      iterm_location [lindex $member 0]
    }]]]
    foreach member $chunk {
      [lindex $member 0] connect [[$leaf findITerm Y] getNet]
    }
    set input [$leaf findITerm A]
    $input connect [$block findNet $root_name]
    # Widen the reach where the branch has no point near the leaf
    set limit_um [dict get $port_join_reach_um $root_name]
    set reach_um $limit_um
    set near {}
    while {[llength $near] == 0 && $reach_um <= 4 * $limit_um} {
      set reach [ord::microns_to_dbu $reach_um]
      set near [lmap point [lindex [dict get $branch_cache $root_name] 0] {
        if {[distance [lindex $point 1] [iterm_location $input]] > $reach} continue
        if {[crosses_macro [net_driver_location [lindex $point 0]] [iterm_location $input]]} continue
        set point
      }]
      set reach_um [expr {2 * $reach_um}]
    }
    if {[llength $near] == 0} {
      error "no point of $root_name within [expr {4 * $limit_um}] um of [$leaf getName]"
    }
    puts "Clock joins: [$leaf getName] drives [llength $chunk] port registers, [llength $near] points of $root_name within reach and on its side of the macros"
    lappend joins [list $input $near [iterm_location $input] $chunk]
    incr index
  }
}
estimate_parasitics -placement
foreach entry $joins {
  lassign $entry input points pin_point members
  set name [iterm_pin_name $input]
  set arrival [clock_arrival [sta_pin $name]]
  set target [expr {$arrival - [lead_error $members [register_means $members]]}]
  puts [format "Subtree %s: %d pins, whose driver's input should see %.1f ps" \
    [[$input getInst] getName] [llength $members] $target]
  lassign [nearest_point $points $pin_point $target 0.0] source estimate
  $input disconnect
  $input connect $source
  dict set estimates $name $estimate
}
estimate_parasitics -placement

# Correct each estimate by what the join measures, a few times over, and
# return each driver to the net that came nearest
set join_passes 6
set join_tolerance_ps 8
set tried {}
set moved 0
for {set pass 1} {$pass <= $join_passes} {incr pass} {
  # Measure every subtree ahead of any move, since a move stales the timing
  set errors {}
  foreach entry $joins {
    lassign $entry input points pin_point members
    dict set errors [iterm_pin_name $input] [lead_error $members [register_means $members]]
  }
  set changes 0
  foreach entry $joins {
    lassign $entry input points pin_point members
    set name [iterm_pin_name $input]
    set error [dict get $errors $name]
    dict lappend tried $name [list [[$input getNet] getName] $error]
    if {abs($error) <= $join_tolerance_ps} continue
    set arrival [clock_arrival [sta_pin $name]]
    set offset [expr {$arrival - [dict get $estimates $name]}]
    set seen [lmap entry [dict get $tried $name] {lindex $entry 0}]
    set candidates [lmap point $points {
      if {[[lindex $point 0] getName] in $seen} continue
      set point
    }]
    lassign [nearest_point $candidates $pin_point [expr {$arrival - $error}] $offset] source estimate
    if {$source eq ""} continue
    dict set estimates $name [expr {$estimate - $offset}]
    $input disconnect
    $input connect $source
    incr changes
  }
  incr moved $changes
  if {$changes == 0} break
  estimate_parasitics -placement
}
foreach entry $joins {
  lassign $entry input points pin_point members
  set name [iterm_pin_name $input]
  set best [list [[$input getNet] getName] [lead_error $members [register_means $members]]]
  foreach seen [dict get $tried $name] {
    if {abs([lindex $seen 1]) < abs([lindex $best 1])} {
      set best $seen
    }
  }
  if {[lindex $best 0] ne [[$input getNet] getName]} {
    $input disconnect
    $input connect [$block findNet [lindex $best 0]]
  }
}
estimate_parasitics -placement

puts "Clock joins: [dict size $groups] subtrees, drivers joined in $moved moves"

# Report each pin's lead on its neighbouring registers
puts "Clock leads of macros, blocks and port registers (ps, slow corner):"
puts [format "  %-48s %8s %8s %8s %8s" pin registers pin lead target]
dict for {key members} $groups {
  foreach member $members {
    lassign $member iterm registers lead
    set name [iterm_pin_name $iterm]
    set local [mean_arrival $registers]
    set arrival [clock_arrival [sta_pin $name]]
    puts [format "  %-48s %8.1f %8.1f %8.1f %8.1f" $name $local $arrival [expr {$local - $arrival}] $lead]
  }
}

# Stitch the top's scan chains again in the tree's order. The lane keeps
# its chains, so that its views stay the ones that the top is placed against.
if {[llength $block_masters] > 0} {
  source flow/lib/scan_restitch.tcl
  estimate_parasitics -placement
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
report_mode_summary
report_timing_summary
report_hold_summary
report_worst_paths 5
check_supply_connections
save_stage cts
