// Lane deskew and merge

module dprx_deskew (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         standby,
  input  logic [3:0]   block_lock,
  input  logic [3:0]   fifo_overflow,
  input  logic [127:0] beat_data,
  input  logic [3:0]   beat_valid,
  input  logic [3:0]   beat_start,
  input  logic [3:0]   beat_align,
  output logic [3:0]   beat_ready,
  output logic [3:0]   flush,
  output logic [127:0] word_data,
  output logic         word_valid,
  output logic         aligned,
  output logic         align_loss
);

  logic [3:0] align_head;
  logic       all_valid;
  logic       all_align;
  logic       any_align;
  logic       mismatch;
  logic       loss;
  logic       discard;
  logic       enter;
  logic       take_word;

  assign align_head = beat_valid & beat_start & beat_align;
  assign all_valid  = &beat_valid;
  assign all_align  = &beat_align;
  assign any_align  = |beat_align;

  // Detect loss of alignment
  assign mismatch = all_valid && any_align && !all_align;
  assign loss     = aligned && (mismatch || !(&block_lock) || (|fifo_overflow));

  // Flush every lane on a loss or an overflow, and hold unlocked lanes empty
  assign discard = loss || (|fifo_overflow);

  // Align when every lane shows the start of an ALIGN block
  // A flush issued last cycle empties the lanes at this edge, so no
  // alignment is taken on the heads seen now.
  assign enter = !aligned && (&block_lock) && (&align_head) && !(|flush);

  // Pop the lanes
  always_comb begin
    if (aligned) begin
      beat_ready = loss ? 4'b0000 : {4{all_valid}};
    end else if (enter) begin
      beat_ready = 4'b1111;
    end else begin
      beat_ready = beat_valid & ~align_head;
    end
  end

  assign take_word = aligned && !loss && all_valid && !any_align;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned    <= 1'b0;
      align_loss <= 1'b0;
      flush      <= 4'b1111;
      word_valid <= 1'b0;
    end else begin
      if (enter) begin
        aligned <= 1'b1;
      end else if (loss) begin
        aligned <= 1'b0;
      end
      align_loss <= loss && !standby;
      flush      <= {4{discard}} | ~block_lock;
      word_valid <= take_word;
    end
  end

  // Merge the four beats
  // The word register loads every cycle, because word_valid qualifies it
  // and a load enable would cost a mux on each of its 128 bits.
  always_ff @(posedge clk) begin
    word_data <= beat_data;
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

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && aligned && all_valid) begin
      assert ((&beat_start) || !(|beat_start));
    end
  end

endmodule
