# Lane partition scan shift mode

# Shift at 200 MHz
set link_period 5000.0
set sdc_folder [file dirname [info script]]
source [file join $sdc_folder dprx_lane.clocks.sdc]

# Select the scan data input of every scan flop
set_case_analysis 1 [get_ports scan_en]

# Give every port 1 ns, as at the top
set phy_input_budget 1000
set control_budget 1000
set output_budget 1000
set ready_budget 1000
set scan_budget 1000
set scan_shift 1
source [file join $sdc_folder dprx_lane.ports.sdc]
