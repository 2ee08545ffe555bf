// Transport stream parser

module dprx_transport (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] word_data,
  input  logic         word_valid,
  input  logic         aligned,
  input  logic         pix_reset_active,
  output logic [119:0] fifo_data,
  output logic         fifo_line_start,
  output logic         fifo_frame_start,
  output logic         fifo_valid,
  output logic [13:0]  line_count,
  output logic [103:0] sdp_data,
  output logic         sdp_header,
  output logic         sdp_valid,
  output logic         sdp_abort,
  output logic [13:0]  vblank_lines,
  output logic [7:0]   frame_count,
  output logic         in_vblank,
  output logic [15:0]  error_count
);

  localparam logic [7:0] TAG_FILL       = 8'h00;
  localparam logic [7:0] TAG_VIDEO      = 8'h01;
  localparam logic [7:0] TAG_BE         = 8'h02;
  localparam logic [7:0] TAG_BS         = 8'h03;
  localparam logic [7:0] TAG_SDP_HEADER = 8'h08;
  localparam logic [7:0] TAG_SDP_DATA   = 8'h09;
  localparam logic [9:0] LINE_WORDS     = 10'd960;

  logic [127:0] word;
  logic         word_present;
  logic         link_aligned;
  logic         push_blocked;
  logic [7:0]   tag;
  logic         is_fill;
  logic         is_video;
  logic         is_be;
  logic         is_bs;
  logic         is_sdp_header;
  logic         is_sdp_data;
  logic         is_unknown;
  logic         blanking_flag;
  logic         in_line;
  logic         line_seen;
  logic [9:0]   word_index;
  logic         excess_counted;
  logic         first_line;
  logic         frame_locked;
  logic [1:0]   sdp_words_due;
  logic [13:0]  blank_count;
  logic         line_full;
  logic         frame_start;
  logic         push;
  logic         excess_word;
  logic         line_error;
  logic         sdp_open;
  logic         sdp_interrupted;
  logic         sdp_stray;
  logic         symbol_error;
  logic [1:0]   error_events;
  logic [16:0]  error_sum;

  // Register the deskew output
  always_ff @(posedge clk) begin
    word <= word_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_present <= 1'b0;
      link_aligned <= 1'b0;
      push_blocked <= 1'b1;
    end else begin
      word_present <= word_valid && aligned;
      link_aligned <= aligned;
      push_blocked <= pix_reset_active || !aligned;
    end
  end

  // Decode the symbol
  assign tag           = word[127:120];
  assign is_fill       = word_present && tag == TAG_FILL;
  assign is_video      = word_present && tag == TAG_VIDEO;
  assign is_be         = word_present && tag == TAG_BE;
  assign is_bs         = word_present && tag == TAG_BS;
  assign is_sdp_header = word_present && tag == TAG_SDP_HEADER;
  assign is_sdp_data   = word_present && tag == TAG_SDP_DATA;
  assign is_unknown    = word_present && !is_fill && !is_video && !is_be && !is_bs && !is_sdp_header && !is_sdp_data;
  assign blanking_flag = word[0];

  // Classify the word against the line and packet state
  assign line_full       = word_index == LINE_WORDS;
  assign frame_start     = is_be && in_vblank;
  assign push            = is_video && in_line && !line_full && frame_locked && !push_blocked;
  assign excess_word     = is_video && (in_line ? line_full : line_seen) && !excess_counted;
  assign line_error      = (is_be && in_line) || (is_bs && in_line && !line_full) || excess_word;
  assign sdp_open        = sdp_words_due != 2'd0;
  assign sdp_interrupted = sdp_open && word_present && !is_sdp_data;
  assign sdp_stray       = is_sdp_data && !sdp_open;
  assign symbol_error    = is_unknown || sdp_interrupted || sdp_stray;

  // Track lines
  always_ff @(posedge clk) begin
    if (!rst_n || !link_aligned) begin
      in_line        <= 1'b0;
      line_seen      <= 1'b0;
      word_index     <= '0;
      excess_counted <= 1'b0;
      first_line     <= 1'b0;
    end else if (is_be) begin
      in_line        <= 1'b1;
      line_seen      <= 1'b1;
      word_index     <= '0;
      excess_counted <= 1'b0;
      first_line     <= in_vblank;
    end else if (is_bs) begin
      in_line        <= 1'b0;
      line_seen      <= 1'b1;
      excess_counted <= 1'b0;
    end else if (is_video) begin
      if (in_line && !line_full) begin
        word_index <= word_index + 10'd1;
      end
      if (excess_word) begin
        excess_counted <= 1'b1;
      end
    end
  end

  // Start pushing at a frame start, stop while blocked
  always_ff @(posedge clk) begin
    if (!rst_n || push_blocked) begin
      frame_locked <= 1'b0;
    end else if (frame_start) begin
      frame_locked <= 1'b1;
    end
  end

  // Push pixel words with their marks
  always_ff @(posedge clk) begin
    fifo_data <= word[119:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_valid       <= 1'b0;
      fifo_line_start  <= 1'b0;
      fifo_frame_start <= 1'b0;
      line_count       <= '0;
    end else begin
      fifo_valid       <= push;
      fifo_line_start  <= word_index == 10'd0;
      fifo_frame_start <= word_index == 10'd0 && first_line;
      if (push && word_index == LINE_WORDS - 10'd1) begin
        line_count <= line_count + 14'd1;
      end
    end
  end

  // Measure vertical blanking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_vblank    <= 1'b0;
      blank_count  <= '0;
      vblank_lines <= '0;
      frame_count  <= '0;
    end else if (!link_aligned) begin
      in_vblank   <= 1'b0;
      blank_count <= '0;
    end else begin
      if (is_bs) begin
        in_vblank <= blanking_flag;
      end else if (is_be) begin
        in_vblank <= 1'b0;
      end
      if (is_be) begin
        blank_count <= '0;
      end else if (is_bs && blanking_flag && !in_line && blank_count != '1) begin
        blank_count <= blank_count + 14'd1;
      end
      if (frame_start) begin
        vblank_lines <= blank_count;
        frame_count  <= frame_count + 8'd1;
      end
    end
  end

  // Forward SDP words, abort an interrupted packet
  always_ff @(posedge clk) begin
    sdp_data <= word[103:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sdp_words_due <= '0;
      sdp_valid     <= 1'b0;
      sdp_header    <= 1'b0;
      sdp_abort     <= 1'b0;
    end else begin
      sdp_valid  <= is_sdp_header || (is_sdp_data && sdp_open);
      sdp_header <= is_sdp_header;
      sdp_abort  <= sdp_interrupted || (sdp_open && !link_aligned);
      if (!link_aligned) begin
        sdp_words_due <= '0;
      end else if (is_sdp_header) begin
        sdp_words_due <= 2'd2;
      end else if (is_sdp_data && sdp_open) begin
        sdp_words_due <= sdp_words_due - 2'd1;
      end else if (word_present) begin
        sdp_words_due <= '0;
      end
    end
  end

  // Count line and symbol errors, saturating
  assign error_sum = {1'b0, error_count} + {15'd0, error_events};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_events <= '0;
      error_count  <= '0;
    end else begin
      error_events <= {1'b0, line_error} + {1'b0, symbol_error};
      error_count  <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
    end
  end

endmodule
