# Unit placement

set database build/lyrebird_dprx/final.odb
if {[info exists ::env(UNIT_DB)]} {
  set database $::env(UNIT_DB)
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_text {box} {
  return [format "%.2f %.2f %.2f %.2f" {*}[lmap value $box {um $value}]]
}

proc union {boxes} {
  set union [lindex $boxes 0]
  foreach box $boxes {
    lassign $union x0 y0 x1 y1
    lassign $box bx0 by0 bx1 by1
    set union [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
  }
  return $union
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# Read the database
puts "Reading $database"
if {![file exists $database]} {
  fail "$database not found"
}
if {[catch {read_db $database} message]} {
  fail "$database cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}

# Find the core, macros, lanes and keep-out
set core [lmap value [list xMin yMin xMax yMax] {[$block getCoreArea] $value}]
set macro_boxes {}
set lane_boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [lmap value {xMin yMin xMax yMax} {[$inst getBBox] $value}]
  if {[string match fakeram* $master]} {
    lappend macro_boxes $box
  } elseif {$master eq "dprx_lane"} {
    lappend lane_boxes $box
  }
}
if {[llength $macro_boxes] == 0} {
  fail "no fakeram macro in $database"
}
if {[llength $lane_boxes] == 0} {
  fail "no dprx_lane instance in $database"
}
set array [union $macro_boxes]
set lanes [union $lane_boxes]

# The keep-out is the hard placement blockage on the die's south-west corner.
set die [$block getDieArea]
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} {
  fail "no placement blockage on the south-west corner of $database"
}
set obstructed_layers 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
    incr obstructed_layers
  }
}
puts "Core [box_text $core]"
puts "Keep-out [box_text $keepout], obstructed on $obstructed_layers layers"
puts "Array of [llength $macro_boxes] macros [box_text $array]"
puts "Lanes ([llength $lane_boxes]) [box_text $lanes]"

# Group the macros into columns
set columns [dict create]
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  if {[dict exists $columns $x0]} {
    lassign [dict get $columns $x0] y0 y1
    set y0 [expr {min($y0, [lindex $box 1])}]
    set y1 [expr {max($y1, [lindex $box 3])}]
  }
  dict set columns $x0 [list $y0 $y1 $x1]
}
set column_boxes {}
foreach x0 [lsort -integer [dict keys $columns]] {
  lassign [dict get $columns $x0] y0 y1 x1
  lappend column_boxes [list $x0 $y0 $x1 $y1]
}

# Derive the regions
# A cell counts in the first region, in this order, whose box holds its
# centre, so the regions never share a cell.
lassign $core core_x0 core_y0 core_x1 core_y1
lassign $array array_x0 array_y0 array_x1 array_y1
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set regions {}
lappend regions keepout "keep-out" [list $keepout]
lappend regions north "north strip, above the array" \
  [list [list $core_x0 $array_y1 $core_x1 $core_y1]]
lappend regions west "west of the array, beside the lanes" \
  [list [list $core_x0 $keepout_y1 $array_x0 $array_y1]]
lappend regions south "band south of the array, east of the keep-out" \
  [list [list $keepout_x1 $core_y0 $core_x1 $array_y0]]
set below_boxes {}
foreach column $column_boxes {
  lassign $column x0 y0 x1 y1
  if {$y0 > $array_y0} {
    lappend below_boxes [list $x0 [expr {max($array_y0, $keepout_y1)}] $x1 $y0]
  }
}
lappend regions below "below the short macro columns" $below_boxes
set channel_boxes {}
foreach left [lrange $column_boxes 0 end-1] right [lrange $column_boxes 1 end] {
  set gap [expr {[lindex $right 0] - [lindex $left 2]}]
  if {[um $gap] > 1.0} {
    lappend channel_boxes [list [lindex $left 2] $array_y0 [lindex $right 0] $array_y1]
  }
}
lappend regions channels "channels between macro columns" $channel_boxes
lappend regions east "east strip" [list [list $array_x1 $array_y0 $core_x1 $array_y1]]
puts "Regions"
foreach {key name boxes} $regions {
  foreach box $boxes {
    puts [format "  %-9s %-47s %s" $key $name [box_text $box]]
  }
}
set region_keys {}
foreach {key name boxes} $regions {
  lappend region_keys $key
}
lappend region_keys other

