// Secondary-data packet decoder

module dprx_sdp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [103:0] sdp_data,
  input  logic         sdp_header,
  input  logic         sdp_valid,
  input  logic         sdp_abort,
  output logic [63:0]  as_fields,
  output logic [7:0]   as_count,
  output logic [31:0]  pr_fields,
  output logic [7:0]   pr_count,
  output logic         replay_request,
  output logic [15:0]  ecc_corrected,
  output logic [15:0]  ecc_uncorrectable
);

  localparam logic [7:0] TYPE_ADAPTIVE_SYNC = 8'h22;
  localparam logic [7:0] TYPE_PANEL_REPLAY  = 8'h07;

  logic [95:0] decode_data;
  logic [7:0]  decode_ecc;
  logic [95:0] word_data;
  logic        word_corrected;
  logic        word_uncorrectable;
  logic [1:0]  valid_pipe;
  logic [1:0]  header_pipe;
  logic [1:0]  abort_pipe;
  logic        word_valid;
  logic        word_header;
  logic        word_abort;
  logic        header_good;
  logic        packet_open;
  logic        packet_second;
  logic        packet_good;
  logic        packet_adaptive_sync;
  logic        packet_panel_replay;
  logic [63:0] first_data;

  // Select the header or data code word
  // The header code equals the data code restricted to its first 32 data
  // positions, so one decoder serves both. Check bit 6 covers positions 64
  // and up only, and is zero for a header.
  always_comb begin
    if (sdp_header) begin
      decode_data = {64'd0, sdp_data[31:0]};
      decode_ecc  = {sdp_data[38], 1'b0, sdp_data[37:32]};
    end else begin
      decode_data = sdp_data[95:0];
      decode_ecc  = sdp_data[103:96];
    end
  end

  dprx_secded_decode #(
    .DATA_WIDTH  (96),
    .CHECK_WIDTH (7)
  ) u_decode (
    .clk               (clk),
    .in_data           (decode_data),
    .in_ecc            (decode_ecc),
    .out_data          (word_data),
    .out_corrected     (word_corrected),
    .out_uncorrectable (word_uncorrectable)
  );

  // Delay the packet framing by the decoder's two stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      abort_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[0], sdp_valid};
      abort_pipe <= {abort_pipe[0], sdp_abort};
    end
  end

  always_ff @(posedge clk) begin
    header_pipe <= {header_pipe[0], sdp_header};
  end

  assign word_valid  = valid_pipe[1];
  assign word_header = header_pipe[1];
  assign word_abort  = abort_pipe[1];
  assign header_good = !word_uncorrectable && word_data[7:0] == 8'h00;

  // Assemble the header and two data words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open   <= 1'b0;
      packet_second <= 1'b0;
    end else if (word_valid && word_header) begin
      packet_open   <= 1'b1;
      packet_second <= 1'b0;
    end else if (word_abort) begin
      packet_open <= 1'b0;
    end else if (word_valid && packet_open) begin
      packet_open   <= !packet_second;
      packet_second <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_header) begin
      packet_good          <= header_good;
      packet_adaptive_sync <= word_data[15:8] == TYPE_ADAPTIVE_SYNC;
      packet_panel_replay  <= word_data[15:8] == TYPE_PANEL_REPLAY;
    end else if (word_valid && packet_open && !packet_second) begin
      packet_good <= packet_good && !word_uncorrectable;
      first_data  <= word_data[63:0];
    end
  end

  // Publish a packet whose three words decoded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      as_fields      <= '0;
      as_count       <= '0;
      pr_fields      <= '0;
      pr_count       <= '0;
      replay_request <= 1'b0;
    end else begin
      replay_request <= 1'b0;
      if (word_valid && !word_header && !word_abort && packet_open && packet_second) begin
        if (packet_good && !word_uncorrectable && packet_adaptive_sync) begin
          as_fields <= first_data;
          as_count  <= as_count + 8'd1;
        end
        if (packet_good && !word_uncorrectable && packet_panel_replay) begin
          pr_fields      <= first_data[31:0];
          pr_count       <= pr_count + 8'd1;
          replay_request <= first_data[0];
        end
      end
    end
  end

  // Count decoded words, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected     <= '0;
      ecc_uncorrectable <= '0;
    end else begin
      if (word_valid && word_corrected && ecc_corrected != '1) begin
        ecc_corrected <= ecc_corrected + 16'd1;
      end
      if (word_valid && word_uncorrectable && ecc_uncorrectable != '1) begin
        ecc_uncorrectable <= ecc_uncorrectable + 16'd1;
      end
    end
  end

endmodule
