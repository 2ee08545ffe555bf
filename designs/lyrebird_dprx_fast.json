{
  "top": "lyrebird_dprx",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/cdc_handshake.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/dprx_lane_gearbox.sv",
    "rtl/dprx_lane_lock.sv",
    "rtl/dprx_lane_descrambler.sv",
    "rtl/dprx_lane_fifo.sv",
    "rtl/dprx_lane.sv",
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
    "rtl/lyrebird_dprx.sv"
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
      "period_ns": 0.8695,
      "target_ns": 0.8695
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
      "build/fast/model/dprx_model_pkg.sv",
      "tb/dprx_tb_pkg.sv",
      "tb/dprx_tb_ahb_master.sv",
      "tb/dprx_tb_pixel_monitor.sv",
      "tb/dprx_tb_source.sv",
      "build/fast/tb/lyrebird_dprx_tb.sv"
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
  "model": "build/fast/model/dprx_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "dprx_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lyrebird_dprx/setup.tcl",
    "sdc": [
      "constraints/lyrebird_dprx_fast.func.sdc"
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
