# Standard-cell models from the Liberty files

source flow/lib/libraries.tcl

# Read every flavour's cells with their logic functions
# The clock gate has no function in the Liberty, so it is skipped here and its project model is used.
foreach file [cell_liberty TT] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  yosys read_liberty -ignore_miss_func $file
}

# Write the models for the simulator and the chain tracer
yosys write_verilog -noattr $::env(CELL_MODELS).v
yosys write_json $::env(CELL_MODELS).json
