# Integration figures of a final level

source flow/lib/common.tcl

set figures_dir $::env(FIGURES_DIR)
set lane_chains_file $figures_dir/dprx_lane.chains
set lines {}

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

proc line {text} {
  lappend ::lines $text
  puts $text
}

# Print a table with a title, a header and columns as wide as their widest entry
proc table {title header rows} {
  if {[llength $rows] == 0} {
    error "$::design: no rows for '$title'"
  }
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  line ""
  line "$title"
  set rule {}
  foreach width $widths {
    lappend rule [string repeat - $width]
  }
  foreach row [list $header $rule {*}$rows] {
    set cells {}
    set index 0
    foreach cell $row {
      lappend cells [format "%-*s" [lindex $widths $index] $cell]
      incr index
    }
    line [string trimright [join $cells "  "]]
  }
}

set ::clock_tree_built 1
set database $build_dir/final.odb
if {![file exists $database]} {
  error "$database not found"
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

line ""
line "== $design (from $database)"

# Outline and keep-out
set rows {}
lappend rows [list die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] [um [$die dx]] [um [$die dy]]]
lappend rows [list core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] [um [$core dx]] [um [$core dy]]]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend rows [list "placement blockage" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [um [$box getDX]] [um [$box getDY]]]
}
set obstructions [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend obstructions [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [um [$box getDX]] [um [$box getDY]]] \
    [[$box getTechLayer] getName]
}
dict for {box layers} $obstructions {
  lappend rows [list "routing obstruction [lindex $layers 0] to [lindex $layers end]" {*}$box]
}
table "Outline and keep-out (um)" {item x0 y0 x1 y1 width height} $rows

# Signal pins by edge
set rows {}
set edge_counts [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        error "pin [$bterm getName] lies inside the outline at [um [$box xMin]] [um [$box yMin]]"
      }
      lappend rows [list $edge [$bterm getName] [string tolower [$bterm getIoType]] $layer $position]
      dict incr edge_counts $edge
      set placed 1
    }
  }
  if {!$placed} {
    error "pin [$bterm getName] has no shape"
  }
}
set rows [lsort -integer -index 4 $rows]
set rows [lsort -index 0 $rows]
set summary {}
dict for {edge count} $edge_counts {
  lappend summary "$edge $count"
}
set printed {}
foreach row $rows {
  lset row 4 [um [lindex $row 4]]
  lappend printed $row
}
table "Signal pins by edge ([join $summary {, }]); position is x on the north and south edges, y on the west and east (um)" \
  {edge pin direction layer position} $printed

# Supply pins and the upper straps
set rows {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box getDX] < [$box getDY]} {
        set direction vertical
        set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set width [um [$box getDX]]
        set span "[um [$box yMin]] to [um [$box yMax]]"
      } else {
        set direction horizontal
        set centre [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set width [um [$box getDY]]
        set span "[um [$box xMin]] to [um [$box xMax]]"
      }
      lappend rows [list [$bterm getName] $layer $direction $centre $width $span]
    }
  }
}
table "Supply pins: centre line (x for vertical, y for horizontal), width and span (um)" \
  {pin layer direction centre width span} [lsort -real -index 3 [lsort -index 0 $rows]]

# Leave out the short pieces that join a strap to the lanes' grid
set rows {}
set pieces 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      if {max([$box getDX], [$box getDY]) < 10000} {
        incr pieces
        continue
      }
      if {[$box getDX] < [$box getDY]} {
        lappend rows [list [$net getName] $layer vertical [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box getDX]] \
          "[um [$box yMin]] to [um [$box yMax]]"]
      } else {
        lappend rows [list [$net getName] $layer horizontal [um [expr {([$box yMin] + [$box yMax]) / 2}]] [um [$box getDY]] \
          "[um [$box xMin]] to [um [$box xMax]]"]
      }
    }
  }
}
table "M8 and M9 straps: centre line, width and span (um)" \
  {net layer direction centre width span} [lsort -index 1 [lsort -real -index 3 [lsort -index 0 $rows]]]
if {$pieces > 0} {
  line "$pieces pieces shorter than 10 um left out"
}

