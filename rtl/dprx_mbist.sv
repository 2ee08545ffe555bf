// March C- memory BIST sequencer

module dprx_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        start,

  output logic        bist_en,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_compare,
  output logic        bist_expect,
  output logic        bist_clear,
  input  logic [17:0] bist_fail,

  output logic        running,
  output logic        done,
  output logic [17:0] fail
);

  // The wrappers need four cycles to turn the last read into a sticky flag.
  // Waiting eight leaves room for four more register stages on the broadcast
  // or the fail lines, and a longer wait never changes a sticky flag.
  localparam int DRAIN_CYCLES = 8;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN,
    FINISHED
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [7:0] address;
  logic       phase;
  logic [2:0] drain_count;

  logic       op_write;
  logic       op_expect;
  logic       last_op;
  logic       descending;
  logic       last_address;
  logic       next_descending;

  // Decode the operation at the current position
  assign op_write        = (element == 3'd0) || (element != 3'd5 && phase);
  assign op_expect       = (element == 3'd2) || (element == 3'd4);
  assign last_op         = (element == 3'd0) || (element == 3'd5) || phase;
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign last_address    = descending ? (address == 8'd0) : (address == 8'd255);
  assign next_descending = (element == 3'd2) || (element == 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      state        <= IDLE;
      element      <= '0;
      address      <= '0;
      phase        <= 1'b0;
      drain_count  <= '0;
      bist_en      <= 1'b0;
      bist_ce      <= 1'b0;
      bist_we      <= 1'b0;
      bist_addr    <= '0;
      bist_data    <= 1'b0;
      bist_compare <= 1'b0;
      bist_expect  <= 1'b0;
      bist_clear   <= 1'b0;
      running      <= 1'b0;
      done         <= 1'b0;
      fail         <= '0;
    end else begin
      bist_en      <= 1'b1;
      bist_ce      <= 1'b0;
      bist_we      <= 1'b0;
      bist_compare <= 1'b0;
      bist_clear   <= 1'b0;

      case (state)
        IDLE,
        FINISHED: begin
          if (start) begin
            state      <= CLEAR;
            bist_clear <= 1'b1;
            running    <= 1'b1;
            done       <= 1'b0;
            fail       <= '0;
          end
        end

        CLEAR: begin
          state   <= MARCH;
          element <= '0;
          address <= '0;
          phase   <= 1'b0;
        end

        MARCH: begin
          // Issue the operation
          bist_ce      <= 1'b1;
          bist_we      <= op_write;
          bist_addr    <= address;
          bist_data    <= element[0];
          bist_compare <= !op_write;
          bist_expect  <= op_expect;

          // Step to the next operation
          if (!last_op) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              state       <= DRAIN;
              drain_count <= '0;
            end else begin
              element <= element + 3'd1;
              address <= next_descending ? 8'd255 : 8'd0;
            end
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'(DRAIN_CYCLES - 1)) begin
            state   <= FINISHED;
            running <= 1'b0;
            done    <= 1'b1;
            fail    <= bist_fail;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
