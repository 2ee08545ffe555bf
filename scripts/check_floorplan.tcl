# Floorplan and scan check

set level $::env(LEVEL)
set database $::env(CHECK_DB)
if {![file exists $database]} {
  puts "FAIL: $database not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc fail {message} {
  lappend ::failures $message
  puts "  FAIL: $message"
}

proc pass {message} {
  puts "  ok: $message"
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Whether a routed wire has a segment, via point or rectangle in a box.
# dbWire getBBox returns a std::optional that Tcl cannot read, so the wire
# is decoded: each path's consecutive points are its segment centre lines.
# A junction starts a branch whose first segment is not seen; the detailed
# router writes every segment as a path of its own, with no junction. A
# patch rectangle lies within a few tens of nanometres of the point before
# it, which is seen.
proc wire_in_box {wire box} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode {
      12 {
        return 0
      }
      4 - 5 {
        lassign [$decoder getPoint] x y
        if {$previous eq ""} {
          set segment [list $x $y $x $y]
        } else {
          lassign $previous px py
          set segment [list [expr {min($x, $px)}] [expr {min($y, $py)}] \
            [expr {max($x, $px)}] [expr {max($y, $py)}]]
        }
        if {[overlaps $segment $box]} {
          return 1
        }
        set previous [list $x $y]
      }
      0 - 1 - 2 - 3 {
        set previous ""
      }
    }
  }
}

# Targets of each level: port sides, keep-out as fractions of the outline
# (a third of the width by a quarter of the height), utilization over the
# core less the keep-out, chains and supply layers
set targets {
  lyrebird_dprx {
    sides {
      left {link_clk link_rst_n phy_*}
      right {pix_*}
      top {ahb_* irq mbist_* scan_* test_mode}
    }
    keepout {3 4}
    aspect 1.5
    utilization {54.0 3.0}
    chains 16
    supply_layers {M8 M9}
    pin_layer M9
  }
  dprx_lane {
    sides {
      left {phy_rx_*}
      right {link_clk link_rst_n lane_id* relock block_lock flush beat_* fifo_overflow scan_*}
    }
    keepout {}
    aspect {}
    utilization {}
    chains 2
    supply_layers {M8}
    pin_layer M8
  }
}
set target [dict get $targets $level]
puts "Checking $database against the $level targets"

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Outline
puts "Outline"
set aspect [dict get $target aspect]
if {$aspect ne ""} {
  set ratio [expr {$die_height / $die_width}]
  if {abs($ratio - $aspect) > 0.005 * $aspect} {
    fail [format "outline %.3f x %.3f um is %.3f times taller than wide, not %.1f" $die_width $die_height $ratio $aspect]
  } else {
    pass [format "outline %.3f x %.3f um, height %.3f times the width" $die_width $die_height $ratio]
  }
}

# Keep-out: placement blockage, obstruction on every routing layer, and
# nothing inside
puts "Keep-out"
set keepout_box {}
set keepout [dict get $target keepout]
if {$keepout ne ""} {
  lassign $keepout width_divisor height_divisor
  set keepout_box [list [$die xMin] [$die yMin] \
    [expr {[$die xMin] + int(ceil(double([$die dx]) / $width_divisor))}] \
    [expr {[$die yMin] + int(ceil(double([$die dy]) / $height_divisor))}]]
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_list [$blockage getBBox]] x0 y0 x1 y1
    if {![$blockage isSoft] && $x0 <= [lindex $keepout_box 0] && $y0 <= [lindex $keepout_box 1] &&
        $x1 >= [lindex $keepout_box 2] && $y1 >= [lindex $keepout_box 3]} {
      set covered 1
    }
  }
  if {$covered} {
    pass [format "hard placement blockage over %.2f x %.2f um" \
      [um [lindex $keepout_box 2]] [um [lindex $keepout_box 3]]]
  } else {
    fail "no hard placement blockage covers the keep-out"
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $layer} continue
      lassign [box_list $box] x0 y0 x1 y1
      if {$x0 <= [lindex $keepout_box 0] && $y0 <= [lindex $keepout_box 1] &&
          $x1 >= [lindex $keepout_box 2] && $y1 >= [lindex $keepout_box 3]} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "no routing obstruction covers the keep-out on [$layer getName]"
    }
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [box_list [$inst getBBox]] $keepout_box]} {
      lappend intruders [$inst getName]
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [box_list [$row getBBox]] $keepout_box]} {
      lappend intruders "row [$row getName]"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps [box_list $box] $keepout_box]} {
          lappend intruders "[$net getName] wire"
          break
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_in_box $wire $keepout_box]} {
      lappend intruders "[$net getName] wire"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[overlaps [box_list $box] $keepout_box]} {
          lappend intruders "pin [$bterm getName]"
        }
      }
    }
  }
  if {[llength $intruders] > 0} {
    fail "[llength $intruders] objects in the keep-out, first [lrange $intruders 0 4]"
  } else {
    pass "no cell, row, wire or pin in the keep-out"
  }
}

