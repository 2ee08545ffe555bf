// Simulation model of the 256x128 SRAM macro

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // A write replaces the whole word and the read data of that cycle is the
  // old word. The output is unknown after any cycle without ce_in.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;

      // Corrupt whatever an access with unknown controls could have written
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        if (^addr_in === 1'bx) begin
          for (int index = 0; index < 256; index++)
            memory[index] <= 'x;
        end else begin
          memory[addr_in] <= 'x;
        end
      end
    end
  end

endmodule
