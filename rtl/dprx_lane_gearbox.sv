// Lane gearbox

module dprx_lane_gearbox (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] word_data,
  input  logic        word_valid,
  input  logic        slip,
  output logic        header_valid,
  output logic [3:0]  header,
  output logic        beat_valid,
  output logic [1:0]  beat_index,
  output logic [31:0] beat_data
);

  localparam int BLOCK_NIBBLES = 33;

  logic [1:0]  bit_offset;
  logic [2:0]  tail_bits;
  logic [22:0] stream;
  logic [19:0] aligned_word;
  logic [19:0] previous_word;
  logic [7:0]  older_nibbles;
  logic [47:0] window;
  logic [5:0]  position;
  logic [5:0]  position_sum;
  logic        slip_pending;
  logic        slip_wrap;
  logic [2:0]  header_nibble;
  logic        header_here;
  logic [2:0]  beat_end;
  logic        beat_here;

  // Select the nibble-aligned word
  assign stream       = {word_data, tail_bits};
  assign aligned_word = (bit_offset == 2'd0) ? stream[19:0] :
                        (bit_offset == 2'd1) ? stream[20:1] :
                        (bit_offset == 2'd2) ? stream[21:2] :
                                               stream[22:3];

  // Keep the last word and a half for beats that start in them
  always_ff @(posedge clk) begin
    if (word_valid) begin
      tail_bits     <= word_data[19:17];
      previous_word <= aligned_word;
      older_nibbles <= previous_word[19:12];
    end
  end

  assign window = {aligned_word, previous_word, older_nibbles};

  // Find the header and the beat end in this word
  // position is the block nibble of the word's first nibble. Nibble 0 of
  // a block is the header and beat k ends at nibble 8k+8, so a word holds
  // at most one of each.
  always_comb begin
    header_here   = 1'b0;
    header_nibble = '0;
    if (position == 6'd0) begin
      header_here = 1'b1;
    end else if (position > 6'(BLOCK_NIBBLES - 5)) begin
      header_here   = 1'b1;
      header_nibble = 3'(6'(BLOCK_NIBBLES) - position);
    end

    beat_here  = 1'b0;
    beat_index = '0;
    beat_end   = '0;
    for (int k = 0; k < 4; k++) begin
      if (position <= 6'(8 * k + 8) && position + 6'd4 >= 6'(8 * k + 8)) begin
        beat_here  = 1'b1;
        beat_index = 2'(k);
        beat_end   = 3'(6'(8 * k + 8) - position);
      end
    end
  end

  assign header_valid = word_valid && header_here;
  assign header       = (header_nibble == 3'd0) ? aligned_word[3:0] :
                        (header_nibble == 3'd1) ? aligned_word[7:4] :
                        (header_nibble == 3'd2) ? aligned_word[11:8] :
                        (header_nibble == 3'd3) ? aligned_word[15:12] :
                                                  aligned_word[19:16];
  assign beat_valid   = word_valid && beat_here;
  assign beat_data    = (beat_end == 3'd0) ? window[31:0] :
                        (beat_end == 3'd1) ? window[35:4] :
                        (beat_end == 3'd2) ? window[39:8] :
                        (beat_end == 3'd3) ? window[43:12] :
                                             window[47:16];

  // Slip one bit earlier per request
  // The slip is taken a cycle late to keep the lock decision off the
  // position adder. The next header is at least five words away.
  // Going from offset 0 to 3 moves the stream three bits later, so the
  // block boundary also moves one nibble earlier to net one bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slip_pending <= 1'b0;
    end else begin
      slip_pending <= slip;
    end
  end

  assign slip_wrap = slip_pending && (bit_offset == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_offset <= 2'd3;
    end else if (slip_pending) begin
      bit_offset <= bit_offset - 2'd1;
    end
  end

  // Advance the nibble position
  assign position_sum = position + (word_valid ? 6'd5 : 6'd0) + (slip_wrap ? 6'd1 : 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (position_sum >= 6'(BLOCK_NIBBLES)) begin
      position <= position_sum - 6'(BLOCK_NIBBLES);
    end else begin
      position <= position_sum;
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

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (position < 6'(BLOCK_NIBBLES));
      assert (!(slip && !header_valid));
      assert (!(slip_pending && header_valid));
    end
  end

endmodule
