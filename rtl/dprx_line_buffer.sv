// Line buffer

module dprx_line_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         mbist_active,
  input  logic         replay_mode,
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
  input  logic         fetch_window,
  input  logic         timeout_frame,
  input  logic         pix_de,
  output logic [13:0]  frame_base,
  output logic         frame_pending,
  output logic         frame_discarded,
  output logic [59:0]  pix_data,

  output logic         track_valid,
  output logic [119:0] track_data,
  output logic [9:0]   track_word,
  output logic [13:0]  track_line,
  output logic         track_frame_start,

  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_compare,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [15:0]  bist_fail,

  output logic [15:0]  underrun_count,
  output logic [15:0]  overflow_count,
  output logic [15:0]  parity_count
);

  localparam int BANKS = 16;

  logic               idle;

  logic               write_valid;
  logic [3:0]         write_macro;
  logic [7:0]         write_addr;
  logic [127:0]       write_word;
  logic [13:0]        write_line;
  logic [9:0]         write_index;
  logic               write_frame_first;
  logic               write_tag;
  logic               write_now;

  logic               written_valid;
  logic               written_tag;
  logic [13:0]        written_line;
  logic [10:0]        written_count;
  logic               displayed_tag;
  logic               writer_tag;
  logic [13:0]        writer_line;

  logic               read_first;
  logic               read_second;
  logic [3:0]         read_macro;
  logic [7:0]         read_addr;
  logic               read_now;
  logic               write_conflict;

  logic [13:0]        read_line;
  logic               line_done;
  logic [3:0]         slot_owned;

  logic [15:0]        read_hit;
  logic [15:0]        write_hit;
  logic [15:0]        bank_ce;
  logic [15:0]        bank_we;
  logic [7:0]         bank_addr [BANKS];
  logic [127:0]       bank_wdata;
  logic [15:0]        read_issue;
  logic [15:0][127:0] bank_rdata;

  assign idle = mbist_active || replay_mode;

  dprx_line_writer u_writer (
    .clk               (clk),
    .rst_n             (rst_n),
    .idle              (idle),
    .link_reset_active (link_reset_active),
    .rd_data           (rd_data),
    .rd_line_start     (rd_line_start),
    .rd_frame_start    (rd_frame_start),
    .rd_valid          (rd_valid),
    .rd_ready          (rd_ready),
    .rd_line_count     (rd_line_count),
    .v_active          (v_active),
    .frame_start       (frame_start),
    .timeout_start     (timeout_start),
    .in_stretch        (in_stretch),
    .read_line         (read_line),
    .line_done         (line_done),
    .write_now         (write_now),
    .write_valid       (write_valid),
    .write_macro       (write_macro),
    .write_addr        (write_addr),
    .write_word        (write_word),
    .write_line        (write_line),
    .write_index       (write_index),
    .write_frame_first (write_frame_first),
    .write_tag         (write_tag),
    .slot_owned        (slot_owned),
    .displayed_tag     (displayed_tag),
    .writer_tag        (writer_tag),
    .line_index        (writer_line),
    .frame_base        (frame_base),
    .frame_pending     (frame_pending),
    .frame_discarded   (frame_discarded),
    .overflow_count    (overflow_count)
  );

  dprx_line_reader u_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .idle           (idle),
    .frame_start    (frame_start),
    .fetch_window   (fetch_window),
    .timeout_frame  (timeout_frame),
    .pix_de         (pix_de),
    .slot_owned     (slot_owned),
    .displayed_tag  (displayed_tag),
    .written_valid  (written_valid),
    .written_tag    (written_tag),
    .written_line   (written_line),
    .written_count  (written_count),
    .writer_tag     (writer_tag),
    .writer_line    (writer_line),
    .read_first     (read_first),
    .read_second    (read_second),
    .read_macro     (read_macro),
    .read_addr      (read_addr),
    .read_now       (read_now),
    .read_issue     (read_issue),
    .bank_rdata     (bank_rdata),
    .read_line      (read_line),
    .line_done      (line_done),
    .pix_data       (pix_data),
    .underrun_count (underrun_count),
    .parity_count   (parity_count)
  );

  // Arbitrate each macro port. The reader takes the first cycle of its window
  // unless the staged write wants the same macro, and always takes the second.
  // The writer never wants one macro two cycles running, so a deferred read
  // and the write that caused it never meet again.
  assign write_conflict = write_valid && (write_macro == read_macro);
  assign read_now       = (read_first && !write_conflict) || read_second;
  assign write_now      = write_valid && !(read_now && (write_macro == read_macro));

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_hit[bank]  = read_now && (read_macro == 4'(bank));
      write_hit[bank] = write_now && (write_macro == 4'(bank));
    end
  end

  // Register the macro requests. The hold clears them too, so that no
  // request waits behind a closed clock gate.
  always_ff @(posedge clk) begin
    if (!rst_n || idle) begin
      bank_ce    <= '0;
      bank_we    <= '0;
      read_issue <= '0;
    end else begin
      bank_ce    <= read_hit | write_hit;
      bank_we    <= write_hit;
      read_issue <= read_hit;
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

  // No macro sees a read and a write in one cycle
  always @(posedge clk) begin
    if (checks_armed && rst_n)
      assert ((read_hit & write_hit) == '0);
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (read_hit[bank])
        bank_addr[bank] <= read_addr;
      else if (write_hit[bank])
        bank_addr[bank] <= write_addr;
    end

    if (write_now)
      bank_wdata <= write_word;
  end

  // Keep the position of the last word written, so that the reader can tell
  // a word it fetches before the writer got there
  always_ff @(posedge clk) begin
    if (!rst_n || idle) begin
      written_valid <= 1'b0;
      written_tag   <= 1'b0;
      written_line  <= '0;
      written_count <= '0;
    end else if (write_now) begin
      written_valid <= 1'b1;
      written_tag   <= write_tag;
      written_line  <= write_line;
      written_count <= {1'b0, write_index} + 11'd1;
    end
  end

  // Copy each written word to the replay tracker
  always_ff @(posedge clk) begin
    if (!rst_n)
      track_valid <= 1'b0;
    else
      track_valid <= write_now;
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      track_word        <= write_index;
      track_line        <= write_line;
      track_frame_start <= write_frame_first;
    end
  end

  assign track_data = bank_wdata[119:0];

  // Line slots: slot s holds banks 4s to 4s+3
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    sram_256x128 u_sram (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .ce           (bank_ce[bank]),
      .we           (bank_we[bank]),
      .addr         (bank_addr[bank]),
      .wdata        (bank_wdata),
      .rdata        (bank_rdata[bank]),
      .bist_en      (bist_en),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[bank])
    );
  end

endmodule
