# Lyrebird-DPRX ports

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load $phy_load [get_ports {phy_standby phy_block_lock*}]
set_load 10 [get_ports {pix_data* pix_de pix_hsync pix_vsync pix_replay}]
set_load 10 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq mbist_done mbist_fail*}]
set_load 10 [get_ports scan_out*]

# Count every budget from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set link_arrival [at_mean_arrival link_clk]
set pix_arrival [at_mean_arrival pix_clk]
set ahb_arrival [at_mean_arrival ahb_hclk]

# PHY receive lanes
set phy_inputs [get_ports {phy_rx_data* phy_rx_valid*}]
set_input_delay {*}$link_arrival -max $phy_input_budget $phy_inputs
set_input_delay {*}$link_arrival -min 0 $phy_inputs

# PHY status
set phy_outputs [get_ports {phy_standby phy_block_lock*}]
set_output_delay {*}$link_arrival -max $phy_output_budget $phy_outputs
set_output_delay {*}$link_arrival -min 0 $phy_outputs

# Pixel port
set pixel_outputs [get_ports {pix_data* pix_de pix_hsync pix_vsync pix_replay}]
set_output_delay {*}$pix_arrival -max $pixel_budget $pixel_outputs
set_output_delay {*}$pix_arrival -min 0 $pixel_outputs

# AHB-Lite and BIST port
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hresetn mbist_en mbist_start}]
set_input_delay {*}$ahb_arrival -max $ahb_budget $ahb_inputs
set_input_delay {*}$ahb_arrival -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq mbist_done mbist_fail*}]
set_output_delay {*}$ahb_arrival -max $ahb_budget $ahb_outputs
set_output_delay {*}$ahb_arrival -min 0 $ahb_outputs

# Asynchronous resets
# Each reset gets a delay on its own clock only so that its synchronizer's first stage is a timed endpoint. The maximum delay in the crossing file bounds the path, and the delay is the tester's in shift.
set reset_delay [expr {$scan_shift ? $scan_budget : 0}]
set_input_delay {*}$link_arrival -max $reset_delay [get_ports link_rst_n]
set_input_delay {*}$link_arrival -min 0 [get_ports link_rst_n]
set_input_delay {*}$pix_arrival -max $reset_delay [get_ports pix_rst_n]
set_input_delay {*}$pix_arrival -min 0 [get_ports pix_rst_n]

# Map the clock and data pins of the registers to their clocks
set pin_clock [dict create]
foreach clock [all_clocks] {
  foreach pin [concat [all_registers -clock $clock -clock_pins] [all_registers -clock $clock -data_pins]] {
    dict set pin_clock [get_full_name $pin] [get_name $clock]
  }
}
# A chain may begin or end inside a lane partition, which runs on link_clk alone.
foreach lane [get_cells -filter "ref_name == dprx_lane" *] {
  foreach pin [get_pins -of_objects $lane] {
    dict set pin_clock [get_full_name $pin] link_clk
  }
}
set arrival [dict create link_clk $link_arrival pix_clk $pix_arrival ahb_hclk $ahb_arrival]

# Time each scan output on the clock of its chain
# Every chain stays in one clock domain. Before the chains are stitched a scan port reaches no register and is left without a delay.
foreach port [get_ports scan_out*] {
  set chain_clock ""
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[dict exists $pin_clock [get_full_name $pin]]} {
      set chain_clock [dict get $pin_clock [get_full_name $pin]]
    }
  }
  if {$chain_clock eq ""} {
    continue
  }
  set_output_delay {*}[dict get $arrival $chain_clock] -max $scan_budget $port
  set_output_delay {*}[dict get $arrival $chain_clock] -min 0 $port
  if {!$scan_shift} {
    # The test controller samples scan_out only while scan_en shifts the chains, so the port is left untimed in the functional modes.
    set_false_path -to $port
  }
}

# Time each scan input on the clock of its chain
if {$scan_shift} {
  foreach port [get_ports scan_in*] {
    set chain_clock ""
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[dict exists $pin_clock [get_full_name $pin]]} {
        set chain_clock [dict get $pin_clock [get_full_name $pin]]
      }
    }
    if {$chain_clock eq ""} {
      continue
    }
    set_input_delay {*}[dict get $arrival $chain_clock] -max $scan_budget $port
    set_input_delay {*}[dict get $arrival $chain_clock] -min 0 $port
  }
}
