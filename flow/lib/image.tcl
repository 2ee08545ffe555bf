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