# Utilization over the core less the keep-out. Filler and decap cells only
# fill what is left, so they are not counted.
puts "Utilization"
set area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set area [expr {$area + $cell_area}]
  if {[string match spare_g* [$inst getName]]} {
    set spare_area [expr {$spare_area + $cell_area}]
  }
}
set free [expr {[um [$core dx]] * [um [$core dy]]}]
if {$keepout_box ne ""} {
  lassign $keepout_box x0 y0 x1 y1
  set free [expr {$free - [um [expr {min($x1, [$core xMax]) - max($x0, [$core xMin])}]] *
                          [um [expr {min($y1, [$core yMax]) - max($y0, [$core yMin])}]]}]
}
set utilization [expr {100.0 * $area / $free}]
puts [format "  %.2f %% with the spare cells and their ties, %.2f %% without" $utilization \
  [expr {100.0 * ($area - $spare_area) / $free}]]
set limits [dict get $target utilization]
if {$limits eq ""} {
  pass [format "%.1f %% over the core (no target)" $utilization]
} elseif {abs($utilization - [lindex $limits 0]) > [lindex $limits 1]} {
  fail [format "utilization %.1f %% over the core less the keep-out, target %.0f %% within %.0f points" \
    $utilization {*}$limits]
} else {
  pass [format "%.1f %% over the core less the keep-out" $utilization]
}

# Pin sides
puts "Pin sides"
set wrong {}
set placed_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set side ""
  dict for {edge patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    lappend wrong "$name has no side"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr placed_pins
      set found [dict get {
        left {[$box xMin] == [$die xMin]}
        right {[$box xMax] == [$die xMax]}
        top {[$box yMax] == [$die yMax]}
        bottom {[$box yMin] == [$die yMin]}
      } $side]
      if {![expr $found]} {
        lappend wrong "$name not on the $side edge"
      }
    }
  }
}
if {[llength $wrong] > 0} {
  fail "[llength $wrong] ports misplaced, first [lrange $wrong 0 4]"
} else {
  pass "$placed_pins signal pins on their edges"
}

# Macros: upright or mirrored about Y, fixed, inside the core, apart
puts "Macros"
set macro_faults {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [box_list [$inst getBBox]]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend macro_faults "$name turned [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name [$inst getPlacementStatus]"
  }
  lassign $box x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    lappend macro_faults "$name outside the core"
  }
  if {$keepout_box ne "" && [overlaps $box $keepout_box]} {
    lappend macro_faults "$name in the keep-out"
  }
  set grid [$tech getManufacturingGrid]
  if {$x0 % $grid || $y0 % $grid} {
    lappend macro_faults "$name off the manufacturing grid"
  }
  # Macros and blocks have their pins on M4 at multiples of the 48 nm
  # track pitch from their origin, so they stand on that pitch for the
  # router to reach the pins on the top's tracks
  set m4_pitch [ord::microns_to_dbu 0.048]
  if {[$inst getOrient] in {R0 MY} && $y0 % $m4_pitch} {
    lappend macro_faults "$name off the M4 tracks (y [um $y0] um)"
  }
  foreach other $boxes {
    if {[overlaps $box [lindex $other 1]]} {
      lappend macro_faults "$name overlaps [lindex $other 0]"
    }
  }
  lappend boxes [list $name $box]
}
if {[llength $macro_faults] > 0} {
  fail "[llength $macro_faults] macro faults, first [lrange $macro_faults 0 4]"
} else {
  pass "[llength $boxes] macros R0 or MY, fixed, inside the core and apart"
}

# Scan swap: only synchronizer stages stay plain, and no synchronizer stage
# is a scan flop (design review R8). A synchronizer's second stage carries
# the name of its module's output q, beside a sync_stage1 of the same
# instance.
puts "Scan flops"
set sync_prefixes {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.sync_stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName] -> prefix]} {
    dict set sync_prefixes $prefix 1
  }
}
proc synchronizer_stage {name} {
  global sync_prefixes
  if {[string match {*sync_stage*} $name]} {
    return 1
  }
  return [expr {[regexp {^(.*)\.q(\\?\[[0-9]+\\?\])?\$} $name -> prefix] &&
    [dict exists $sync_prefixes $prefix]}]
}
set scan_flops 0
set spare_flops 0
set plain {}
set scanned_syncs {}
set sync_stages 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set sync [synchronizer_stage $name]
  if {[string match spare_g* $name]} {
    if {[string match SDFH* $master]} {
      incr spare_flops
    }
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
    if {$sync} {
      lappend scanned_syncs $name
    }
  } elseif {[string match DFF* $master]} {
    if {$sync} {
      incr sync_stages
    } else {
      lappend plain $name
    }
  }
}
if {[llength $plain] > 0} {
  fail "[llength $plain] flops outside synchronizers are not scan flops, first [lrange $plain 0 4]"
} elseif {[llength $scanned_syncs] > 0} {
  fail "[llength $scanned_syncs] synchronizer stages are scan flops, first [lrange $scanned_syncs 0 4]"
} elseif {$scan_flops == 0} {
  fail "no scan flops"
} else {
  pass "$scan_flops scan flops and $sync_stages plain synchronizer stages, $spare_flops spare flops off the chains"
}

