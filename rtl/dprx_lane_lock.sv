// Lane block lock

module dprx_lane_lock (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       relock,
  input  logic       header_valid,
  input  logic [3:0] header,
  output logic       slip,
  output logic       locked,
  output logic       window_error
);

  logic       header_ok;
  logic [5:0] block_count;
  logic [3:0] error_count;

  assign header_ok    = (header == 4'b0011) || (header == 4'b1100);
  assign window_error = (error_count != 4'd0);

  // Slip on a bad header while hunting
  assign slip = header_valid && !locked && !header_ok;

  // Hunt for 64 good headers in a row, then watch for 16 bad ones in 64
  always_ff @(posedge clk) begin
    if (!rst_n || relock) begin
      locked      <= 1'b0;
      block_count <= '0;
      error_count <= '0;
    end else if (header_valid) begin
      if (!locked) begin
        if (!header_ok) begin
          block_count <= '0;
        end else if (block_count == 6'd63) begin
          locked      <= 1'b1;
          block_count <= '0;
          error_count <= '0;
        end else begin
          block_count <= block_count + 6'd1;
        end
      end else begin
        block_count <= block_count + 6'd1;
        if (!header_ok && error_count == 4'd15) begin
          locked      <= 1'b0;
          block_count <= '0;
        end else if (block_count == 6'd63) begin
          error_count <= '0;
        end else if (!header_ok) begin
          error_count <= error_count + 4'd1;
        end
      end
    end
  end

endmodule
