// Pixel-domain control, a deliberately faulty copy for the replay gate test: the tracker's gate enable is stuck open

module dprx_pix_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic replay_requested,
  input  logic mbist_active,
  input  logic in_stretch,
  input  logic frame_pending,
  input  logic timeout_frame,
  input  logic tracker_busy,
  input  logic tracker_request,

  output logic replay_mode,
  output logic pix_replay,

  output logic line_buffer_clk,
  output logic raster_clk,
  output logic tracker_clk,
  output logic mbist_clk
);

  // The sequencer clears its flags one cycle after mbist_en falls and the
  // wrappers take one more to drop their BIST select, so its clock runs on
  // for a few cycles.
  localparam int MBIST_TAIL = 4;

  // An AHB reset can drop a table request in the cycle the tracker issues
  // its read, and the read needs three more edges to leave the tracker. Keep
  // the tracker's gate open for two cycles after the request falls.
  localparam int TRACKER_TAIL = 2;

  logic                  line_buffer_open;
  logic                  raster_open;
  logic                  tracker_open;
  logic [TRACKER_TAIL-1:0] tracker_tail;
  logic                  mbist_open;
  logic [MBIST_TAIL-1:0] mbist_tail;
  logic                  replay_entry;

  // Enter Panel Replay once the frame and its last band are done
  assign replay_entry = replay_requested && in_stretch && !frame_pending && !tracker_busy;

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_active)
      replay_mode <= 1'b0;
    else if (replay_mode)
      replay_mode <= replay_requested;
    else
      replay_mode <= replay_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_active)
      pix_replay <= 1'b0;
    else
      pix_replay <= replay_mode || timeout_frame;
  end

  // Make the gate enables one cycle after the mode, so that the gated units
  // see replay_mode on their last edge before the gates close.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_buffer_open <= 1'b1;
      raster_open      <= 1'b1;
      tracker_open     <= 1'b1;
      tracker_tail     <= '0;
      mbist_open       <= 1'b1;
      mbist_tail       <= '0;
    end else begin
      line_buffer_open <= !replay_mode;
      raster_open      <= !replay_mode;
      tracker_tail     <= {tracker_tail[TRACKER_TAIL-2:0], tracker_request};
      tracker_open     <= !replay_mode || tracker_request || (tracker_tail != '0);
      mbist_tail       <= {mbist_tail[MBIST_TAIL-2:0], mbist_active};
      mbist_open       <= mbist_active || (mbist_tail != '0);
    end
  end

  // Gate the stages; each gate is open while the reset is asserted
  clock_gate u_cg_line_buffer (
    .clk         (clk),
    .enable      (line_buffer_open || !rst_n),
    .test_enable (test_mode),
    .gclk        (line_buffer_clk)
  );

  clock_gate u_cg_raster (
    .clk         (clk),
    .enable      (raster_open || !rst_n),
    .test_enable (test_mode),
    .gclk        (raster_clk)
  );

  clock_gate u_cg_tracker (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gclk        (tracker_clk)
  );

  clock_gate u_cg_mbist (
    .clk         (clk),
    .enable      (mbist_open || !rst_n),
    .test_enable (test_mode),
    .gclk        (mbist_clk)
  );

endmodule