# The clock port that a clock pin's net comes from, through buffers,
# inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {A CLK} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Chains: from each scan_in to its scan_out, through buffers, scan flops
# and the lanes' own chains
puts "Scan chains"
set segments {}
foreach file [glob -nocomplain build/*/views/*.chains] {
  set master [file rootname [file tail $file]]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign $line in_pin out_pin length clock_pin
    dict set segments $master $in_pin [list $out_pin $length $clock_pin]
  }
  close $channel
}

# The next element of a chain: the first scan input, lane chain input or
# scan_out port in the fanout of a net, through buffers and inverters
proc next_element {net index} {
  upvar segments segments
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        return [list end $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list flop $inst]
      }
      if {[dict exists $segments $master $pin]} {
        return [list segment $inst $pin]
      }
      if {([string match BUF* $master] || [string match INV* $master]) && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return {}
}

set lengths {}
set chained 0
set chain_faults {}
set chain_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chain_inputs [list $index $bterm]
  }
}
foreach entry [lsort -integer -index 0 $chain_inputs] {
  lassign $entry index bterm
  set net [$bterm getNet]
  set length 0
  set domains {}
  set ended 0
  while {$length <= 100000} {
    set element [next_element $net $index]
    lassign $element kind inst pin
    if {$kind eq "end"} {
      set ended 1
      break
    } elseif {$kind eq "flop"} {
      incr length
      incr chained
      dict set domains [clock_root [$inst findITerm CLK]] 1
      set net [[$inst findITerm QN] getNet]
    } elseif {$kind eq "segment"} {
      lassign [dict get $segments [[$inst getMaster] getName] $pin] out_pin segment_length clock_pin
      incr length $segment_length
      dict set domains [clock_root [$inst findITerm $clock_pin]] 1
      set net [[$inst findITerm $out_pin] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} break
  }
  if {!$ended} {
    lappend chain_faults "scan_in\[$index\] does not reach scan_out\[$index\]"
    continue
  }
  if {[dict size $domains] != 1} {
    lappend chain_faults "chain $index spans [join [dict keys $domains] {, }]"
  }
  lappend lengths $length
  puts [format "    chain %2d: %5d flops, %s" $index $length [join [dict keys $domains] {, }]]
}
if {[llength $lengths] != [dict get $target chains]} {
  lappend chain_faults "[llength $lengths] complete chains, not [dict get $target chains]"
}
if {[llength $lengths] > 0} {
  set spread [expr {double([tcl::mathfunc::max {*}$lengths]) / [tcl::mathfunc::min {*}$lengths] - 1}]
  if {$spread > 0.10} {
    lappend chain_faults [format "lengths %d to %d differ by %.1f %%, more than 10 %%" \
      [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [expr {100 * $spread}]]
  }
}
if {$chained != $scan_flops} {
  lappend chain_faults "[expr {$scan_flops - $chained}] scan flops on no chain"
}
if {[llength $chain_faults] > 0} {
  foreach fault $chain_faults {
    fail $fault
  }
} else {
  pass [format "%d chains of %d to %d flops, one clock each" [llength $lengths] \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}

# Layers: signals on M7 at most, supply straps and pins on their layers
puts "Layers"
set top_signal [[$tech findLayer M7] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_signal} {
  fail "the flow routes signals up to routing level [$block getMaxRoutingLayer], not M7"
} else {
  pass "signal routing limited to M7"
}
set high_signal {}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {!$supply && [[$box getTechLayer] getRoutingLevel] > $top_signal} {
        lappend high_signal "pin [$bterm getName] on $layer"
      }
      if {$supply && $layer ne [dict get $target pin_layer]} {
        lappend high_signal "supply pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    lappend high_signal "special wire on signal net [$net getName]"
  }
}
set strap_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set strap_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach layer [dict get $target supply_layers] {
  if {![dict exists $strap_layers $layer]} {
    lappend high_signal "no supply straps on $layer"
  }
}
foreach layer {M8 M9} {
  if {[dict exists $strap_layers $layer] && $layer ni [dict get $target supply_layers]} {
    lappend high_signal "supply straps on $layer"
  }
}
if {[llength $high_signal] > 0} {
  fail "[llength $high_signal] layer faults, first [lrange $high_signal 0 4]"
} else {
  pass "supply straps on [join [dict get $target supply_layers] { and }], supply pins on [dict get $target pin_layer]"
}

if {[llength $failures] > 0} {
  puts "FAIL: [llength $failures] floorplan or scan targets missed"
  exit 1
}
puts "PASS: $database meets the floorplan and scan targets"
