# Lyrebird-DPRX memory BIST mode, shared by both speed grades

# The grade's file sets grade_pix_period, in ps, just before it reads this one,
# which takes it up once, so that no value is left for another mode's file.
if {![info exists grade_pix_period]} {
  error "lyrebird_dprx.mbist_mode.sdc: a grade's file sets grade_pix_period first"
}
set pix_period $grade_pix_period
unset grade_pix_period

# Run the BIST at the functional periods
set link_period 1000.0
set ahb_period 2000.0
set sdc_folder [file dirname [info script]]
source [file join $sdc_folder lyrebird_dprx.clocks.sdc]

# Hold the test controls for the BIST run
# test_mode 0 leaves each clock gate to its enable and the SRAM read data off the test bypass.
set_case_analysis 0 [get_ports test_mode]
# scan_en 0 selects the functional data input of every scan flop.
set_case_analysis 0 [get_ports scan_en]
# mbist_en is high for the whole BIST run. Its synchronizer stops the constant, so the functional SRAM paths stay timed here too.
set_case_analysis 1 [get_ports mbist_en]
# The scan inputs reach only scan data pins, which scan_en 0 deselects, so they are tied to keep them out of the search for crossings.
set_case_analysis 0 [get_ports scan_in*]

# Set the port budgets and loads
set phy_input_budget 400
set phy_output_budget 350
set pixel_budget 480
set ahb_budget 1000
set scan_budget 1000
set phy_load 5
set scan_shift 0
source [file join $sdc_folder lyrebird_dprx.ports.sdc]
source [file join $sdc_folder lyrebird_dprx.crossings.sdc]
