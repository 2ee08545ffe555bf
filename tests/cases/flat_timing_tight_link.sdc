# Functional mode with a 700 ps link clock

# Shorten the link period below the specification's 1 ns
set link_period 700.0
set pix_period 956.7
set ahb_period 2000.0
set sdc_folder constraints
source [file join $sdc_folder lyrebird_dprx.clocks.sdc]

# Hold the test controls at their functional values
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]
set_case_analysis 0 [get_ports scan_in*]

# Set the functional port budgets and loads
set phy_input_budget 400
set phy_output_budget 350
set pixel_budget 480
set ahb_budget 1000
set scan_budget 1000
set phy_load 5
set scan_shift 0
source [file join $sdc_folder lyrebird_dprx.ports.sdc]
source [file join $sdc_folder lyrebird_dprx.crossings.sdc]
