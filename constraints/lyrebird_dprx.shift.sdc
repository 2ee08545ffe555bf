# Lyrebird-DPRX scan shift mode

# Shift every domain at 200 MHz
set link_period 5000.0
set pix_period 5000.0
set ahb_period 5000.0
set sdc_folder [file dirname [info script]]
source [file join $sdc_folder lyrebird_dprx.clocks.sdc]

# Hold the test controls for shifting
# test_mode 1 forces every clock gate open and puts the SRAM read data on the test bypass.
set_case_analysis 1 [get_ports test_mode]
# scan_en 1 selects the scan data input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# Give every port the tester's budget and load
set phy_input_budget 1000
set phy_output_budget 1000
set pixel_budget 1000
set ahb_budget 1000
set scan_budget 1000
# The tester loads the PHY status pins like any other pin.
set phy_load 10
set scan_shift 1
source [file join $sdc_folder lyrebird_dprx.ports.sdc]
source [file join $sdc_folder lyrebird_dprx.crossings.sdc]
