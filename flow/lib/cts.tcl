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

# Build the trees on the register sinks. The long clock wires are buffered
# inside the tree builder, ahead of its latency balancing: buffered after it,
# the 110 um root wire of pix_clk took a buffer and 36 fF of wire on the
# clock gates' branch only, which then reached the line buffer's registers
# about 115 ps after the registers that feed them.
set clock_buffers [lmap size $clock_buffer_sizes {format "BUFx%s_ASAP7_75t_%s" $size [lindex $vt_flavors 0]}]
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

# Give far sinks a leaf buffer of their own. The tree builder can hang
# registers on a leaf over 100 um away (tracker_clk's leaf 23 in r08b
# reached two BIST registers 104 um from its buffer, with a 113 ps slew at
# the typical corner against 60 ps). Each such group gets a copy of its leaf
# buffer beside it, fed from the leaf buffer's own input net. The join stage
# legalizes it.
set leaf_reach [ord::microns_to_dbu $clock_leaf_reach_um]
set split_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
  set buffer [$driver getInst]
  lassign [$buffer getLocation] buffer_x buffer_y
  set far {}
  foreach iterm $sinks {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $buffer_x) + abs($y - $buffer_y) > $leaf_reach} {
      lappend far [list $x $y $iterm]
    }
  }
  if {[llength $far] == 0} continue
  set x 0
  set y 0
  foreach point $far {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set name [$buffer getName]_far
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  set site [ord::microns_to_dbu 0.054]
  $copy setLocation [expr {($x / [llength $far] / $site) * $site}] [expr {$y / [llength $far]}]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  foreach point $far {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  puts "Clock tree: [llength $far] sinks of [$net getName] moved to $name"
  incr split_leaves
}
puts "Clock tree: $split_leaves leaf buffers copied beside their far sinks"

# Keep the tree and the list of held-back pins for the join stage
set channel [open $build_dir/clock_joins.txt w]
foreach entry $hung_pins {
  lassign $entry iterm net clock
  puts $channel [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $clock]
}
close $channel
save_stage cts_tree
