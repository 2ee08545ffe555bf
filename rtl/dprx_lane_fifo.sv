// Lane deskew FIFO

module dprx_lane_fifo #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        write,
  input  logic [1:0]  write_beat,
  input  logic [31:0] write_data,
  input  logic        commit,
  input  logic        commit_align,
  output logic        full,
  input  logic        read,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic        head_start,
  output logic        head_align
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [31:0]           payload [DEPTH][4];
  logic [DEPTH-1:0]      align;
  logic [INDEX_BITS-1:0] write_index;
  logic                  write_phase;
  logic [INDEX_BITS-1:0] read_index;
  logic                  read_phase;
  logic [1:0]            read_beat;
  logic                  same_index;
  logic                  pop;

  function automatic logic [INDEX_BITS-1:0] next_index(logic [INDEX_BITS-1:0] index);
    if (index == INDEX_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // Fill the entry at write_index beat by beat, then commit it
  // Beats of a block that is not committed are overwritten by the next one.
  always_ff @(posedge clk) begin
    if (write) begin
      payload[write_index][write_beat] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      align[write_index] <= commit_align;
    end
  end

  // Present the head block one beat at a time
  assign same_index = (write_index == read_index);
  assign full       = same_index && (write_phase != read_phase);
  assign head_valid = !(same_index && (write_phase == read_phase));
  assign head_data  = payload[read_index][read_beat];
  assign head_start = (read_beat == 2'd0);
  assign head_align = align[read_index];
  assign pop        = read && (read_beat == 2'd3);

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_index <= '0;
      write_phase <= 1'b0;
      read_index  <= '0;
      read_phase  <= 1'b0;
      read_beat   <= '0;
    end else begin
      if (commit) begin
        write_index <= next_index(write_index);
        if (write_index == INDEX_BITS'(DEPTH - 1)) begin
          write_phase <= !write_phase;
        end
      end
      if (read) begin
        read_beat <= read_beat + 2'd1;
      end
      if (pop) begin
        read_index <= next_index(read_index);
        if (read_index == INDEX_BITS'(DEPTH - 1)) begin
          read_phase <= !read_phase;
        end
      end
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
      assert (!(write && full));
      assert (!(commit && full));
      assert (!(read && !head_valid));
      assert (int'(write_index) < DEPTH);
      assert (int'(read_index) < DEPTH);
    end
  end

endmodule
