# Abstract views of a placed block for CI

source flow/lib/common.tcl

set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Read the constraints as the routed views do, but with ideal clocks, since
# the block has no tree yet. The clock-to-output arcs then lack the tree's
# latency, as the level above lacks its own ahead of its tree.
set abstract_views 1

read_db $build_dir/placed.odb
read_timing_views $corner
read_constraints $::env(SDC_FILE)
set_parasitic_rules
source flow/$level/clock.tcl
estimate_parasitics -placement

# Free the scan controls and the chain ports, as for the routed views
unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports scan_in*]
foreach port [get_ports scan_out*] {
  unset_path_exceptions -to $port
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
puts "Wrote $views_dir/${design}_$corner.lib"

# Write the outline, pins, obstructions and chains once
if {$corner eq "SS"} {
  # Cover every signal layer with an obstruction first. The routed block
  # fills them with its wires, so its abstract blocks them all, and the
  # level above must see the same routing resources over the block.
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set core [$block getCoreArea]
  regexp {^M(\d+)-M(\d+)$} $signal_layers -> lowest highest
  for {set index $lowest} {$index <= $highest} {incr index} {
    set layer [$tech findLayer M$index]
    odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

  file copy -force $build_dir/scan_chains.txt $views_dir/$design.chains
  file mtime $views_dir/$design.chains [clock seconds]
  puts "Wrote $views_dir/$design.lef and $design.chains"
}
