// Line-buffer reader and pixel output

module dprx_line_reader (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               idle,

  input  logic               frame_start,
  input  logic               fetch_window,
  input  logic               timeout_frame,
  input  logic               pix_de,
  input  logic [3:0]         slot_owned,
  input  logic               displayed_tag,
  input  logic               written_valid,
  input  logic               written_tag,
  input  logic [13:0]        written_line,
  input  logic [10:0]        written_count,
  input  logic               writer_tag,
  input  logic [13:0]        writer_line,

  output logic               read_first,
  output logic               read_second,
  output logic [3:0]         read_macro,
  output logic [7:0]         read_addr,
  input  logic               read_now,
  input  logic [15:0]        read_issue,
  input  logic [15:0][127:0] bank_rdata,

  output logic [13:0]        read_line,
  output logic               line_done,

  output logic [59:0]        pix_data,
  output logic [15:0]        underrun_count,
  output logic [15:0]        parity_count
);

  localparam int        BANKS     = 16;
  localparam int        GROUPS    = 3;
  localparam logic [9:0] LAST_WORD = 10'd959;

  logic [9:0]        read_word;
  logic              deferred;
  logic              word_ahead;
  logic              issue_good;
  logic              select_good;
  logic              word_good;
  logic              line_stale;
  logic              underrun_event;
  logic              line_arrived;
  logic              line_missing;

  logic [15:0]       read_select;
  logic              returning;
  logic [127:0]      group_data [GROUPS];
  logic [127:0]      word_next;
  logic [127:0]      word_data;
  logic              word_fresh;
  logic [3:0]        take_pipe;
  logic              take;
  logic              second_half;
  logic [59:0]       upper_hold;
  logic [7:0]        parity_calc;
  logic              parity_ok;
  logic              shown_valid;
  logic              shown_good;
  logic              parity_error;

  // The first select level covers one pair of macro columns: banks 0 to 5,
  // 6 to 11 and 12 to 15. The floorplan places each group in one column pair.
  function automatic int group_of(input int bank);
    if (bank < 6)
      return 0;
    else if (bank < 12)
      return 1;
    else
      return 2;
  endfunction

  // Present the next word to the arbiter
  assign read_first  = fetch_window;
  assign read_second = deferred;
  assign read_macro  = {read_line[1:0], read_word[1:0]};
  assign read_addr   = read_word[9:2];

  // Step through the words and lines of the displayed frame
  always_ff @(posedge clk) begin
    if (!rst_n || idle) begin
      read_line  <= '0;
      read_word  <= '0;
      deferred   <= 1'b0;
      line_done  <= 1'b0;
    end else begin
      deferred  <= fetch_window && !read_now;
      line_done <= read_now && (read_word == LAST_WORD);

      if (frame_start) begin
        read_line <= '0;
        read_word <= '0;
      end else begin
        if (line_done)
          read_line <= read_line + 14'd1;
        if (read_now)
          read_word <= (read_word == LAST_WORD) ? 10'd0 : read_word + 10'd1;
      end
    end
  end

  // Flag a read that overtakes the writer: the word shows old content. Once
  // the writer has moved on to the next frame, every line of this one that
  // it kept is complete.
  assign word_ahead = !written_valid ||
                      ((written_tag == displayed_tag) &&
                       ((written_line < read_line) ||
                        ((written_line == read_line) && (written_count <= {1'b0, read_word}))));

  // An underrun line is one the writer kept or has not reached yet. A line it
  // dropped for a busy slot is counted as an overflow only.
  assign line_arrived = slot_owned[read_line[1:0]];
  assign line_missing = (writer_tag == displayed_tag) && (writer_line < read_line);

  always_ff @(posedge clk) begin
    if (!rst_n || idle) begin
      issue_good     <= 1'b0;
      line_stale     <= 1'b0;
      underrun_event <= 1'b0;
    end else begin
      if (read_now)
        issue_good <= line_arrived && !word_ahead;

      if (read_now && (read_word == 10'd0))
        line_stale <= word_ahead;
      else if (read_now && word_ahead)
        line_stale <= 1'b1;

      underrun_event <= line_done && line_stale && (line_arrived || line_missing);
    end
  end

  // Select the returning macro
  always_ff @(posedge clk) begin
    if (!rst_n || idle) begin
      read_select  <= '0;
      returning    <= 1'b0;
      select_good  <= 1'b0;
    end else begin
      read_select  <= read_issue;
      returning    <= |read_issue;
      select_good  <= issue_good;
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++)
      group_data[group] = '0;
    for (int bank = 0; bank < BANKS; bank++)
      group_data[group_of(bank)] = group_data[group_of(bank)] | (bank_rdata[bank] & {128{read_select[bank]}});
    word_next = group_data[0] | group_data[1] | group_data[2];
  end

  // Hold the returned word at the east strip until its pixels go out
  always_ff @(posedge clk) begin
    if (returning) begin
      word_data  <= word_next;
      word_good  <= select_good;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || idle) begin
      take_pipe   <= '0;
      second_half <= 1'b0;
      word_fresh  <= 1'b0;
    end else begin
      take_pipe   <= {take_pipe[2:0], fetch_window};
      second_half <= take;
      if (returning)
        word_fresh <= 1'b1;
      else if (take)
        word_fresh <= 1'b0;
    end
  end

  assign take = take_pipe[3];

  // Check parity on words that a read returned
  always_comb begin
    for (int group = 0; group < 8; group++)
      parity_calc[group] = ^word_data[15 * group +: 15];
  end

  assign parity_ok = (parity_calc == word_data[127:120]);

  // Send the pixel pairs, first the left pair of the word
  always_ff @(posedge clk) begin
    if (take)
      upper_hold <= word_data[119:60];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || idle) begin
      pix_data        <= '0;
      shown_valid     <= 1'b0;
      shown_good      <= 1'b0;
      parity_error    <= 1'b0;
    end else begin
      if (take)
        pix_data <= word_data[59:0];
      else if (second_half)
        pix_data <= upper_hold;
      else
        pix_data <= '0;

      if (take) begin
        shown_valid <= word_fresh;
        shown_good  <= word_good;
      end else if (!second_half) begin
        shown_valid <= 1'b0;
      end

      parity_error <= take && word_fresh && !parity_ok;
    end
  end

  // Count underrun lines and parity errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underrun_count <= '0;
      parity_count   <= '0;
    end else begin
      if (underrun_event && (underrun_count != '1))
        underrun_count <= underrun_count + 16'd1;
      if (parity_error && (parity_count != '1))
        parity_count <= parity_count + 16'd1;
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

  // Every pixel of a live frame that the writer had stored is shown from a
  // returned read. Parity is left to the error count, because a faulty macro
  // is a legal cause of a parity error.
  always @(posedge clk) begin
    if (checks_armed && rst_n && !idle)
      assert (!(pix_de && !timeout_frame && shown_good) || shown_valid);
  end

endmodule
