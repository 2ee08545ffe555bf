// Panel Replay region tracker

module dprx_replay_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         track_valid,
  input  logic [119:0] track_data,
  input  logic [9:0]   track_word,
  input  logic [13:0]  track_line,
  input  logic         track_frame_start,
  input  logic [13:0]  v_active,

  input  logic         table_req,
  input  logic [9:0]   table_index,
  output logic         table_ack,
  output logic [16:0]  table_data,
  output logic         busy,

  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_compare,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  localparam int COLUMNS = 30;
  localparam int BANDS = 34;
  localparam int BITS = 120;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  // CRC-16/CCITT, polynomial 0x1021, one message bit
  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic message_bit);
    logic feedback;
    feedback = crc[15] ^ message_bit;
    return {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
  endfunction

  // Build the state masks of a 120-bit step. Bit i of the new CRC is the
  // parity of the old CRC under mask i.
  function automatic logic [16*16-1:0] state_masks();
    logic [16*16-1:0] masks;
    logic [15:0]      crc;
    masks = '0;
    for (int column = 0; column < 16; column++) begin
      crc = 16'(1) << column;
      for (int step = 0; step < BITS; step++)
        crc = crc_step(crc, 1'b0);
      for (int row = 0; row < 16; row++)
        masks[16 * row + column] = crc[row];
    end
    return masks;
  endfunction

  // Build the data masks, with pixel 0 first and each pixel MSB first
  function automatic logic [16*BITS-1:0] data_masks();
    logic [16*BITS-1:0] masks;
    logic [15:0]        crc;
    int                 position;
    masks = '0;
    for (int column = 0; column < BITS; column++) begin
      position = 30 * (column / 30) + 29 - (column % 30);
      crc = crc_step(16'h0000, 1'b1);
      for (int step = position + 1; step < BITS; step++)
        crc = crc_step(crc, 1'b0);
      for (int row = 0; row < 16; row++)
        masks[BITS * row + column] = crc[row];
    end
    return masks;
  endfunction

  localparam logic [16*16-1:0]   STATE_MASKS = state_masks();
  localparam logic [16*BITS-1:0] DATA_MASKS = data_masks();

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_COMPARE
  } engine_state_t;

  logic         reset;

  logic [7:0]   band;
  logic [4:0]   column;
  logic         tracked;
  logic         new_band;
  logic         last_line;
  logic [15:0]  data_term;

  logic [13:0]  last_line_index;
  logic [5:0]   current_band;
  logic [COLUMNS-1:0] started;
  logic [15:0]  running_crc [COLUMNS];

  logic         valid_a;
  logic [4:0]   column_a;
  logic [3:0]   pair_a;
  logic [5:0]   band_a;
  logic         retire_even_a;
  logic         retire_odd_a;
  logic         continuing_a;
  logic [COLUMNS-1:0] column_select_a;
  logic [15:0]  data_term_a;
  logic [15:0]  region_crc;
  logic [15:0]  seed;

  logic         valid_b;
  logic [4:0]   column_b;
  logic [3:0]   pair_b;
  logic [5:0]   band_b;
  logic         retire_even_b;
  logic         retire_odd_b;
  logic [15:0]  data_term_b;
  logic [15:0]  seed_b;
  logic [15:0]  crc_next;
  logic         launch;
  logic [8:0]   launch_word;

  logic         init_active;
  logic [7:0]   init_address;

  engine_state_t engine_state;
  logic         engine_select;
  logic [7:0]   engine_address;
  logic [15:0]  retire_even;
  logic [15:0]  retire_odd;
  logic [15:0]  stored_even;
  logic [15:0]  stored_odd;
  logic         flag_even;
  logic         flag_odd;
  logic         engine_write;

  logic         answered;
  logic         ahb_issued;
  logic         ahb_returning;
  logic         ahb_select;
  logic         ahb_half;
  logic         ahb_issue;
  logic [16:0]  ahb_entry;

  logic [1:0]   mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [63:0]  mem_wdata;
  logic [63:0]  mem_rdata [2];

  // Hold the tracker as in reset during a BIST run
  assign reset = !rst_n || bist_en;

  // Classify the incoming word
  assign band      = track_line[13:6];
  assign column    = track_word[9:5];
  assign tracked   = track_valid && band < 8'(BANDS) && column < 5'(COLUMNS);
  assign new_band  = track_frame_start || band[5:0] != current_band;
  assign last_line = track_line[5:0] == 6'd63 || track_line == last_line_index;

  // Compute the data term two stages ahead of the state term
  for (genvar row = 0; row < 16; row++) begin : gen_data_term
    assign data_term[row] = ^(track_data & DATA_MASKS[BITS * row +: BITS]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_line_index <= '0;
      current_band    <= '0;
      started         <= '0;
      valid_a         <= 1'b0;
      column_a        <= '0;
      pair_a          <= '0;
      band_a          <= '0;
      retire_even_a   <= 1'b0;
      retire_odd_a    <= 1'b0;
      continuing_a    <= 1'b0;
      column_select_a <= '0;
      data_term_a     <= '0;
    end else begin
      last_line_index <= v_active - 14'd1;
      valid_a         <= tracked;
      column_a        <= column;
      pair_a          <= track_word[9:6];
      band_a          <= band[5:0];
      retire_even_a   <= last_line && track_word[5:0] == 6'd31;
      retire_odd_a    <= last_line && track_word[5:0] == 6'd63;
      continuing_a    <= started[column] && !new_band;
      column_select_a <= COLUMNS'(1) << column;
      data_term_a     <= data_term;
      if (tracked) begin
        current_band <= band[5:0];
        started      <= (new_band ? '0 : started) | (COLUMNS'(1) << column);
      end
    end
  end

  // Read the running CRC through a one-hot select to keep the mux shallow
  always_comb begin
    region_crc = '0;
    for (int k = 0; k < COLUMNS; k++)
      region_crc |= running_crc[k] & {16{column_select_a[k]}};
  end

  // Pick the CRC the word continues: the initial value on the first word
  // of a region, the word in stage B when it is the same region, else the flops
  always_comb begin
    if (!continuing_a)
      seed = CRC_INIT;
    else if (valid_b && column_b == column_a)
      seed = crc_next;
    else
      seed = region_crc;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_b       <= 1'b0;
      column_b      <= '0;
      pair_b        <= '0;
      band_b        <= '0;
      retire_even_b <= 1'b0;
      retire_odd_b  <= 1'b0;
      data_term_b   <= '0;
      seed_b        <= '0;
    end else begin
      valid_b       <= valid_a;
      column_b      <= column_a;
      pair_b        <= pair_a;
      band_b        <= band_a;
      retire_even_b <= retire_even_a;
      retire_odd_b  <= retire_odd_a;
      data_term_b   <= data_term_a;
      seed_b        <= seed;
    end
  end

  // Advance the region CRC by one word
  for (genvar row = 0; row < 16; row++) begin : gen_state_term
    assign crc_next[row] = ^(seed_b & STATE_MASKS[16 * row +: 16]) ^ data_term_b[row];
  end

  always_ff @(posedge clk) begin
    if (valid_b)
      running_crc[column_b] <= crc_next;
  end

  // Clear the table after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      init_active  <= 1'b1;
      init_address <= '0;
    end else if (init_active) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'd255)
        init_active <= 1'b0;
    end
  end

  // Write back a region pair when the last line of its band passes it.
  // A pair that ends while the table is being cleared is not written back.
  assign launch        = valid_b && retire_odd_b && !init_active;
  assign launch_word   = 9'({band_b, pair_b} - {4'b0000, band_b});
  assign stored_even   = mem_rdata[engine_select][15:0];
  assign stored_odd    = mem_rdata[engine_select][47:32];
  assign flag_even     = retire_even != stored_even;
  assign flag_odd      = retire_odd != stored_odd;
  assign engine_write  = engine_state == ENGINE_COMPARE;

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_state   <= ENGINE_IDLE;
      engine_select  <= 1'b0;
      engine_address <= '0;
      retire_even    <= '0;
      retire_odd     <= '0;
    end else begin
      if (valid_b && retire_even_b)
        retire_even <= crc_next;
      case (engine_state)
        ENGINE_IDLE: begin
          if (launch) begin
            engine_state                    <= ENGINE_READ;
            retire_odd                      <= crc_next;
            {engine_select, engine_address} <= launch_word;
          end
        end
        ENGINE_READ: begin
          engine_state <= ENGINE_COMPARE;
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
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

  // Pairs end at least 64 words apart, so a launch never meets a busy engine
  always_ff @(posedge clk) begin
    if (checks_armed && !reset)
      assert (!launch || engine_state == ENGINE_IDLE);
  end

  // Serve a table read in a cycle the write-back leaves free. A read that
  // reaches the macro between a pair's read and write returns the old entry.
  assign ahb_issue = table_req && !answered && !ahb_issued && !ahb_returning && !init_active && !launch && !engine_write;
  assign ahb_entry = ahb_half ? mem_rdata[ahb_select][48:32] : mem_rdata[ahb_select][16:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      answered      <= 1'b0;
      ahb_issued    <= 1'b0;
      ahb_returning <= 1'b0;
      ahb_select    <= 1'b0;
      ahb_half      <= 1'b0;
      table_ack     <= 1'b0;
      table_data    <= '0;
    end else begin
      ahb_issued    <= ahb_issue;
      ahb_returning <= ahb_issued;
      table_ack     <= ahb_returning;
      if (ahb_issue) begin
        ahb_select <= table_index[9];
        ahb_half   <= table_index[0];
      end
      if (ahb_returning) begin
        table_data <= ahb_entry;
        answered   <= 1'b1;
      end else if (!table_req) begin
        answered   <= 1'b0;
      end
    end
  end

  // Register the macro inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      mem_ce    <= '0;
      mem_we    <= 1'b0;
      mem_addr  <= '0;
      mem_wdata <= '0;
    end else if (init_active) begin
      mem_ce   <= 2'b11;
      mem_we   <= 1'b1;
      mem_addr <= init_address;
    end else if (launch) begin
      mem_ce   <= launch_word[8] ? 2'b10 : 2'b01;
      mem_we   <= 1'b0;
      mem_addr <= launch_word[7:0];
    end else if (engine_write) begin
      mem_ce    <= engine_select ? 2'b10 : 2'b01;
      mem_we    <= 1'b1;
      mem_addr  <= engine_address;
      mem_wdata <= {15'b0, flag_odd, retire_odd, 15'b0, flag_even, retire_even};
    end else if (ahb_issue) begin
      mem_ce   <= table_index[9] ? 2'b10 : 2'b01;
      mem_we   <= 1'b0;
      mem_addr <= table_index[8:1];
    end else begin
      mem_ce <= '0;
      mem_we <= 1'b0;
    end
  end

  // Keep busy from the word that ends a pair until its write reaches the macro
  assign busy = init_active || (valid_a && retire_odd_a) || (valid_b && retire_odd_b) || engine_state != ENGINE_IDLE || mem_we;

  for (genvar k = 0; k < 2; k++) begin : gen_table
    sram_256x64 u_sram (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .ce           (mem_ce[k]),
      .we           (mem_we),
      .addr         (mem_addr),
      .wdata        (mem_wdata),
      .rdata        (mem_rdata[k]),
      .bist_en      (bist_en),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[k])
    );
  end

endmodule
