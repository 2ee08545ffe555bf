# Parasitic extraction of a saved database

source flow/lib/libraries.tcl
set_thread_count $::env(NUM_THREADS)

read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "Wrote $::env(EXTRACT_SPEF)"
