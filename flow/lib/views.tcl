# Abstract views of a hardened block

source flow/lib/common.tcl

set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# Read the constraints without the clock port's driving cell, which
# write_timing_model would count into every arc. The level above would then
# read hold about 25 ps better than flat timing.
set abstract_views 1

read_db $build_dir/placed.odb
read_timing_views $corner
read_constraints $::env(SDC_FILE)
set_parasitic_rules
source flow/$level/clock.tcl
estimate_parasitics -placement

# Keep the source latency out of the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
puts "Wrote $views_dir/${design}_$corner.lib"

# Write the outline, pins and obstructions once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  set source [open $build_dir/scan_chains.txt]
  set target [open $views_dir/$design.chains w]
  puts -nonewline $target [read $source]
  close $source
  close $target
  puts "Wrote $views_dir/$design.lef and $design.chains"
}
