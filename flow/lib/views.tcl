# Abstract views of a hardened block

source flow/lib/common.tcl

set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# Read the constraints without the clock port's driving cell, which
# write_timing_model would count into every arc. The level above would then
# read hold about 25 ps better than flat timing.
set abstract_views 1
set ::clock_tree_built 1

read_db $build_dir/final.odb
read_timing_views $corner
read_constraints $::env(SDC_FILE)
set_parasitic_rules
source flow/$level/clock.tcl
read_spef $build_dir/final.spef
report_parasitic_annotation

# Free the scan controls and the chain ports, so that the views carry the
# shift arcs too and the level above times its chains through the block
unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports scan_in*]
foreach port [get_ports scan_out*] {
  unset_path_exceptions -to $port
}

# Keep the source latency out of the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
puts "Wrote $views_dir/${design}_$corner.lib"

# Write the outline, pins, obstructions, chains and tree latency once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  file copy -force $build_dir/scan_chains.txt $views_dir/$design.chains
  # file copy keeps the source's date, which would leave the view older
  # than its stamp and make every build write the views again
  file mtime $views_dir/$design.chains [clock seconds]
  set latency [mean_register_latency [get_name [lindex [all_clocks] 0]]]
  set channel [open $views_dir/$design.latency w]
  puts $channel [format %.1f $latency]
  close $channel
  puts [format "Wrote $views_dir/$design.lef, $design.chains and $design.latency (%.1f ps)" $latency]
}
