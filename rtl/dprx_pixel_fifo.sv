// Pixel word crossing FIFO

module dprx_pixel_fifo (
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic [119:0] wr_data,
  input  logic         wr_line_start,
  input  logic         wr_frame_start,
  input  logic         wr_valid,
  output logic         wr_overflow,
  input  logic [13:0]  wr_line_count,
  input  logic         rd_clk,
  input  logic         rd_rst_n,
  output logic [119:0] rd_data,
  output logic         rd_line_start,
  output logic         rd_frame_start,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [13:0]  rd_line_count
);

  localparam int DEPTH       = 8;
  localparam int ENTRY_WIDTH = 122;

  // Flush both sides through a phase handshake rather than clearing the
  // pointers at reset. The writer steps write_phase round a two-bit Gray
  // cycle and the reader copies it into read_phase after doing the step.
  // An odd phase stops the reader, which clears its pointer. The writer
  // clears its own once the reader has copied the odd phase, and moves on
  // to the next even phase, in which the reader resumes after it has seen
  // the cleared write pointer. Both sides act on equality of the phases,
  // and the phases only move forward, so a stale value is never taken for
  // an answer. A reset only raises the side's request, which starts a
  // flush at once. The phases restart from the first stop phase only while
  // both sides are in reset, when neither side reads or writes; this is
  // how they leave power-up.

  logic [ENTRY_WIDTH-1:0] storage [DEPTH];

  logic [1:0] write_phase;
  logic [1:0] write_phase_next;
  logic       write_request;
  logic       write_stop;
  logic       write_turn;
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_binary_next;
  logic [1:0] read_phase_sync;
  logic       read_request_sync;
  logic [3:0] read_gray_sync;
  logic       full;
  logic       write_enable;

  logic [1:0] read_phase;
  logic       read_request;
  logic       read_turn;
  logic       read_stop;
  logic       stop_step;
  logic       resume_step;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_binary_next;
  logic [1:0] write_phase_sync;
  logic       write_request_sync;
  logic [3:0] write_gray_sync;
  logic       empty;
  logic       read_enable;

  logic [13:0] line_gray;
  logic [13:0] line_gray_sync;

  // Synchronize the read side's state into the write side
  sync_2ff #(
    .WIDTH (7)
  ) u_read_state_sync (
    .clk (wr_clk),
    .d   ({read_request, read_phase, read_gray}),
    .q   ({read_request_sync, read_phase_sync, read_gray_sync})
  );

  // Synchronize the write side's state into the read side
  sync_2ff #(
    .WIDTH (7)
  ) u_write_state_sync (
    .clk (rd_clk),
    .d   ({write_request, write_phase, write_gray}),
    .q   ({write_request_sync, write_phase_sync, write_gray_sync})
  );

  // Step the write phase: clear after the reader stopped, stop on request
  assign write_phase_next = {write_phase[0], ~write_phase[1]};
  assign write_stop       = write_phase[1] ^ write_phase[0];
  assign write_turn       = read_phase_sync == write_phase;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n && read_request_sync) begin
      write_phase <= 2'b01;
    end else if (write_turn && (write_stop || write_request || !wr_rst_n || read_request_sync)) begin
      write_phase <= write_phase_next;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_request <= 1'b1;
    end else if (write_turn && !write_stop) begin
      write_request <= 1'b0;
    end
  end

  // Write while the reader runs in step and a place is free
  assign full              = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write_enable      = wr_rst_n && write_turn && !write_stop && !write_request && !read_request_sync && wr_valid && !full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge wr_clk) begin
    if (write_turn && write_stop) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write_enable) begin
      storage[write_binary[2:0]] <= {wr_frame_start, wr_line_start, wr_data};
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_overflow <= 1'b0;
    end else begin
      wr_overflow <= wr_valid && !write_enable;
    end
  end

  // Follow the write phase: stop and clear, or resume on a clear pointer
  assign read_turn   = write_phase_sync != read_phase;
  assign read_stop   = read_phase[1] ^ read_phase[0];
  assign stop_step   = read_turn && (write_phase_sync[1] ^ write_phase_sync[0]);
  assign resume_step = read_turn && !(write_phase_sync[1] ^ write_phase_sync[0]) && (read_request || write_gray_sync == 4'd0);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n && write_request_sync) begin
      read_phase <= 2'b01;
    end else if (stop_step || resume_step) begin
      read_phase <= write_phase_sync;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_request <= 1'b1;
    end else if (stop_step) begin
      read_request <= 1'b0;
    end
  end

  // Read into the output register when it is free or being taken
  // A written word shows as rd_valid after the third rd_clk edge, or the
  // fourth if a first synchronizer stage resolves late.
  assign empty            = read_gray == write_gray_sync;
  assign read_enable      = rd_rst_n && !read_turn && !read_stop && !read_request && !empty && (!rd_valid || rd_ready);
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge rd_clk) begin
    if (stop_step) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (read_enable) begin
      rd_data <= storage[read_binary[2:0]][119:0];
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || stop_step) begin
      rd_valid       <= 1'b0;
      rd_line_start  <= 1'b0;
      rd_frame_start <= 1'b0;
    end else if (read_enable) begin
      rd_valid       <= 1'b1;
      rd_line_start  <= storage[read_binary[2:0]][120];
      rd_frame_start <= storage[read_binary[2:0]][121];
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  // Carry the line count as Gray code
  // This register has no reset and follows the transport's count, which
  // steps by one line. Its only other step is to zero on a link reset. The
  // pixel side may see one garbled value then, which is harmless because
  // after any reset the pixel side rebases on the next frame mark.
  always_ff @(posedge wr_clk) begin
    line_gray <= wr_line_count ^ (wr_line_count >> 1);
  end

  sync_2ff #(
    .WIDTH (14)
  ) u_line_count_sync (
    .clk (rd_clk),
    .d   (line_gray),
    .q   (line_gray_sync)
  );

  // Convert back to binary after the second stage
  always_comb begin
    for (int i = 0; i < 14; i++) begin
      rd_line_count[i] = ^(line_gray_sync >> i);
    end
  end

endmodule
