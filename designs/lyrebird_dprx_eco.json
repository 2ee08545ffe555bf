{
  "top": "lyrebird_dprx",
  "files": [
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/cdc_handshake.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_256x128.sv",
    "build/eco/rtl/sram_256x64.sv",
    "build/eco/rtl/dprx_lane_gearbox.sv",
    "build/eco/rtl/dprx_lane_lock.sv",
    "build/eco/rtl/dprx_lane_descrambler.sv",
    "build/eco/rtl/dprx_lane_fifo.sv",
    "build/eco/rtl/dprx_lane.sv",
    "build/eco/rtl/dprx_deskew.sv",
    "build/eco/rtl/dprx_transport.sv",
    "build/eco/rtl/dprx_secded_decode.sv",
    "build/eco/rtl/dprx_sdp.sv",
    "build/eco/rtl/dprx_link_ctrl.sv",
    "build/eco/rtl/dprx_pixel_fifo.sv",
    "build/eco/rtl/dprx_pix_ctrl.sv",
    "build/eco/rtl/dprx_line_writer.sv",
    "build/eco/rtl/dprx_line_reader.sv",
    "build/eco/rtl/dprx_line_buffer.sv",
    "build/eco/rtl/dprx_raster.sv",
    "build/eco/rtl/dprx_replay_tracker.sv",
    "build/eco/rtl/dprx_mbist.sv",
    "build/eco/rtl/dprx_ahb.sv",
    "build/eco/rtl/dprx_regs.sv",
    "build/eco/rtl/lyrebird_dprx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "link_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pix_clk",
      "period_ns": 0.9567,
      "target_ns": 0.9567
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lyrebird_dprx_tb",
    "files": [
      "build/eco/model/dprx_model_pkg.sv",
      "build/eco/tb/dprx_tb_pkg.sv",
      "build/eco/tb/dprx_tb_ahb_master.sv",
      "build/eco/tb/dprx_tb_pixel_monitor.sv",
      "build/eco/tb/dprx_tb_source.sv",
      "build/eco/tb/lyrebird_dprx_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=reset_link",
      "+test=reset_pix",
      "+test=reset_ahb",
      "+test=replay_irq",
      "+test=adaptive",
      "+test=hsync_edge",
      "+test=timeout",
      "+test=skew",
      "+test=sdp_wrap",
      "+test=mbist",
      "+test=fault +fakeram_stuck0=gen_bank[6].:37:1:0:50000 +fakeram_stuck1=u_macro:37:1:50000:58000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/model/dprx_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "dprx_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lyrebird_dprx/setup.tcl",
    "sdc": [
      "constraints/lyrebird_dprx.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Highly-Parallel DSP Architecture for Image Recognition, section 2.4",
      "Architecture of a High Performance Image Processing System, section 3.1"
    ]
  }
}
