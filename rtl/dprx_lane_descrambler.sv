// Lane descrambler

module dprx_lane_descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_id,
  input  logic        reseed,
  input  logic        advance,
  input  logic [31:0] scrambled,
  output logic [31:0] plain
);

  // Express 32 LFSR steps as XOR masks over the present state
  // A stepwise loop leaves a chain of about 20 XOR gates from the state
  // back to the state, so each output is built as one balanced XOR tree.
  function automatic logic [55*23-1:0] step_masks();
    logic [23*23-1:0] taps;
    logic [22:0]      feedback;
    logic [55*23-1:0] masks;
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      taps[23*bit_index +: 23] = 23'd1 << bit_index;
    end
    for (int step = 0; step < 32; step++) begin
      masks[23*step +: 23] = taps[23*22 +: 23];
      feedback = taps[23*22 +: 23] ^ taps[23*20 +: 23] ^ taps[23*15 +: 23] ^ taps[23*7 +: 23] ^ taps[23*4 +: 23] ^ taps[23*1 +: 23];
      taps = {taps[23*22-1:0], feedback};
    end
    masks[23*32 +: 23*23] = taps;
    return masks;
  endfunction

  localparam logic [55*23-1:0] MASKS = step_masks();

  logic [22:0] seed;
  logic [22:0] state;
  logic [22:0] next_state;
  logic [31:0] keystream;

  // Select the lane seed
  always_comb begin
    case (lane_id)
      2'd0:    seed = 23'h1DBFBC;
      2'd1:    seed = 23'h0607BB;
      2'd2:    seed = 23'h1EC760;
      default: seed = 23'h18C0DB;
    endcase
  end

  // Run the LFSR over one 32-bit beat
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      keystream[i] = ^(state & MASKS[23*i +: 23]);
    end
    for (int i = 0; i < 23; i++) begin
      next_state[i] = ^(state & MASKS[23*(32+i) +: 23]);
    end
  end

  assign plain = scrambled ^ keystream;

  // Reseed wins over the last beat of the block before
  always_ff @(posedge clk) begin
    if (!rst_n || reseed) begin
      state <= seed;
    end else if (advance) begin
      state <= next_state;
    end
  end

endmodule
