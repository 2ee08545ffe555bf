// SECDED decoder

module dprx_secded_decode #(
  parameter int DATA_WIDTH  = 96,
  parameter int CHECK_WIDTH = 7
) (
  input  logic                  clk,
  input  logic [DATA_WIDTH-1:0] in_data,
  input  logic [CHECK_WIDTH:0]  in_ecc,
  output logic [DATA_WIDTH-1:0] out_data,
  output logic                  out_corrected,
  output logic                  out_uncorrectable
);

  // List the code position of every data bit, skipping the check positions
  function automatic logic [DATA_WIDTH*CHECK_WIDTH-1:0] position_table();
    logic [DATA_WIDTH*CHECK_WIDTH-1:0] positions;
    int position;
    position = 3;
    for (int i = 0; i < DATA_WIDTH; i++) begin
      if ((position & (position - 1)) == 0) begin
        position = position + 1;
      end
      positions[CHECK_WIDTH*i +: CHECK_WIDTH] = CHECK_WIDTH'(position);
      position = position + 1;
    end
    return positions;
  endfunction

  localparam logic [DATA_WIDTH*CHECK_WIDTH-1:0] POSITION = position_table();

  logic [CHECK_WIDTH-1:0] syndrome;
  logic                   parity_error;
  logic [DATA_WIDTH-1:0]  data_stage;
  logic [CHECK_WIDTH-1:0] syndrome_stage;
  logic                   parity_stage;
  logic [DATA_WIDTH-1:0]  corrected;

  // Recompute the check bits against the received ones
  always_comb begin
    syndrome = in_ecc[CHECK_WIDTH-1:0];
    for (int i = 0; i < DATA_WIDTH; i++) begin
      for (int j = 0; j < CHECK_WIDTH; j++) begin
        if (POSITION[CHECK_WIDTH*i+j]) begin
          syndrome[j] = syndrome[j] ^ in_data[i];
        end
      end
    end
  end

  // Check the overall parity
  assign parity_error = ^{in_data, in_ecc};

  always_ff @(posedge clk) begin
    data_stage     <= in_data;
    syndrome_stage <= syndrome;
    parity_stage   <= parity_error;
  end

  // Flip the data bit that the syndrome points at
  always_comb begin
    corrected = data_stage;
    for (int i = 0; i < DATA_WIDTH; i++) begin
      if (parity_stage && syndrome_stage == POSITION[CHECK_WIDTH*i +: CHECK_WIDTH]) begin
        corrected[i] = !data_stage[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    out_data          <= corrected;
    out_corrected     <= parity_stage;
    out_uncorrectable <= !parity_stage && syndrome_stage != '0;
  end

endmodule
