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

# Keep the tree and the list of held-back pins for the join stage
set channel [open $build_dir/clock_joins.txt w]
foreach entry $hung_pins {
  lassign $entry iterm net clock
  puts $channel [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $clock]
}
close $channel
save_stage cts_tree
