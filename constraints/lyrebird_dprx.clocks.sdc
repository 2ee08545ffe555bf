# Lyrebird-DPRX clocks

# Create the port clocks
create_clock -name link_clk -period $link_period [get_ports link_clk]
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
create_clock -name ahb_hclk -period $ahb_period [get_ports ahb_hclk]

# Add jitter and skew margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros come with a typical view only, so they take a 10% derate in place of the 5% on the cells.
foreach macro {fakeram_256x128 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