# Time the final level at SS and FF on its extracted wires. The clock
# figures leave out the 5% on-chip variation derate of the constraints.
set corners {SS FF}
read_timing_views $corners
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}

# Leave the clock ports undriven, as the hand-off timing models do, so that
# the insertion starts from an ideal edge at the port
rename ::set_driving_cell ::figures_set_driving_cell
proc ::set_driving_cell {args} {
  set data_inputs [dict create]
  foreach port [all_inputs -no_clocks] {
    dict set data_inputs [get_full_name $port] 1
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[dict exists $data_inputs [get_full_name $port]]} {
      lappend ports $port
    }
  }
  if {[llength $ports] > 0} {
    ::figures_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
read_constraints constraints/$level.func.sdc
unset_timing_derate

# Latest arrival of a clock's rising edge at a pin for each corner, in ps
proc arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found [dict create]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner name]} continue
    if {$name ne $clock} continue
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

# Clock insertion from each port to its registers
sta::worst_slack_cmd max
set rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [lindex [get_property $clock sources] 0]
  set port_arrivals [arrivals $port $name]
  if {[dict size $port_arrivals] != [llength $corners]} {
    error "$name has no propagated arrival at its port [get_full_name $port]"
  }
  set delays [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in [concat $macro_masters $block_masters]} continue
    dict for {corner time} [arrivals $pin $name] {
      dict lappend delays $corner [expr {$time - [dict get $port_arrivals $corner]}]
    }
  }
  foreach corner $corners {
    if {![dict exists $delays $corner]} {
      error "$name reaches no register with a propagated arrival at $corner"
    }
    set values [dict get $delays $corner]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend rows [list $name $corner [llength $values] [format %.1f $mean] \
      [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f [tcl::mathfunc::max {*}$values]]]
  }
}
table "Clock insertion from the port to the register clock pins (latest arrival), functional mode, port undriven, extracted wires, no derate (ps)" \
  {clock corner registers mean min max} $rows

# Follow a chain's data from a net through buffers and inverters to the next
# scan input, lane chain input or scan output
proc chain_sinks {net inversions {visited {}}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list lane $iterm $inversions]
      }
    } elseif {[string match SDF* [$master getName]]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      }
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      set step [string match INV* [$master getName]]
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set next [$output getNet]
        if {[$next getName] in $visited} continue
        lappend visited [$next getName]
        lappend found {*}[chain_sinks $next [expr {$inversions + $step}] $visited]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

# Read the lane chains that the lane's own session traced
set lane_chains [dict create]
if {[llength [get_cells -quiet -filter "ref_name == dprx_lane" *]] > 0} {
  if {![file exists $lane_chains_file]} {
    error "$lane_chains_file not found: trace the lane first"
  }
  set channel [open $lane_chains_file]
  foreach {port flops inversions clock} [read $channel] {
    dict set lane_chains $port [list $flops $inversions $clock]
  }
  close $channel
}

# Trace every chain from its scan input
set rows {}
set traced {}
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  $bterm getName
}]]
foreach port $ports {
  set net [[$block findBTerm $port] getNet]
  set flops 0
  set lane_flops 0
  set inversions 0
  set clocks {}
  set end ""
  while {$end eq ""} {
    set sinks [chain_sinks $net 0]
    if {[llength $sinks] != 1} {
      error "chain from $port: [llength $sinks] next stages after [$net getName]"
    }
    lassign [lindex $sinks 0] kind object steps
    incr inversions $steps
    switch $kind {
      flop {
        incr flops
        incr inversions
        foreach clock [get_property [get_pins "[$object getName]/CLK"] clocks] {
          if {[get_name $clock] ni $clocks} {
            lappend clocks [get_name $clock]
          }
        }
        set net [output_net $object]
      }
      lane {
        set lane_port [[$object getMTerm] getName]
        if {![dict exists $lane_chains $lane_port]} {
          error "no lane chain starts at $lane_port"
        }
        lassign [dict get $lane_chains $lane_port] count steps clock
        incr lane_flops $count
        incr inversions $steps
        if {$clock ni $clocks} {
          lappend clocks $clock
        }
        set lane_out [string map {scan_in scan_out} $lane_port]
        set net [[[$object getInst] findITerm $lane_out] getNet]
      }
      port {
        set end [$object getName]
      }
    }
    if {$flops + $lane_flops > 100000} {
      error "chain from $port does not end"
    }
  }
  if {$flops + $lane_flops == 0} {
    error "chain from $port holds no flop"
  }
  if {[llength $clocks] != 1} {
    error "chain from $port runs on [llength $clocks] clocks ($clocks)"
  }
  lappend traced [list $port [expr {$flops + $lane_flops}] $inversions $clocks]
  lappend rows [list $port $end [expr {$flops + $lane_flops}] $flops $lane_flops [join $clocks ,] \
    [expr {$inversions % 2 ? "inverted" : "true"}]]
}

