# Shapes for the layout picture

source flow/lib/common.tcl

set stage $::env(IMAGE_STAGE)
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set shapes_file $build_dir/${stage}_shapes.txt
set channel [open $shapes_file w]

proc write_box {channel kind box} {
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write the outline, keep-outs, instances by kind, straps and pins in dbu
puts $channel "dbu [$block getDefUnits]"
write_box $channel outline [$block getDieArea]
foreach blockage [$block getBlockages] {
  write_box $channel keep-out [$blockage getBBox]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind [expr {[string match fakeram* $name] ? "macros" : "lanes"}]
  } elseif {[string match SDF* $name] || [string match DFF* $name]} {
    set kind flops
  } else {
    set kind cells
  }
  write_box $channel $kind [$inst getBBox]
}

# Mark each spare group by a box 2 um wider than its cells all round
set margin [ord::microns_to_dbu 2.0]
set spare_boxes {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  if {[dict exists $spare_boxes $group]} {
    lassign [dict get $spare_boxes $group] left bottom right top
  } else {
    lassign {Inf Inf -Inf -Inf} left bottom right top
  }
  dict set spare_boxes $group [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
    [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
}
dict for {group box} $spare_boxes {
  lassign $box left bottom right top
  puts $channel [format "spares %d %d %d %d" [expr {$left - $margin}] [expr {$bottom - $margin}] \
    [expr {$right + $margin}] [expr {$top + $margin}]]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        write_box $channel $layer $box
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      write_box $channel pins $box
    }
  }
}
close $channel
puts "Wrote $shapes_file"
