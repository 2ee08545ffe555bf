# Metal-only ECO: hand-off files and timing

# The base layers stay the released top's, so no fill, repair or placement
# step runs here.
source flow/lib/common.tcl
source flow/lib/reports.tcl

set ::clock_tree_built 1
read_db $build_dir/routed.odb

# Write the database, layout and netlist ahead of extraction
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final_pg.v
write_abstract_lef -bloat_occupied_layers $build_dir/final.lef

# Extract the wires once, since the kit's rules are typical only, and time
# every mode at every corner on them
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_timing_modes {SS TT FF} $build_dir/final.spef
set_parasitic_rules
source flow/$level/clock.tcl
read_mode_constraints $build_dir/final.spef

# Write the functional constraints as timed at the slow corner
sta::set_cmd_scene [sta::find_scene [lindex $timing_scenes 0]]
write_sdc -no_timestamp $build_dir/final.sdc

report_parasitic_annotation
report_floorplan_summary
report_mode_summary
report_timing_summary
report_hold_summary
report_worst_paths 5
report_clock_skew
check_supply_connections