# Hold the traced lengths to the stitch record
set record $build_dir/scan_chains.txt
if {![file exists $record]} {
  error "$record not found"
}
set channel [open $record]
set recorded [dict create]
foreach entry [split [string trim [read $channel]] \n] {
  dict set recorded [lindex $entry 0] [lindex $entry 2]
}
close $channel
set checked {}
foreach row $rows {
  lassign $row port end total
  if {![dict exists $recorded $port]} {
    error "$record has no chain from $port"
  }
  set stitched [dict get $recorded $port]
  lappend checked [list {*}$row $stitched]
}
set expected [dict size $recorded]
if {[llength $rows] != $expected} {
  error "traced [llength $rows] chains, the stitch record lists $expected"
}
table "Scan chains in the final netlist (flops counted by tracing; lane flops from the lane's own netlist)" \
  {input output flops "own flops" "lane flops" clock "scan_out against scan_in" "stitch record"} $checked
set differing [llength [lmap row $checked {
  if {[lindex $row 2] == [lindex $row end]} continue
  lindex $row 0
}]]
line "[llength $checked] chains, [expr {$differing == 0 ? "all as stitched" : "$differing differing from the stitch record"}]"

if {$design eq "dprx_lane"} {
  set channel [open $lane_chains_file w]
  foreach entry $traced {
    puts $channel $entry
  }
  close $channel
}

# Placement of the BIST logic. Synthesis flattens the gates, so each unit is
# placed by its flops, which keep their hierarchical names.
proc flop_spread {prefix pattern} {
  set xs {}
  set ys {}
  set length [string length $prefix]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string compare -length $length $prefix $name] != 0} continue
    if {![regexp $pattern [string range $name $length end]]} continue
    if {![string match *DF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} {
    error "no flop of $prefix matches $pattern"
  }
  return [list [llength $xs] [um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
    [um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] \
    "[um [tcl::mathfunc::min {*}$xs]] to [um [tcl::mathfunc::max {*}$xs]]" \
    "[um [tcl::mathfunc::min {*}$ys]] to [um [tcl::mathfunc::max {*}$ys]]"]
}

if {$design eq "lyrebird_dprx"} {
  set rows {}
  lappend rows [list u_mbist "" {*}[flop_spread u_mbist. {}]]
  set wrappers [lsort -dictionary [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *.u_sram.u_macro [$inst getName]]} continue
    string range [$inst getName] 0 end-8
  }]]
  if {[llength $wrappers] != 18} {
    error "found [llength $wrappers] SRAM wrappers, not 18"
  }
  foreach wrapper $wrappers {
    set macro [$block findInst $wrapper.u_macro]
    set box [$macro getBBox]
    set origin "[um [$box xMin]], [um [$box yMin]] [$macro getOrient]"
    lappend rows [list [string map {\\ {}} $wrapper] $origin {*}[flop_spread $wrapper. {^(bist_|check)}]]
  }
  table "BIST logic placement: flops of u_mbist and of each wrapper's BIST stage and compare (um)" \
    {unit "macro origin" flops "mean x" "mean y" "x range" "y range"} $rows
}

# Write this level's part of the figures
set channel [open $figures_dir/$design.txt w]
puts $channel [join $lines \n]
close $channel
puts "Wrote $figures_dir/$design.txt"