# Sort the standard cells by name
# Synthesis flattens the hierarchy and keeps the unit prefix only on the
# registers, whose names end in a cell type after a dollar sign, on the
# macros and on named wires. A numbered cell (_123_) takes the unit of its
# output net where that net keeps one, and is otherwise given a unit through
# the netlist below.
set flow_patterns {
  clkbuf_* clkload* *_clk_trunk_* *_clk_ungated *_clk_branch_delay_* sram_clk_* block_clk_*
  hold* block_hold_eco_* input* output* load_slew* wire* place* rebuffer* split* clone*
  max_length* max_cap* fanout* scan_buffer_* port_eco_* slew_eco_* slew_chain_*
}
puts "Sorting standard cells"
set cells {}
set group [dict create]
set units [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    if {[regexp {^([^./$]+)[./]} [$inst getName] -> unit]} {
      dict set units $unit 1
    }
    continue
  }
  if {[string match TAP* $master_name] || [string match FILLER* $master_name] || [string match DECAP* $master_name]} continue
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set name [$inst getName]
  lappend cells $inst
  if {[string first {$} $name] >= 0} {
    if {[regexp {^([^./$]+)[./]} $name -> unit]} {
      dict set units $unit 1
    }
  }
}
if {$unplaced > 0} {
  fail "$unplaced standard cells are not placed"
}
if {[llength $cells] == 0} {
  fail "no standard cell in $database"
}
set named 0
set by_net 0
set top_registers 0
set flow_added 0
set numbered {}
set unknown {}
foreach inst $cells {
  set name [$inst getName]
  set id [$inst getId]
  if {[regexp {^([^./$]+)[./]} $name -> unit] && [dict exists $units $unit]} {
    dict set group $id $unit
    incr named
  } elseif {[string first {$} $name] >= 0} {
    dict set group $id "top level"
    incr top_registers
  } elseif {[regexp {^_\d+_$} $name]} {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [[$iterm getNet] getName]
      }
    }
    if {[regexp {^([^./$]+)[./]} $output -> unit] && [dict exists $units $unit]} {
      dict set group $id $unit
      incr by_net
    } else {
      lappend numbered $id
    }
  } elseif {[string match TIE* [[$inst getMaster] getName]]} {
    dict set group $id flow-added
    incr flow_added
  } else {
    set flow 0
    foreach pattern $flow_patterns {
      if {[string match $pattern $name]} {
        set flow 1
        break
      }
    }
    if {$flow} {
      dict set group $id flow-added
      incr flow_added
    } else {
      lappend unknown $name
    }
  }
}
if {[llength $unknown] > 0} {
  fail "[llength $unknown] cells have no unit prefix and no name of the flow, first [lrange $unknown 0 4]"
}
puts "  $named by unit prefix, $by_net by the unit prefix of their output net"
puts "  $top_registers top-level registers, $flow_added added by the flow, [llength $numbered] numbered"

# Link each cell to the cells on its signal nets
# Clock nets are left out. Nets of more than 32 pins (resets, scan enable,
# test and BIST controls) tie whole domains together, so they are only
# followed for cells that no smaller net reaches. Macros take part, lanes
# do not, because no cell of the top belongs to a lane.
set near [dict create]
set wide [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  set drivers {}
  set loads {}
  set clock 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "dprx_lane"} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
      break
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers [$inst getId]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [$inst getId]
    }
  }
  if {$clock} continue
  set adjacency [expr {[llength $iterms] > 32 ? "wide" : "near"}]
  foreach driver $drivers {
    foreach load $loads {
      dict lappend $adjacency $load $driver 2
      dict lappend $adjacency $driver $load 1
    }
  }
}

