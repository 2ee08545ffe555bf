// Raster regenerator

module dprx_raster (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_active,
  input  logic        replay_mode,
  input  logic        link_reset_active,

  input  logic [13:0] rd_line_count,
  input  logic [13:0] v_active,
  input  logic [13:0] v_total_min,
  input  logic [13:0] v_timeout,

  input  logic [13:0] frame_base,
  input  logic        frame_pending,
  input  logic        frame_discarded,
  output logic        frame_start,
  output logic        timeout_start,
  output logic        in_stretch,
  output logic        timeout_frame,
  output logic        fetch_window,

  output logic        pix_de,
  output logic        pix_hsync,
  output logic        pix_vsync,

  output logic [15:0] timeout_count
);

  localparam int H_SYNC   = 16;
  localparam int H_BACK   = 12;
  localparam int H_ACTIVE = 1920;
  localparam int H_FRONT  = 12;
  localparam int H_TOTAL  = H_SYNC + H_BACK + H_ACTIVE + H_FRONT;
  localparam int DE_FIRST = H_SYNC + H_BACK;
  localparam int DE_LAST  = DE_FIRST + H_ACTIVE - 1;

  // A fetch strobe leads the first pixel pair of its word by five cycles:
  // one to arbitrate, a two-cycle read window, the select register and the
  // output register.
  localparam int FETCH_LEAD  = 5;
  localparam int FETCH_FIRST = DE_FIRST - FETCH_LEAD;
  localparam int FETCH_LAST  = DE_LAST - 1 - FETCH_LEAD;
  localparam logic FETCH_PHASE = 1'(FETCH_FIRST % 2);

  logic        idle;

  logic [10:0] h_count;
  logic [13:0] v_count;
  logic        active_region;
  logic        vsync_region;

  logic [13:0] cfg_active;
  logic [13:0] cfg_total_min;
  logic [13:0] cfg_timeout;
  logic [13:0] sync_first;
  logic [13:0] back_first;
  logic [13:0] line_next;
  logic [13:0] wait_count;
  logic [13:0] wait_next;
  logic        next_front;
  logic        next_sync;
  logic        next_back;
  logic        next_stretch;
  logic        next_timeout;

  logic [13:0] fill;
  logic        fill_pending;
  logic        frame_ready;

  logic        line_end;
  logic        restart;
  logic        boundary_start;
  logic        timeout_hit;
  logic        new_frame;
  logic        cut;
  logic        early_start;
  logic        hsync_window;
  logic        de_window;
  logic        fetch_slot;
  logic        hsync_next;

  logic [13:0] count_seen;
  logic [2:0]  bound_age;
  logic        bound_armed;

  assign idle = !rst_n || mbist_active || replay_mode;

  // Blanking decision: fill level, then the compare. The pending flag is
  // registered with the fill level so that both come from the same cycle,
  // because the writer sets it together with a new base.
  always_ff @(posedge clk) begin
    if (idle) begin
      fill         <= '0;
      fill_pending <= 1'b0;
      frame_ready  <= 1'b0;
    end else begin
      fill         <= rd_line_count - frame_base;
      fill_pending <= frame_pending;
      frame_ready  <= fill_pending && (fill != '0) && !link_reset_active;
    end
  end

  // Latch the frame configuration
  always_ff @(posedge clk) begin
    if (idle || new_frame) begin
      cfg_active    <= v_active;
      cfg_total_min <= v_total_min;
      cfg_timeout   <= v_timeout;
    end
  end

  // Classify the next line ahead of the line end
  always_ff @(posedge clk) begin
    sync_first   <= cfg_active + 14'd3;
    back_first   <= cfg_active + 14'd8;
    line_next    <= v_count + 14'd1;
    next_front   <= (line_next == cfg_active);
    next_sync    <= (line_next == sync_first);
    next_back    <= (line_next == back_first);
    next_stretch <= (line_next == cfg_total_min);
    wait_next    <= wait_count + 14'd1;
    next_timeout <= (wait_next >= cfg_timeout);
  end

  // Count the timeout from the last frame start, or from a frame that the
  // writer discarded in a forced frame. A source whose period is a little
  // inside V_TIMEOUT then meets the raster in its stretch with the next frame.
  always_ff @(posedge clk) begin
    if (idle)
      wait_count <= v_total_min;
    else if (new_frame || frame_discarded)
      wait_count <= '0;
    else if (line_end)
      wait_count <= wait_count + 14'd1;
  end

  // Choose how the current line ends
  assign line_end       = (h_count == 11'(H_TOTAL - 1));
  assign restart        = in_stretch && frame_ready;
  assign boundary_start = line_end && next_stretch && !in_stretch && frame_ready;
  assign timeout_hit    = line_end && in_stretch && next_timeout && !frame_ready;
  assign new_frame      = restart || boundary_start || timeout_hit;

  // A decision in the first cycle of a stretch line turns that line into the
  // first active line, since its sync pulse has not reached the port yet.
  assign early_start = restart && (h_count == '0);
  assign cut         = restart && (h_count != '0);

  // Step the horizontal and vertical counters
  always_ff @(posedge clk) begin
    if (idle) begin
      h_count       <= '0;
      v_count       <= v_total_min;
      active_region <= 1'b0;
      vsync_region  <= 1'b0;
      in_stretch    <= 1'b1;
      timeout_frame <= 1'b0;
    end else if (new_frame) begin
      h_count       <= early_start ? 11'd1 : 11'd0;
      v_count       <= '0;
      active_region <= 1'b1;
      vsync_region  <= 1'b0;
      in_stretch    <= 1'b0;
      timeout_frame <= timeout_hit;
    end else if (line_end) begin
      h_count       <= '0;
      v_count       <= in_stretch ? v_count : line_next;
      active_region <= active_region && !next_front;
      vsync_region  <= (vsync_region || next_sync) && !next_back;
      in_stretch    <= in_stretch || next_stretch;
      timeout_frame <= timeout_frame && !next_stretch;
    end else begin
      h_count <= h_count + 11'd1;
    end
  end

  // Decode the horizontal position
  assign hsync_window = (h_count < 11'(H_SYNC));
  assign de_window    = (h_count >= 11'(DE_FIRST)) && (h_count <= 11'(DE_LAST));
  assign fetch_slot   = (h_count >= 11'(FETCH_FIRST)) && (h_count <= 11'(FETCH_LAST)) && (h_count[0] == FETCH_PHASE);

  // Hold sync low in the cycle the decision cuts a stretch line, so that the
  // first active line always starts with a rising edge.
  assign hsync_next = hsync_window && !cut;

  // Register the pixel port and the strobes
  always_ff @(posedge clk) begin
    if (idle) begin
      pix_hsync     <= 1'b0;
      pix_vsync     <= 1'b0;
      pix_de        <= 1'b0;
      fetch_window  <= 1'b0;
      frame_start   <= 1'b0;
      timeout_start <= 1'b0;
    end else begin
      pix_hsync     <= hsync_next;
      pix_vsync     <= vsync_region;
      pix_de        <= active_region && de_window;
      fetch_window  <= active_region && !timeout_frame && fetch_slot;
      frame_start   <= restart || boundary_start;
      timeout_start <= timeout_hit;
    end
  end

  // Count timeouts
  always_ff @(posedge clk) begin
    if (!rst_n)
      timeout_count <= '0;
    else if (timeout_start && (timeout_count != '1))
      timeout_count <= timeout_count + 16'd1;
  end

  // Blanking bound: the line count's first synchronizer stage captures one
  // cycle before rd_line_count changes, and the first active line's hsync
  // must rise within six cycles of that capture.
  always_ff @(posedge clk) begin
    count_seen <= rd_line_count;

    if (idle) begin
      bound_age   <= 3'd7;
      bound_armed <= 1'b0;
    end else begin
      if (rd_line_count != count_seen)
        bound_age <= 3'd2;
      else if (bound_age != 3'd7)
        bound_age <= bound_age + 3'd1;

      if (restart && !hsync_next)
        bound_armed <= 1'b1;
      else if (hsync_next)
        bound_armed <= 1'b0;
    end
  end

  // Arm the checks after two cycles of reset. The flags are cleared at time
  // zero, because a random start must not arm them before the reset
  // synchronizer has settled. Synthesis drops them with the checks.
  logic reset_seen;
  logic checks_armed;

  initial begin
    reset_seen   = 1'b0;
    checks_armed = 1'b0;
  end

  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
    if (reset_seen && !rst_n)
      checks_armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (checks_armed && !idle)
      assert (!(bound_armed && (bound_age >= 3'd6)));
  end

endmodule
