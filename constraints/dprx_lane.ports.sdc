# Lane partition ports

# Drive and load the ports
# Leave the ports undriven and unloaded while the abstract views are written. write_timing_model would add the driver's delay to every input arc and the load to every output arc, and the views tabulate both slews and loads.
if {!([info exists ::abstract_views] && $::abstract_views)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]
}

# Count every budget from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set link_arrival [at_mean_arrival link_clk]

# PHY lane slice
set phy_inputs [get_ports {phy_rx_data* phy_rx_valid}]
set_input_delay {*}$link_arrival -max $phy_input_budget $phy_inputs
set_input_delay {*}$link_arrival -min 0 $phy_inputs

# Controls from the top
set control_inputs [get_ports {link_rst_n lane_id* relock flush}]
set_input_delay {*}$link_arrival -max $control_budget $control_inputs
set_input_delay {*}$link_arrival -min 0 $control_inputs

# Beat interface to the deskew
set_input_delay {*}$link_arrival -max $ready_budget [get_ports beat_ready]
set_input_delay {*}$link_arrival -min 0 [get_ports beat_ready]
set lane_outputs [get_ports {block_lock beat_data* beat_valid beat_start beat_align fifo_overflow}]
set_output_delay {*}$link_arrival -max $output_budget $lane_outputs
set_output_delay {*}$link_arrival -min 0 $lane_outputs

# Collect the clock and data pins of the registers
set register_pins [dict create]
foreach pin [concat [all_registers -clock_pins] [all_registers -data_pins]] {
  dict set register_pins [get_full_name $pin] 1
}

# Time each stitched scan output
# Before the chains are stitched a scan output is tied low, reaches no register and is left without a delay.
foreach port [get_ports scan_out*] {
  set stitched 0
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    set stitched [expr {$stitched || [dict exists $register_pins [get_full_name $pin]]}]
  }
  if {!$stitched} {
    continue
  }
  set_output_delay {*}$link_arrival -max $scan_budget $port
  set_output_delay {*}$link_arrival -min 0 $port
  if {!$scan_shift} {
    # The chain's data leaves the lane only while scan_en shifts it, so the port is left untimed in the functional mode.
    set_false_path -to $port
  }
}

# Time each stitched scan input
if {$scan_shift} {
  foreach port [get_ports scan_in*] {
    set stitched 0
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set stitched [expr {$stitched || [dict exists $register_pins [get_full_name $pin]]}]
    }
    if {!$stitched} {
      continue
    }
    set_input_delay {*}$link_arrival -max $scan_budget $port
    set_input_delay {*}$link_arrival -min 0 $port
  }
}
