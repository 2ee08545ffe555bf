// Receive lane

module dprx_lane #(
  // Four blocks, the smallest legal depth, brings the first synthesis of
  // all levels nearest 50,000 cells. It absorbs two blocks of lane skew.
  parameter int DESKEW_DEPTH = 4
) (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic [1:0]  lane_id,
  input  logic [19:0] phy_rx_data,
  input  logic        phy_rx_valid,
  input  logic        relock,
  output logic        block_lock,
  input  logic        flush,
  input  logic        beat_ready,
  output logic [31:0] beat_data,
  output logic        beat_valid,
  output logic        beat_start,
  output logic        beat_align,
  output logic        fifo_overflow,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam logic [3:0] HEADER_DATA    = 4'b0011;
  localparam logic [3:0] HEADER_CONTROL = 4'b1100;
  localparam logic [7:0] TYPE_ALIGN     = 8'hE1;

  logic [19:0] rx_data;
  logic        rx_valid;
  logic        slip;
  logic        header_valid;
  logic [3:0]  header;
  logic        block_beat_valid;
  logic [1:0]  block_beat_index;
  logic [31:0] block_beat;
  logic [31:0] plain_beat;
  logic [31:0] write_beat;
  logic        header_control;
  logic        header_invalid;
  logic        window_error;
  logic        beat_first;
  logic        beat_last;
  logic        align_seen;
  logic        block_locked;
  logic        block_active;
  logic        block_data;
  logic        block_control;
  logic        block_room;
  logic        block_align;
  logic        block_wanted;
  logic        resync;
  logic        fifo_full;
  logic        fifo_write;
  logic        fifo_commit;
  logic        overflow;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_start;
  logic        head_align;
  logic        fifo_read;
  logic        output_free;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_start;
  logic        skid_align;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Register the PHY inputs
  always_ff @(posedge link_clk) begin
    rx_data <= phy_rx_data;
  end

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= phy_rx_valid;
    end
  end

  dprx_lane_gearbox u_gearbox (
    .clk          (link_clk),
    .rst_n        (link_rst_n),
    .word_data    (rx_data),
    .word_valid   (rx_valid),
    .slip         (slip),
    .header_valid (header_valid),
    .header       (header),
    .beat_valid   (block_beat_valid),
    .beat_index   (block_beat_index),
    .beat_data    (block_beat)
  );

  dprx_lane_lock u_lock (
    .clk          (link_clk),
    .rst_n        (link_rst_n),
    .relock       (relock),
    .header_valid (header_valid),
    .header       (header),
    .slip         (slip),
    .locked       (block_lock),
    .window_error (window_error)
  );

  // Track the block in progress
  assign header_control = (header == HEADER_CONTROL);
  assign header_invalid = (header != HEADER_DATA) && !header_control;
  assign beat_first     = block_beat_valid && (block_beat_index == 2'd0);
  assign beat_last      = block_beat_valid && (block_beat_index == 2'd3);

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      block_locked <= 1'b0;
    end else if (header_valid) begin
      block_locked <= block_lock;
    end
  end

  always_ff @(posedge link_clk) begin
    if (!link_rst_n || flush) begin
      block_active <= 1'b0;
    end else if (header_valid) begin
      block_active <= block_lock;
    end
  end

  // Take a block with an invalid header as a data block. If it was one, its
  // words may be wrong but the lane stays in step with the other three; if
  // it was a control block, the lanes lose their alignment at an ALIGN.
  always_ff @(posedge link_clk) begin
    if (header_valid) begin
      block_data    <= !header_control;
      block_control <= header_control;
    end
  end

  // Descramble data beats as they leave the gearbox
  // The state follows every data block that arrives while locked, stored or
  // not, so a dropped block never shifts the keystream of the next one.
  dprx_lane_descrambler u_descrambler (
    .clk       (link_clk),
    .rst_n     (link_rst_n),
    .lane_id   (lane_id),
    .reseed    (!block_lock || (header_valid && header_control)),
    .advance   (block_beat_valid && block_locked && block_data),
    .scrambled (block_beat),
    .plain     (plain_beat)
  );

  assign write_beat = block_data ? plain_beat : block_beat;

  // Decide the type and room at the first beat
  assign align_seen = beat_first && block_control && (block_beat[7:0] == TYPE_ALIGN);

  always_ff @(posedge link_clk) begin
    if (beat_first) begin
      block_room  <= !fifo_full;
      block_align <= align_seen;
    end
  end

  // Keep data and ALIGN blocks of a locked lane
  // After a flush or a lost block, data blocks are dropped until the next
  // ALIGN block. A lane left short of one block then stalls the deskew until
  // its ALIGN block shows the mismatch, so no misplaced beat is merged. A
  // second invalid header within one window of 64 blocks does the same,
  // because a burst of them more likely means lost bits than one bit error.
  assign block_wanted = block_active && block_lock && ((block_data && !resync) || block_align);
  assign fifo_write   = block_active && !flush && (beat_first ? !fifo_full : (block_beat_valid && block_room));
  assign fifo_commit  = beat_last && block_wanted && block_room && !flush;
  assign overflow     = beat_last && block_wanted && !block_room && !flush;

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      resync        <= 1'b0;
      fifo_overflow <= 1'b0;
    end else begin
      fifo_overflow <= overflow;
      if (flush || overflow || (header_valid && block_lock && header_invalid && window_error)) begin
        resync <= 1'b1;
      end else if (align_seen && block_active) begin
        resync <= 1'b0;
      end
    end
  end

  dprx_lane_fifo #(
    .DEPTH (DESKEW_DEPTH)
  ) u_fifo (
    .clk          (link_clk),
    .rst_n        (link_rst_n),
    .flush        (flush),
    .write        (fifo_write),
    .write_beat   (block_beat_index),
    .write_data   (write_beat),
    .commit       (fifo_commit),
    .commit_align (block_align),
    .full         (fifo_full),
    .read         (fifo_read),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_start   (head_start),
    .head_align   (head_align)
  );

  // Read the FIFO whenever the skid register is empty
  // The read depends on registers only, so beat_ready reaches nothing but
  // the final selects of the output and skid registers.
  assign fifo_read   = head_valid && !skid_valid && !flush;
  assign output_free = !beat_valid || beat_ready;

  always_ff @(posedge link_clk) begin
    if (fifo_read) begin
      skid_data  <= head_data;
      skid_start <= head_start;
      skid_align <= head_align;
    end
  end

  always_ff @(posedge link_clk) begin
    if (!link_rst_n || flush) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !output_free && (skid_valid || fifo_read);
    end
  end

  // Load the output register from the skid register first
  always_ff @(posedge link_clk) begin
    if (output_free) begin
      beat_data <= skid_valid ? skid_data : head_data;
    end
  end

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      beat_start <= 1'b0;
      beat_align <= 1'b0;
    end else if (output_free && (skid_valid || fifo_read)) begin
      beat_start <= skid_valid ? skid_start : head_start;
      beat_align <= skid_valid ? skid_align : head_align;
    end
  end

  always_ff @(posedge link_clk) begin
    if (!link_rst_n || flush) begin
      beat_valid <= 1'b0;
    end else if (output_free) begin
      beat_valid <= skid_valid || fifo_read;
    end
  end

endmodule
