{
  "top": "dprx_lane",
  "files": [
    "rtl/dprx_lane_gearbox.sv",
    "rtl/dprx_lane_lock.sv",
    "rtl/dprx_lane_descrambler.sv",
    "rtl/dprx_lane_fifo.sv",
    "rtl/dprx_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "link_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lyrebird_dprx_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/cdc_handshake.sv",
      "rtl/clock_gate.sv",
      "rtl/sram_256x128.sv",
      "rtl/sram_256x64.sv",
      "rtl/dprx_deskew.sv",
      "rtl/dprx_transport.sv",
      "rtl/dprx_secded_decode.sv",
      "rtl/dprx_sdp.sv",
      "rtl/dprx_link_ctrl.sv",
      "rtl/dprx_pixel_fifo.sv",
      "rtl/dprx_pix_ctrl.sv",
      "rtl/dprx_line_writer.sv",
      "rtl/dprx_line_reader.sv",
      "rtl/dprx_line_buffer.sv",
      "rtl/dprx_raster.sv",
      "rtl/dprx_replay_tracker.sv",
      "rtl/dprx_mbist.sv",
      "rtl/dprx_ahb.sv",
      "rtl/dprx_regs.sv",
      "rtl/lyrebird_dprx.sv",
      "model/dprx_model_pkg.sv",
      "tb/dprx_tb_pkg.sv",
      "tb/dprx_tb_ahb_master.sv",
      "tb/dprx_tb_pixel_monitor.sv",
      "tb/dprx_tb_source.sv",
      "tb/lyrebird_dprx_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1fs",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=reset_link",
      "+test=reset_pix",
      "+test=reset_ahb",
      "+test=replay",
      "+test=adaptive",
      "+test=hsync_edge",
      "+test=timeout",
      "+test=skew",
      "+test=sdp_ecc",
      "+test=mbist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dprx_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dprx_lane/setup.tcl",
    "sdc": [
      "constraints/dprx_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
