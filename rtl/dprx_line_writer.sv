// Line-buffer writer

module dprx_line_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         idle,
  input  logic         link_reset_active,

  input  logic [119:0] rd_data,
  input  logic         rd_line_start,
  input  logic         rd_frame_start,
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [13:0]  rd_line_count,
  input  logic [13:0]  v_active,

  input  logic         frame_start,
  input  logic         timeout_start,
  input  logic         in_stretch,
  input  logic [13:0]  read_line,
  input  logic         line_done,

  input  logic         write_now,
  output logic         write_valid,
  output logic [3:0]   write_macro,
  output logic [7:0]   write_addr,
  output logic [127:0] write_word,
  output logic [13:0]  write_line,
  output logic [9:0]   write_index,
  output logic         write_frame_first,
  output logic         write_tag,

  output logic [3:0]   slot_owned,
  output logic         displayed_tag,
  output logic         writer_tag,
  output logic [13:0]  line_index,
  output logic [13:0]  frame_base,
  output logic         frame_pending,
  output logic         frame_discarded,
  output logic [15:0]  overflow_count
);

  localparam int          LINE_WORDS = 960;
  localparam logic [10:0] LINE_FULL  = 11'(LINE_WORDS);

  typedef enum logic [1:0] {
    WAIT_FRAME,
    RUN,
    DISCARD
  } mode_t;

  mode_t        mode;
  logic         queue_open;
  logic [1:0]   queue_count;
  logic [1:0]   queue_count_next;
  logic [119:0] queue_data [2];
  logic [1:0]   queue_line;
  logic [1:0]   queue_frame;
  logic         push;
  logic         pop;
  logic         b_free;

  logic [3:0]   slot_full;
  logic [3:0]   slot_tag;
  logic [3:0]   freeing;

  logic [13:0]  next_line;
  logic         line_write;
  logic [10:0]  word_count;

  logic         head_frame;
  logic         head_line;
  logic         blocked;
  logic         accept_frame;
  logic         line_begin;
  logic [13:0]  begin_index;
  logic [1:0]   begin_slot;
  logic [13:0]  reader_position;
  logic [13:0]  distance;
  logic         behind;
  logic         too_far;
  logic         beyond;
  logic         slot_free;
  logic         start_write;
  logic         start_overflow;
  logic         short_line;
  logic         word_write;
  logic         load_b;
  logic         overflow_event;
  logic         overflow_seen;
  logic         discard_end;
  logic [1:0]   word_slot;
  logic [9:0]   word_position;

  // Accept words into a two-entry queue so that rd_ready comes from a flop.
  // The reset and the hold also mask it directly, so that no word is taken
  // in the first cycle of either.
  assign rd_ready         = queue_open && rst_n && !idle;
  assign push             = rd_valid && rd_ready;
  assign b_free           = !write_valid || write_now;
  assign head_frame       = queue_frame[0];
  assign head_line        = queue_line[0] || queue_frame[0];
  assign pop              = (queue_count != 2'd0) && b_free && !(head_frame && frame_start);
  assign queue_count_next = queue_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n || idle) begin
      queue_count <= '0;
      queue_line  <= '0;
      queue_frame <= '0;
      queue_open  <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      queue_open  <= (queue_count_next <= 2'd1);

      if (pop) begin
        queue_line[0]  <= (queue_count == 2'd2) ? queue_line[1] : rd_line_start;
        queue_frame[0] <= (queue_count == 2'd2) ? queue_frame[1] : rd_frame_start;
      end else if (queue_count == 2'd0) begin
        queue_line[0]  <= rd_line_start;
        queue_frame[0] <= rd_frame_start;
      end
      queue_line[1]  <= rd_line_start;
      queue_frame[1] <= rd_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_data[0] <= (queue_count == 2'd2) ? queue_data[1] : rd_data;
    end else if (queue_count == 2'd0) begin
      queue_data[0] <= rd_data;
    end
    queue_data[1] <= rd_data;
  end

  // Slots owned by the displayed frame, and the one its reader releases now
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_owned[slot] = slot_full[slot] && (slot_tag[slot] == displayed_tag);
      freeing[slot]    = line_done && (read_line[1:0] == 2'(slot)) && slot_owned[slot];
    end
  end

  // Classify the head word
  assign blocked      = link_reset_active || timeout_start || (mode == DISCARD);
  assign accept_frame = pop && head_frame && !blocked;
  assign line_begin   = accept_frame || (pop && head_line && !blocked && (mode == RUN));
  assign begin_index  = accept_frame ? 14'd0 : next_line;
  assign begin_slot   = begin_index[1:0];

  // Measure the line against the reader. A frame not yet shown is measured
  // against line 0, where its reader will start. A line the reader has passed
  // is dropped, and line n waits for the last read of line n-4 even when
  // that line was never written, because the reader still visits its slot.
  assign reader_position = frame_pending ? 14'd0 : read_line;
  assign distance        = next_line - reader_position;
  assign behind          = !accept_frame && !frame_pending &&
                           (distance[13] || (line_done && (distance == 14'd0)));
  assign too_far         = !accept_frame && !distance[13] && (distance >= 14'd4) &&
                           !(!frame_pending && line_done && (distance == 14'd4));
  assign beyond          = (begin_index >= v_active);

  // A new frame may take any slot the displayed frame does not own
  assign slot_free = accept_frame ? (!slot_owned[0] || freeing[0])
                                  : (!slot_full[begin_slot] || freeing[begin_slot]) && !too_far;

  assign start_write    = line_begin && !behind && !beyond && slot_free;
  assign start_overflow = line_begin && !behind && !beyond && !slot_free;
  assign short_line     = line_begin && (mode == RUN) && line_write && (word_count != LINE_FULL);
  assign word_write     = pop && !head_line && !blocked && (mode == RUN) && line_write && (word_count != LINE_FULL);
  assign load_b         = start_write || word_write;
  assign overflow_event = start_overflow || short_line;
  assign discard_end    = (mode == DISCARD) && in_stretch;

  // Report a frame dropped in a forced frame, which restarts the timeout
  assign frame_discarded = pop && head_frame && (timeout_start || (mode == DISCARD)) && !link_reset_active;

  // Follow frames and lines
  always_ff @(posedge clk) begin
    if (!rst_n || idle) begin
      mode          <= WAIT_FRAME;
      frame_pending <= 1'b0;
      writer_tag    <= 1'b0;
      displayed_tag <= 1'b0;
      frame_base    <= '0;
      line_index    <= '0;
      next_line     <= 14'd1;
      line_write    <= 1'b0;
      word_count    <= '0;
    end else begin
      if (frame_start) begin
        frame_pending <= 1'b0;
        displayed_tag <= writer_tag;
      end

      if (timeout_start) begin
        mode          <= DISCARD;
        frame_pending <= 1'b0;
        line_write    <= 1'b0;
      end else if (link_reset_active) begin
        mode          <= WAIT_FRAME;
        frame_pending <= 1'b0;
        line_write    <= 1'b0;
      end else if (discard_end) begin
        mode <= WAIT_FRAME;
      end else if (accept_frame) begin
        mode          <= RUN;
        frame_pending <= 1'b1;
        writer_tag    <= !displayed_tag;
        frame_base    <= rd_line_count;
        line_index    <= '0;
        next_line     <= 14'd1;
        line_write    <= start_write;
        word_count    <= 11'd1;
      end else if (line_begin) begin
        line_index <= next_line;
        next_line  <= next_line + 14'd1;
        line_write <= start_write;
        word_count <= 11'd1;
      end else if (pop && (mode == RUN) && (word_count != LINE_FULL)) begin
        word_count <= word_count + 11'd1;
      end
    end
  end

  // Allocate slots to lines and release them
  always_ff @(posedge clk) begin
    if (!rst_n || idle || discard_end) begin
      slot_full <= '0;
      slot_tag  <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (frame_start && (slot_tag[slot] != writer_tag))
          slot_full[slot] <= 1'b0;
        if (accept_frame && (slot_tag[slot] != displayed_tag))
          slot_full[slot] <= 1'b0;
        if (link_reset_active && frame_pending && (slot_tag[slot] == writer_tag))
          slot_full[slot] <= 1'b0;
        if (freeing[slot])
          slot_full[slot] <= 1'b0;
      end

      if (start_write) begin
        slot_full[begin_slot] <= 1'b1;
        slot_tag[begin_slot]  <= accept_frame ? !displayed_tag : writer_tag;
      end
    end
  end

  // Stage the word for the macro write
  assign word_slot     = line_begin ? begin_slot : line_index[1:0];
  assign word_position = line_begin ? 10'd0 : word_count[9:0];

  always_ff @(posedge clk) begin
    if (!rst_n || idle)
      write_valid <= 1'b0;
    else if (b_free)
      write_valid <= load_b;
  end

  always_ff @(posedge clk) begin
    if (b_free) begin
      write_word[119:0] <= queue_data[0];
      for (int group = 0; group < 8; group++)
        write_word[120 + group] <= ^queue_data[0][15 * group +: 15];
      write_macro       <= {word_slot, word_position[1:0]};
      write_addr        <= word_position[9:2];
      write_line        <= line_begin ? begin_index : line_index;
      write_index       <= word_position;
      write_frame_first <= accept_frame;
      write_tag         <= accept_frame ? !displayed_tag : writer_tag;
    end
  end

  // Count lines lost to a busy slot or cut short upstream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_seen  <= 1'b0;
      overflow_count <= '0;
    end else begin
      overflow_seen <= overflow_event;
      if (overflow_seen && (overflow_count != '1))
        overflow_count <= overflow_count + 16'd1;
    end
  end

endmodule
