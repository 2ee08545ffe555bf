# Lane partition functional mode

# Set the link period
set link_period 1000.0
set sdc_folder [file dirname [info script]]
source [file join $sdc_folder dprx_lane.clocks.sdc]

# Hold the scan controls at their functional values
# scan_en 0 selects the functional data input of every scan flop.
set_case_analysis 0 [get_ports scan_en]
# The scan inputs reach only scan data pins, which scan_en 0 deselects, so they are tied to keep them out of the search for crossings.
set_case_analysis 0 [get_ports scan_in*]

# Share the top's link cycle with the lane
# The shares hold while the top's clock tree brings the lane's registers to the top's mean arrival.
# The top gives the PHY 400 ps. Its port buffer and the 50 um of wire to a lane, which stands beside its own pins, take 50 ps more.
set phy_input_budget 450
# Relock, flush and the synchronized reset leave top flops and cross the link band, and lane_id is tied.
set control_budget 400
# A lane output leaves its flop and output buffer within 200 ps. That leaves the top 770 ps for up to 300 um of wire to the deskew.
set output_budget 800
# The deskew may form beat_ready from all four beat_valid outputs in the same cycle. With 150 ps of wire each way and 200 ps of deskew logic it reaches the lane at 700 ps.
set ready_budget 700
set scan_budget 1000
set scan_shift 0
source [file join $sdc_folder dprx_lane.ports.sdc]
