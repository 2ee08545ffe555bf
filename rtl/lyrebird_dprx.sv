// Lyrebird-DPRX top level

module lyrebird_dprx (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic [79:0] phy_rx_data,
  input  logic [3:0]  phy_rx_valid,
  output logic        phy_standby,
  output logic [3:0]  phy_block_lock,

  input  logic        pix_clk,
  input  logic        pix_rst_n,
  output logic [59:0] pix_data,
  output logic        pix_de,
  output logic        pix_hsync,
  output logic        pix_vsync,
  output logic        pix_replay,

  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,
  input  logic        mbist_en,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [17:0] mbist_fail,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int LINK_STATUS_WIDTH = 204;
  localparam int PIX_STATUS_WIDTH  = 88;
  localparam int CONFIG_WIDTH      = 42;

  // Domain resets
  logic link_rst_sync_n;
  logic pix_rst_sync_n;
  logic ahb_rst_sync_n;
  logic link_ready_pix;
  logic link_ready_ahb;
  logic pix_ready_link;
  logic pix_ready_ahb;
  logic ahb_ready_link;
  logic ahb_ready_pix;
  logic link_reset_pix;
  logic pix_reset_link;
  logic link_ahb_rst_n;
  logic ahb_link_rst_n;
  logic pix_ahb_rst_n;
  logic ahb_pix_rst_n;

  // Lanes and deskew
  logic [3:0]   lane_relock;
  logic [3:0]   lane_flush;
  logic [3:0]   beat_ready;
  logic [127:0] beat_data;
  logic [3:0]   beat_valid;
  logic [3:0]   beat_start;
  logic [3:0]   beat_align;
  logic [3:0]   lane_overflow;
  logic [7:0]   lane_scan_out;
  logic [127:0] word_data;
  logic         word_valid;
  logic         aligned;
  logic         align_loss;
  logic [15:0]  align_losses;

  // Transport, SDP and link control
  logic [119:0] fifo_wr_data;
  logic         fifo_wr_line_start;
  logic         fifo_wr_frame_start;
  logic         fifo_wr_valid;
  logic         fifo_wr_overflow;
  logic [13:0]  line_count;
  logic [103:0] sdp_data;
  logic         sdp_header;
  logic         sdp_valid;
  logic         sdp_abort;
  logic [13:0]  vblank_lines;
  logic [7:0]   frame_count;
  logic         in_vblank;
  logic [15:0]  link_errors;
  logic [63:0]  as_fields;
  logic [7:0]   as_count;
  logic [31:0]  pr_fields;
  logic [7:0]   pr_count;
  logic         replay_request;
  logic [15:0]  ecc_corrected;
  logic [15:0]  ecc_uncorrectable;
  logic         replay_requested;
  logic         relock;
  logic         wake;
  logic         relock_request;

  // Pixel side
  logic [119:0] fifo_rd_data;
  logic         fifo_rd_line_start;
  logic         fifo_rd_frame_start;
  logic         fifo_rd_valid;
  logic         fifo_rd_ready;
  logic [13:0]  line_count_sync;
  logic         replay_requested_pix;
  logic         mbist_active;
  logic         mbist_start_pix;
  logic         replay_mode;
  logic         line_buffer_clk;
  logic         raster_clk;
  logic         tracker_clk;
  logic         mbist_clk;
  logic         frame_start;
  logic         timeout_start;
  logic         in_stretch;
  logic         timeout_frame;
  logic         fetch_window;
  logic [13:0]  frame_base;
  logic         frame_pending;
  logic         frame_discarded;
  logic         track_valid;
  logic [119:0] track_data;
  logic [9:0]   track_word;
  logic [13:0]  track_line;
  logic         track_frame_start;
  logic         tracker_busy;
  logic         tracker_request;
  logic [15:0]  underruns;
  logic [15:0]  overflows;
  logic [15:0]  timeouts;
  logic [15:0]  parity_errors;
  logic [13:0]  pix_v_active;
  logic [13:0]  pix_v_total_min;
  logic [13:0]  pix_v_timeout;

  // BIST broadcast
  logic         bist_en;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_compare;
  logic         bist_expect;
  logic         bist_clear;
  logic [17:0]  macro_fail;
  logic         bist_running_pix;
  logic         bist_done_pix;
  logic [17:0]  bist_fail_pix;

  // AHB side
  logic [9:0]   request_addr;
  logic         request_write;
  logic         request_fast;
  logic         request_error;
  logic         access_valid;
  logic         access_write;
  logic [9:0]   access_addr;
  logic [31:0]  access_wdata;
  logic         write_commit;
  logic         access_ready;
  logic         access_error;
  logic [31:0]  access_rdata;
  logic         bist_enable;
  logic         bist_start;
  logic [6:0]   link_status_ahb;
  logic         pix_replay_ahb;
  logic [5:0]   link_changes;
  logic [LINK_STATUS_WIDTH-1:0] link_held;
  logic         link_update;
  logic [LINK_STATUS_WIDTH-1:0] link_snapshot;
  logic [3:0]   pix_changes;
  logic [PIX_STATUS_WIDTH-1:0]  pix_held;
  logic         pix_update;
  logic [PIX_STATUS_WIDTH-1:0]  pix_snapshot;
  logic [13:0]  v_active;
  logic [13:0]  v_total_min;
  logic [13:0]  v_timeout;
  logic         config_ready;
  logic         config_arrived;
  logic [CONFIG_WIDTH-1:0] config_word;
  logic         link_event_valid;
  logic         link_event_ready;
  logic [1:0]   link_event;
  logic         link_event_arrived;
  logic [1:0]   link_event_word;
  logic         replay_request_valid;
  logic         replay_request_ready;
  logic [9:0]   replay_index;
  logic         replay_tag;
  logic         replay_request_arrived;
  logic [10:0]  replay_request_word;
  logic         replay_answer_valid;
  logic         replay_answer_ready;
  logic [16:0]  replay_answer_data;
  logic         replay_answer_arrived;
  logic [17:0]  replay_answer_word;
  logic         link_snapshot_ready;
  logic         pix_snapshot_ready;

  // Synchronize each reset into its own domain
  sync_2ff u_link_rst_sync (
    .clk (link_clk),
    .d   (link_rst_n),
    .q   (link_rst_sync_n)
  );

  sync_2ff u_pix_rst_sync (
    .clk (pix_clk),
    .d   (pix_rst_n),
    .q   (pix_rst_sync_n)
  );

  sync_2ff u_ahb_rst_sync (
    .clk (ahb_hclk),
    .d   (ahb_hresetn),
    .q   (ahb_rst_sync_n)
  );

  // Show each domain's reset to the other two
  sync_2ff u_cdc_link_rst_pix (
    .clk (pix_clk),
    .d   (link_rst_sync_n),
    .q   (link_ready_pix)
  );

  sync_2ff u_cdc_link_rst_ahb (
    .clk (ahb_hclk),
    .d   (link_rst_sync_n),
    .q   (link_ready_ahb)
  );

  sync_2ff u_cdc_pix_rst_link (
    .clk (link_clk),
    .d   (pix_rst_sync_n),
    .q   (pix_ready_link)
  );

  sync_2ff u_cdc_pix_rst_ahb (
    .clk (ahb_hclk),
    .d   (pix_rst_sync_n),
    .q   (pix_ready_ahb)
  );

  sync_2ff u_cdc_ahb_rst_link (
    .clk (link_clk),
    .d   (ahb_rst_sync_n),
    .q   (ahb_ready_link)
  );

  sync_2ff u_cdc_ahb_rst_pix (
    .clk (pix_clk),
    .d   (ahb_rst_sync_n),
    .q   (ahb_ready_pix)
  );

  assign link_reset_pix = ~link_ready_pix;
  assign pix_reset_link = ~pix_ready_link;

  // Hold both ends of each handshake while either domain is in reset
  assign link_ahb_rst_n = link_rst_sync_n & ahb_ready_link;
  assign ahb_link_rst_n = ahb_rst_sync_n & link_ready_ahb;
  assign pix_ahb_rst_n  = pix_rst_sync_n & ahb_ready_pix;
  assign ahb_pix_rst_n  = ahb_rst_sync_n & pix_ready_ahb;

  // Receive lanes
  dprx_lane u_lane0 (
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_sync_n),
    .lane_id       (2'd0),
    .phy_rx_data   (phy_rx_data[19:0]),
    .phy_rx_valid  (phy_rx_valid[0]),
    .relock        (lane_relock[0]),
    .block_lock    (phy_block_lock[0]),
    .flush         (lane_flush[0]),
    .beat_ready    (beat_ready[0]),
    .beat_data     (beat_data[31:0]),
    .beat_valid    (beat_valid[0]),
    .beat_start    (beat_start[0]),
    .beat_align    (beat_align[0]),
    .fifo_overflow (lane_overflow[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (lane_scan_out[1:0])
  );

  dprx_lane u_lane1 (
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_sync_n),
    .lane_id       (2'd1),
    .phy_rx_data   (phy_rx_data[39:20]),
    .phy_rx_valid  (phy_rx_valid[1]),
    .relock        (lane_relock[1]),
    .block_lock    (phy_block_lock[1]),
    .flush         (lane_flush[1]),
    .beat_ready    (beat_ready[1]),
    .beat_data     (beat_data[63:32]),
    .beat_valid    (beat_valid[1]),
    .beat_start    (beat_start[1]),
    .beat_align    (beat_align[1]),
    .fifo_overflow (lane_overflow[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (lane_scan_out[3:2])
  );

  dprx_lane u_lane2 (
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_sync_n),
    .lane_id       (2'd2),
    .phy_rx_data   (phy_rx_data[59:40]),
    .phy_rx_valid  (phy_rx_valid[2]),
    .relock        (lane_relock[2]),
    .block_lock    (phy_block_lock[2]),
    .flush         (lane_flush[2]),
    .beat_ready    (beat_ready[2]),
    .beat_data     (beat_data[95:64]),
    .beat_valid    (beat_valid[2]),
    .beat_start    (beat_start[2]),
    .beat_align    (beat_align[2]),
    .fifo_overflow (lane_overflow[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (lane_scan_out[5:4])
  );

  dprx_lane u_lane3 (
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_sync_n),
    .lane_id       (2'd3),
    .phy_rx_data   (phy_rx_data[79:60]),
    .phy_rx_valid  (phy_rx_valid[3]),
    .relock        (lane_relock[3]),
    .block_lock    (phy_block_lock[3]),
    .flush         (lane_flush[3]),
    .beat_ready    (beat_ready[3]),
    .beat_data     (beat_data[127:96]),
    .beat_valid    (beat_valid[3]),
    .beat_start    (beat_start[3]),
    .beat_align    (beat_align[3]),
    .fifo_overflow (lane_overflow[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (lane_scan_out[7:6])
  );

  assign lane_relock = {4{relock}};

  // Align and merge the lanes
  dprx_deskew u_deskew (
    .clk           (link_clk),
    .rst_n         (link_rst_sync_n),
    .standby       (phy_standby),
    .block_lock    (phy_block_lock),
    .fifo_overflow (lane_overflow),
    .beat_data     (beat_data),
    .beat_valid    (beat_valid),
    .beat_start    (beat_start),
    .beat_align    (beat_align),
    .beat_ready    (beat_ready),
    .flush         (lane_flush),
    .word_data     (word_data),
    .word_valid    (word_valid),
    .aligned       (aligned),
    .align_loss    (align_loss)
  );

  // Count alignment losses
  always_ff @(posedge link_clk) begin
    if (!link_rst_sync_n)
      align_losses <= '0;
    else if (align_loss && align_losses != '1)
      align_losses <= align_losses + 16'd1;
  end

  // Parse the transport stream
  dprx_transport u_transport (
    .clk              (link_clk),
    .rst_n            (link_rst_sync_n),
    .word_data        (word_data),
    .word_valid       (word_valid),
    .aligned          (aligned),
    .pix_reset_active (pix_reset_link),
    .fifo_data        (fifo_wr_data),
    .fifo_line_start  (fifo_wr_line_start),
    .fifo_frame_start (fifo_wr_frame_start),
    .fifo_valid       (fifo_wr_valid),
    .line_count       (line_count),
    .sdp_data         (sdp_data),
    .sdp_header       (sdp_header),
    .sdp_valid        (sdp_valid),
    .sdp_abort        (sdp_abort),
    .vblank_lines     (vblank_lines),
    .frame_count      (frame_count),
    .in_vblank        (in_vblank),
    .error_count      (link_errors)
  );

  dprx_sdp u_sdp (
    .clk               (link_clk),
    .rst_n             (link_rst_sync_n),
    .sdp_data          (sdp_data),
    .sdp_header        (sdp_header),
    .sdp_valid         (sdp_valid),
    .sdp_abort         (sdp_abort),
    .as_fields         (as_fields),
    .as_count          (as_count),
    .pr_fields         (pr_fields),
    .pr_count          (pr_count),
    .replay_request    (replay_request),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  dprx_link_ctrl u_link_ctrl (
    .clk              (link_clk),
    .rst_n            (link_rst_sync_n),
    .replay_request   (replay_request),
    .in_vblank        (in_vblank),
    .wake             (wake),
    .relock_request   (relock_request),
    .phy_standby      (phy_standby),
    .replay_requested (replay_requested),
    .relock           (relock)
  );

  // Cross pixel words to the pixel clock
  dprx_pixel_fifo u_pixel_fifo (
    .wr_clk         (link_clk),
    .wr_rst_n       (link_rst_sync_n),
    .wr_data        (fifo_wr_data),
    .wr_line_start  (fifo_wr_line_start),
    .wr_frame_start (fifo_wr_frame_start),
    .wr_valid       (fifo_wr_valid),
    .wr_overflow    (fifo_wr_overflow),
    .wr_line_count  (line_count),
    .rd_clk         (pix_clk),
    .rd_rst_n       (pix_rst_sync_n),
    .rd_data        (fifo_rd_data),
    .rd_line_start  (fifo_rd_line_start),
    .rd_frame_start (fifo_rd_frame_start),
    .rd_valid       (fifo_rd_valid),
    .rd_ready       (fifo_rd_ready),
    .rd_line_count  (line_count_sync)
  );

  // Bring link and BIST controls to the pixel clock
  sync_2ff u_cdc_replay_pix (
    .clk (pix_clk),
    .d   (replay_requested),
    .q   (replay_requested_pix)
  );

  sync_2ff #(
    .WIDTH (2)
  ) u_cdc_bist_pix (
    .clk (pix_clk),
    .d   ({bist_start, bist_enable}),
    .q   ({mbist_start_pix, mbist_active})
  );

  // Hold the pixel-side raster settings
  // The handshake output clears during an AHB reset, so the pixel side keeps
  // its own copy and runs on the last values it received.
  cdc_handshake #(
    .WIDTH (CONFIG_WIDTH)
  ) u_cdc_config (
    .src_clk   (ahb_hclk),
    .src_rst_n (ahb_pix_rst_n),
    .src_valid (1'b1),
    .src_ready (config_ready),
    .src_data  ({v_timeout, v_total_min, v_active}),
    .src_held  (),
    .dst_clk   (pix_clk),
    .dst_rst_n (pix_ahb_rst_n),
    .dst_valid (config_arrived),
    .dst_data  (config_word)
  );

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_sync_n) begin
      pix_v_active    <= 14'd2160;
      pix_v_total_min <= 14'd2218;
      pix_v_timeout   <= 14'd11120;
    end else if (config_arrived) begin
      {pix_v_timeout, pix_v_total_min, pix_v_active} <= config_word;
    end
  end

  // Pixel control and clock gates
  dprx_pix_ctrl u_pix_ctrl (
    .clk              (pix_clk),
    .rst_n            (pix_rst_sync_n),
    .test_mode        (test_mode),
    .replay_requested (replay_requested_pix),
    .mbist_active     (mbist_active),
    .in_stretch       (in_stretch),
    .frame_pending    (frame_pending),
    .timeout_frame    (timeout_frame),
    .tracker_busy     (tracker_busy),
    .tracker_request  (tracker_request),
    .replay_mode      (replay_mode),
    .pix_replay       (pix_replay),
    .line_buffer_clk  (line_buffer_clk),
    .raster_clk       (raster_clk),
    .tracker_clk      (tracker_clk),
    .mbist_clk        (mbist_clk)
  );

  // Line buffer
  dprx_line_buffer u_line_buffer (
    .clk               (line_buffer_clk),
    .rst_n             (pix_rst_sync_n),
    .test_mode         (test_mode),
    .mbist_active      (mbist_active),
    .replay_mode       (replay_mode),
    .link_reset_active (link_reset_pix),
    .rd_data           (fifo_rd_data),
    .rd_line_start     (fifo_rd_line_start),
    .rd_frame_start    (fifo_rd_frame_start),
    .rd_valid          (fifo_rd_valid),
    .rd_ready          (fifo_rd_ready),
    .rd_line_count     (line_count_sync),
    .v_active          (pix_v_active),
    .frame_start       (frame_start),
    .timeout_start     (timeout_start),
    .in_stretch        (in_stretch),
    .fetch_window      (fetch_window),
    .timeout_frame     (timeout_frame),
    .pix_de            (pix_de),
    .frame_base        (frame_base),
    .frame_pending     (frame_pending),
    .frame_discarded   (frame_discarded),
    .pix_data          (pix_data),
    .track_valid       (track_valid),
    .track_data        (track_data),
    .track_word        (track_word),
    .track_line        (track_line),
    .track_frame_start (track_frame_start),
    .bist_en           (bist_en),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (macro_fail[15:0]),
    .underrun_count    (underruns),
    .overflow_count    (overflows),
    .parity_count      (parity_errors)
  );

  // Raster
  dprx_raster u_raster (
    .clk               (raster_clk),
    .rst_n             (pix_rst_sync_n),
    .mbist_active      (mbist_active),
    .replay_mode       (replay_mode),
    .link_reset_active (link_reset_pix),
    .rd_line_count     (line_count_sync),
    .v_active          (pix_v_active),
    .v_total_min       (pix_v_total_min),
    .v_timeout         (pix_v_timeout),
    .frame_base        (frame_base),
    .frame_pending     (frame_pending),
    .frame_discarded   (frame_discarded),
    .frame_start       (frame_start),
    .timeout_start     (timeout_start),
    .in_stretch        (in_stretch),
    .timeout_frame     (timeout_frame),
    .fetch_window      (fetch_window),
    .pix_de            (pix_de),
    .pix_hsync         (pix_hsync),
    .pix_vsync         (pix_vsync),
    .timeout_count     (timeouts)
  );

  // Replay tracker
  dprx_replay_tracker u_tracker (
    .clk               (tracker_clk),
    .rst_n             (pix_rst_sync_n),
    .test_mode         (test_mode),
    .track_valid       (track_valid),
    .track_data        (track_data),
    .track_word        (track_word),
    .track_line        (track_line),
    .track_frame_start (track_frame_start),
    .v_active          (pix_v_active),
    .table_req         (tracker_request),
    .table_index       (replay_request_word[9:0]),
    .table_ack         (replay_answer_valid),
    .table_data        (replay_answer_data),
    .busy              (tracker_busy),
    .bist_en           (bist_en),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (macro_fail[17:16])
  );

  // Memory BIST
  dprx_mbist u_mbist (
    .clk          (mbist_clk),
    .rst_n        (pix_rst_sync_n),
    .enable       (mbist_active),
    .start        (mbist_start_pix),
    .bist_en      (bist_en),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail),
    .running      (bist_running_pix),
    .done         (bist_done_pix),
    .fail         (bist_fail_pix)
  );

  // Answer replay table reads
  // The answer returns the tag of the request that is held at the pixel end
  // of the request handshake. A request that meets BIST is dropped here,
  // because the bus side has already ended it with ERROR, and a stale
  // request left pending could later be answered under a newer tag.
  cdc_handshake #(
    .WIDTH (11)
  ) u_cdc_replay_request (
    .src_clk   (ahb_hclk),
    .src_rst_n (ahb_pix_rst_n),
    .src_valid (replay_request_valid),
    .src_ready (replay_request_ready),
    .src_data  ({replay_tag, replay_index}),
    .src_held  (),
    .dst_clk   (pix_clk),
    .dst_rst_n (pix_ahb_rst_n),
    .dst_valid (replay_request_arrived),
    .dst_data  (replay_request_word)
  );

  always_ff @(posedge pix_clk) begin
    if (!pix_ahb_rst_n || mbist_active)
      tracker_request <= 1'b0;
    else if (replay_request_arrived)
      tracker_request <= 1'b1;
    else if (replay_answer_valid)
      tracker_request <= 1'b0;
  end

  // Arm the checks after two cycles of reset. The flags are cleared at time
  // zero, because a random start must not arm them before the reset
  // synchronizer has settled. Synthesis drops them with the checks.
  logic pix_reset_seen;
  logic pix_checks_armed;

  initial begin
    pix_reset_seen   = 1'b0;
    pix_checks_armed = 1'b0;
  end

  always_ff @(posedge pix_clk) begin
    pix_reset_seen <= !pix_rst_sync_n;
    if (pix_reset_seen && !pix_rst_sync_n)
      pix_checks_armed <= 1'b1;
  end

  // Check that an answer never meets a handshake still busy with the last one
  always_ff @(posedge pix_clk) begin
    if (pix_checks_armed && pix_ahb_rst_n)
      assert (!replay_answer_valid || replay_answer_ready);
  end

  cdc_handshake #(
    .WIDTH (18)
  ) u_cdc_replay_answer (
    .src_clk   (pix_clk),
    .src_rst_n (pix_ahb_rst_n),
    .src_valid (replay_answer_valid),
    .src_ready (replay_answer_ready),
    .src_data  ({replay_request_word[10], replay_answer_data}),
    .src_held  (),
    .dst_clk   (ahb_hclk),
    .dst_rst_n (ahb_pix_rst_n),
    .dst_valid (replay_answer_arrived),
    .dst_data  (replay_answer_word)
  );

  // Copy link status and counts to the AHB clock
  sync_2ff #(
    .WIDTH (7)
  ) u_cdc_link_status (
    .clk (ahb_hclk),
    .d   ({replay_requested, phy_standby, aligned, phy_block_lock}),
    .q   (link_status_ahb)
  );

  // Flag counts changed since the last snapshot
  // The compare uses the snapshot still held by the handshake. The SDP and
  // frame counts wrap through zero, so their flags take any change, and the
  // frame count crosses only for this compare. A link reset clears these
  // counts and the held snapshot together, so it raises no flag.
  assign link_changes[0] = (as_count != link_held[103:96]);
  assign link_changes[1] = (pr_count != link_held[111:104]);
  assign link_changes[2] = (ecc_corrected != link_held[127:112]) & (ecc_corrected != '0);
  assign link_changes[3] = (ecc_uncorrectable != link_held[143:128]) & (ecc_uncorrectable != '0);
  assign link_changes[4] = (align_losses != link_held[181:166]) & (align_losses != '0);
  assign link_changes[5] = (frame_count != link_held[165:158]);

  cdc_handshake #(
    .WIDTH (LINK_STATUS_WIDTH)
  ) u_cdc_link_counts (
    .src_clk   (link_clk),
    .src_rst_n (link_ahb_rst_n),
    .src_valid (1'b1),
    .src_ready (link_snapshot_ready),
    .src_data  ({link_changes, link_errors, align_losses, frame_count, vblank_lines,
                 ecc_uncorrectable, ecc_corrected, pr_count, as_count, pr_fields, as_fields}),
    .src_held  (link_held),
    .dst_clk   (ahb_hclk),
    .dst_rst_n (ahb_link_rst_n),
    .dst_valid (link_update),
    .dst_data  (link_snapshot)
  );

  // Copy pixel status and counts to the AHB clock
  sync_2ff u_cdc_pix_replay (
    .clk (ahb_hclk),
    .d   (pix_replay),
    .q   (pix_replay_ahb)
  );

  // Flag counts changed since the last snapshot
  assign pix_changes[0] = (underruns != pix_held[15:0]) & (underruns != '0);
  assign pix_changes[1] = (overflows != pix_held[31:16]) & (overflows != '0);
  assign pix_changes[2] = (timeouts != pix_held[47:32]) & (timeouts != '0);
  assign pix_changes[3] = (parity_errors != pix_held[63:48]) & (parity_errors != '0);

  cdc_handshake #(
    .WIDTH (PIX_STATUS_WIDTH)
  ) u_cdc_pix_counts (
    .src_clk   (pix_clk),
    .src_rst_n (pix_ahb_rst_n),
    .src_valid (1'b1),
    .src_ready (pix_snapshot_ready),
    .src_data  ({pix_changes, bist_fail_pix, bist_running_pix, bist_done_pix, parity_errors,
                 timeouts, overflows, underruns}),
    .src_held  (pix_held),
    .dst_clk   (ahb_hclk),
    .dst_rst_n (ahb_pix_rst_n),
    .dst_valid (pix_update),
    .dst_data  (pix_snapshot)
  );

  // Send wake and relock events to the link clock
  cdc_handshake #(
    .WIDTH (2)
  ) u_cdc_link_event (
    .src_clk   (ahb_hclk),
    .src_rst_n (ahb_link_rst_n),
    .src_valid (link_event_valid),
    .src_ready (link_event_ready),
    .src_data  (link_event),
    .src_held  (),
    .dst_clk   (link_clk),
    .dst_rst_n (link_ahb_rst_n),
    .dst_valid (link_event_arrived),
    .dst_data  (link_event_word)
  );

  assign wake           = link_event_arrived & link_event_word[0];
  assign relock_request = link_event_arrived & link_event_word[1];

  // AHB-Lite slave
  dprx_ahb u_ahb (
    .clk           (ahb_hclk),
    .rst_n         (ahb_hresetn),
    .domain_rst_n  (ahb_rst_sync_n),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hrdata        (ahb_hrdata),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .request_addr  (request_addr),
    .request_write (request_write),
    .request_fast  (request_fast),
    .request_error (request_error),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .write_commit  (write_commit),
    .access_ready  (access_ready),
    .access_error  (access_error),
    .access_rdata  (access_rdata)
  );

  dprx_regs u_regs (
    .clk                  (ahb_hclk),
    .rst_n                (ahb_rst_sync_n),
    .request_addr         (request_addr),
    .request_write        (request_write),
    .request_fast         (request_fast),
    .request_error        (request_error),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .write_commit         (write_commit),
    .access_ready         (access_ready),
    .access_error         (access_error),
    .access_rdata         (access_rdata),
    .irq                  (irq),
    .mbist_en             (mbist_en),
    .mbist_start          (mbist_start),
    .mbist_done           (mbist_done),
    .mbist_fail           (mbist_fail),
    .bist_enable          (bist_enable),
    .bist_start           (bist_start),
    .link_reset           (~link_ready_ahb),
    .block_lock           (link_status_ahb[3:0]),
    .aligned              (link_status_ahb[4]),
    .phy_standby          (link_status_ahb[5]),
    .replay_requested     (link_status_ahb[6]),
    .pix_reset            (~pix_ready_ahb),
    .pix_replay           (pix_replay_ahb),
    .link_update          (link_update),
    .as_fields            (link_snapshot[63:0]),
    .pr_fields            (link_snapshot[95:64]),
    .as_count             (link_snapshot[103:96]),
    .pr_count             (link_snapshot[111:104]),
    .ecc_corrected        (link_snapshot[127:112]),
    .ecc_uncorrectable    (link_snapshot[143:128]),
    .vblank_lines         (link_snapshot[157:144]),
    .align_losses         (link_snapshot[181:166]),
    .link_errors          (link_snapshot[197:182]),
    .link_changes         (link_snapshot[203:198]),
    .pix_update           (pix_update),
    .underruns            (pix_snapshot[15:0]),
    .overflows            (pix_snapshot[31:16]),
    .timeouts             (pix_snapshot[47:32]),
    .parity_errors        (pix_snapshot[63:48]),
    .bist_done            (pix_snapshot[64]),
    .bist_running         (pix_snapshot[65]),
    .bist_fail            (pix_snapshot[83:66]),
    .pix_changes          (pix_snapshot[87:84]),
    .v_active             (v_active),
    .v_total_min          (v_total_min),
    .v_timeout            (v_timeout),
    .link_event_valid     (link_event_valid),
    .link_event_ready     (link_event_ready),
    .link_event           (link_event),
    .replay_request_valid (replay_request_valid),
    .replay_request_ready (replay_request_ready),
    .replay_index         (replay_index),
    .replay_tag           (replay_tag),
    .replay_answer_valid  (replay_answer_arrived),
    .replay_answer_tag    (replay_answer_word[17]),
    .replay_answer_data   (replay_answer_word[16:0])
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
