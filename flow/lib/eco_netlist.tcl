# Netlist to JSON for the ECO's cone comparison

yosys -import

set level $::env(LEVEL)
source flow/lib/libraries.tcl
source flow/$level/setup.tcl

# Read cells, macros and blocks as black boxes with their pin directions
foreach file [cell_liberty SS] {
  read_liberty -lib $file
}
foreach macro $macro_masters {
  read_liberty -lib [fakeram_liberty $macro SS]
}
foreach block $block_masters {
  read_liberty -lib [block_liberty $block SS]
}

read_verilog $::env(ECO_NETLIST)
hierarchy -top $design
write_json $::env(ECO_JSON)
