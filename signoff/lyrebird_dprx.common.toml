# Lyrebird-DPRX top level: what both speed grades' configurations share, one
# layout and GDS with its macros, scan, crossings and listed cases

[files]
synth = "build/lyrebird_dprx/synth.v"
odb = "build/lyrebird_dprx/final.odb"
gds = "build/lyrebird_dprx/final.gds"

# SRAM macros, simulated by the project's own models, which overwrite on a write
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Hardened lane partition, with the views that its own flow writes
[[macro]]
name = "dprx_lane"
lef = "build/dprx_lane/views/dprx_lane.lef"
gds = "build/dprx_lane/views/dprx_lane.gds"
lib = { SS = "build/dprx_lane/views/dprx_lane_SS.lib", TT = "build/dprx_lane/views/dprx_lane_TT.lib", FF = "build/dprx_lane/views/dprx_lane_FF.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in the scan flops and stitches the chains to scan_in and scan_out after placement; each lane's two chain inputs are tied low in synthesis and joined to the top's link-domain chains by the stitch, so equivalence holds them low as synthesis does (the lanes' scan enable is low there too)"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]",
  "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
  "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
  "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the AHB slave takes a transfer on htrans[1] alone (NONSEQ and SEQ alike, IDLE and BUSY ignored), and no writable register field lies above bit 13"

# Registers without a partner by name
[[retimed]]
registers = ["u_line_buffer.bank_addr*", "u_line_buffer.bank_we", "u_line_buffer.read_issue", "u_raster.h_count",
  "sdp_data", "u_line_buffer.u_writer.write_index", "u_line_buffer.u_writer.write_macro", "u_line_buffer.u_writer.mode",
  "u_tracker.pair_a", "u_tracker.pair_b", "u_pixel_fifo.u_write_state_sync.d", "u_pixel_fifo.read_gray", "u_pix_ctrl.raster_open"]
reason = "synthesis packs the line buffer's unpacked address array (bank_addr, 16 x 8 bits) into two 64-bit words, merges sdp_data into the transport's fifo_data, which registers the same word bits, and merges or re-encodes the other listed registers, so the RTL check finds no partner for them by name; what they feed is compared over random cycles"

# Crossings
[[crossing]]
scheme = "reset"
from = ["link_rst_n", "pix_rst_n"]
to = ["u_link_rst_sync.sync_stage1", "u_pix_rst_sync.sync_stage1"]
reason = "asynchronous reset ports, each synchronized into its own domain by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_fifo.*"]
to = ["u_pixel_fifo.*sync_stage1"]
reason = "Gray-coded FIFO pointers and line count, synchronized inside the pixel FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["*.request", "*.acknowledge", "*.src_open", "*.u_open_sync.q"]
to = ["*.u_req_sync.sync_stage1", "*.u_ack_sync.sync_stage1", "*.u_open_sync.sync_stage1", "*.u_open_echo.sync_stage1"]
reason = "request and acknowledge toggles of the handshakes, and the source end's open level with its echo, which order a reset of either end"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_rst_sync.q", "u_pix_rst_sync.q", "u_ahb_rst_sync.q"]
to = ["u_cdc_*_rst_*.sync_stage1"]
reason = "each domain's synchronized reset, shown to the other two domains through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.block_lock", "u_deskew.aligned", "u_link_ctrl.phy_standby", "u_link_ctrl.replay_requested", "u_pix_ctrl.pix_replay"]
to = ["u_cdc_link_status.sync_stage1", "u_cdc_replay_pix.sync_stage1", "u_cdc_pix_replay.sync_stage1"]
reason = "status levels and the replay request, each bit through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.bist_enable", "u_regs.bist_start"]
to = ["u_cdc_bist_pix.sync_stage1"]
reason = "the BIST port's enable level and start toggle, registered on ahb_hclk and taken to the pixel clock through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_fifo.*"]
reason = "FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_*.src_held"]
reason = "handshake data, held by the source and taken when the synchronized request toggles (synthesis names the holding register after the src_held port that it drives)"