# Spread the labels from a frontier, one net at a time
# A labelled neighbour votes 2 when the cell drives it and 1 when it drives
# the cell, because logic mostly belongs with the register that it feeds.
proc spread {frontier adjacencies} {
  global label
  set rounds 0
  while {[llength $frontier] > 0} {
    set votes [dict create]
    foreach id $frontier {
      set unit [dict get $label $id]
      foreach adjacency $adjacencies {
        if {![dict exists $adjacency $id]} continue
        foreach {other weight} [dict get $adjacency $id] {
          if {[dict exists $label $other]} continue
          if {[dict exists $votes $other $unit]} {
            set weight [expr {$weight + [dict get $votes $other $unit]}]
          }
          dict set votes $other $unit $weight
        }
      }
    }
    set frontier {}
    dict for {id tally} $votes {
      set best ""
      foreach unit [lsort [dict keys $tally]] {
        if {$best eq "" || [dict get $tally $unit] > [dict get $tally $best]} {
          set best $unit
        }
      }
      dict set label $id $best
      lappend frontier $id
    }
    incr rounds
  }
  return $rounds
}

# Give each numbered cell the unit of its nearest named cells
# Cells added by the flow pass a label on but keep their own group.
puts "Assigning numbered cells through the netlist"
set label [dict create]
dict for {id unit} $group {
  if {$unit ne "flow-added"} {
    dict set label $id $unit
  }
}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]] && [regexp {^([^./$]+)[./]} [$inst getName] -> unit]} {
    dict set label [$inst getId] $unit
  }
}
set rounds [spread [dict keys $label] [list $near]]
set reached 0
foreach id $numbered {
  if {[dict exists $label $id]} {
    incr reached
  }
}
set wide_rounds [spread [dict keys $label] [list $near $wide]]
set unassigned {}
foreach id $numbered {
  if {[dict exists $label $id]} {
    dict set group $id [dict get $label $id]
  } else {
    lappend unassigned [[odb::dbInst_getInst $block $id] getName]
  }
}
if {[llength $unassigned] > 0} {
  fail "[llength $unassigned] numbered cells reach no named cell, first [lrange $unassigned 0 4]"
}
puts "  $reached numbered cells assigned over nets of up to 32 pins in $rounds rounds"
puts "  [expr {[llength $numbered] - $reached}] more over wider nets in $wide_rounds rounds"

# Measure each unit
set region_totals [dict create]
foreach key $region_keys {
  dict set region_totals $key 0
}
foreach inst $cells {
  set unit [dict get $group [$inst getId]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set where other
  foreach {key name boxes} $regions {
    foreach region $boxes {
      if {[inside $x $y $region]} {
        set where $key
        break
      }
    }
    if {$where ne "other"} break
  }
  dict incr region_totals $where
  if {![info exists count($unit)]} {
    set count($unit) 0
    set area($unit) 0.0
    set sum_x($unit) 0
    set sum_y($unit) 0
    set extent($unit) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach key $region_keys {
      set share($unit,$key) 0
    }
  }
  incr count($unit)
  set area($unit) [expr {$area($unit) + [um [$box getDX]] * [um [$box getDY]]}]
  incr sum_x($unit) $x
  incr sum_y($unit) $y
  set extent($unit) [union [list $extent($unit) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
  incr share($unit,$where)
}

# Print the units, largest first, and the flow's cells last
set header [format "%-22s %6s %9s  %-31s  %-15s" unit cells "area um2" "bounding box um" "centroid um"]
foreach key $region_keys {
  append header [format " %8s" $key]
}
puts "Units (region columns in % of the unit's cells)"
puts $header
set order {}
foreach unit [array names count] {
  if {$unit ne "flow-added"} {
    lappend order [list $unit $count($unit)]
  }
}
set order [lmap entry [lsort -integer -decreasing -index 1 $order] {lindex $entry 0}]
if {[info exists count(flow-added)]} {
  lappend order flow-added
}
foreach unit $order {
  set line [format "%-22s %6d %9.1f  %-31s  %7.2f %7.2f" $unit $count($unit) $area($unit) \
    [box_text $extent($unit)] [um [expr {$sum_x($unit) / $count($unit)}]] [um [expr {$sum_y($unit) / $count($unit)}]]]
  foreach key $region_keys {
    append line [format " %8.1f" [expr {100.0 * $share($unit,$key) / $count($unit)}]]
  }
  puts $line
}

# Print the region totals
puts "Standard cells per region"
foreach key $region_keys {
  puts [format "  %-9s %6d" $key [dict get $region_totals $key]]
}
puts [format "  %-9s %6d" all [llength $cells]]
puts "PASS: [llength $cells] standard cells of $database assigned to [llength $order] groups"
