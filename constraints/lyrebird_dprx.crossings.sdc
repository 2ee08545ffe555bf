# Lyrebird-DPRX clock domain crossings

# Bound the link and pixel crossings
set bound [expr {min($link_period, $pix_period)}]
# FIFO words, the Gray write pointer and line count, and synchronized controls cross to the unrelated pixel clock.
# The shorter period bounds each path, which keeps the bits of a Gray count within one cycle of either clock, and no hold check applies.
set_max_delay -ignore_clock_latency $bound -from [get_clocks link_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks pix_clk]
# The Gray read pointer and synchronized controls cross back to link under the same bound, without a hold check.
set_max_delay -ignore_clock_latency $bound -from [get_clocks pix_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks link_clk]

# Bound the link and AHB crossings
set bound [expr {min($link_period, $ahb_period)}]
# Status synchronizers and handshake data cross to the unrelated AHB clock under the shorter period, without a hold check.
set_max_delay -ignore_clock_latency $bound -from [get_clocks link_clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks ahb_hclk]
# Wake and relock events reach link through handshakes under the shorter period, without a hold check.
set_max_delay -ignore_clock_latency $bound -from [get_clocks ahb_hclk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks link_clk]

# Bound the pixel and AHB crossings
set bound [expr {min($pix_period, $ahb_period)}]
# Counters, BIST status and replay table answers cross to the unrelated AHB clock under the shorter period, without a hold check.
set_max_delay -ignore_clock_latency $bound -from [get_clocks pix_clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks ahb_hclk]
# Raster settings, replay table requests and the BIST controls reach pixel under the shorter period, without a hold check.
set_max_delay -ignore_clock_latency $bound -from [get_clocks ahb_hclk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks pix_clk]

# Bound the asynchronous resets
# link_rst_n is asynchronous and reaches only the first stage of its reset synchronizer. One link period bounds it, without a hold check.
set_max_delay -ignore_clock_latency $link_period -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]
# pix_rst_n is asynchronous and reaches only the first stage of its reset synchronizer. One pixel period bounds it, without a hold check.
set_max_delay -ignore_clock_latency $pix_period -from [get_ports pix_rst_n]
set_false_path -hold -from [get_ports pix_rst_n]
