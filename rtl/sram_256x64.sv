// Replay-table SRAM wrapper

module sram_256x64 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata,

  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_compare,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail
);

  localparam int WIDTH = 64;
  localparam int TAPS = 8;
  localparam int TAPPED = WIDTH + 10;
  localparam int GROUP = (TAPPED + TAPS - 1) / TAPS;

  logic             bist_select;
  logic             bist_ce_q;
  logic             bist_we_q;
  logic [7:0]       bist_addr_q;
  logic             bist_data_q;
  logic             bist_compare_q;
  logic             bist_expect_q;
  logic             bist_clear_q;

  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [WIDTH-1:0] macro_wdata;
  logic [WIDTH-1:0] macro_rdata;

  logic             check;
  logic             check_expect;
  logic             mismatch;

  logic [TAPS*GROUP-1:0] padded;
  logic [TAPS-1:0]       observe_next;
  logic [TAPS-1:0]       observe;

  // Register the BIST broadcast. These flops and the sticky flag must take
  // the domain reset, never a unit's BIST hold, or no failure could be kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_select    <= 1'b0;
      bist_ce_q      <= 1'b0;
      bist_we_q      <= 1'b0;
      bist_addr_q    <= '0;
      bist_data_q    <= 1'b0;
      bist_compare_q <= 1'b0;
      bist_expect_q  <= 1'b0;
      bist_clear_q   <= 1'b0;
    end else begin
      bist_select    <= bist_en;
      bist_ce_q      <= bist_ce;
      bist_we_q      <= bist_we;
      bist_addr_q    <= bist_addr;
      bist_data_q    <= bist_data;
      bist_compare_q <= bist_compare;
      bist_expect_q  <= bist_expect;
      bist_clear_q   <= bist_clear;
    end
  end

  // Select the macro inputs
  assign macro_ce    = bist_select ? bist_ce_q : ce;
  assign macro_we    = bist_select ? bist_we_q : we;
  assign macro_addr  = bist_select ? bist_addr_q : addr;
  assign macro_wdata = bist_select ? {WIDTH{bist_data_q}} : wdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // Compare the read data in the cycle it returns. The flag is written as an
  // expression so that unknown read data leaves it unknown in simulation.
  assign mismatch = check_expect ? !(&macro_rdata) : |macro_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check        <= 1'b0;
      check_expect <= 1'b0;
      bist_fail    <= 1'b0;
    end else begin
      check        <= bist_compare_q;
      check_expect <= bist_expect_q;
      bist_fail    <= !bist_clear_q && (bist_fail || (check && mismatch));
    end
  end

  // Fold the macro inputs into observation flops beside the functional path
  assign padded = {{(TAPS * GROUP - TAPPED){1'b0}}, macro_ce, macro_we, macro_addr, macro_wdata};

  for (genvar tap = 0; tap < TAPS; tap++) begin : gen_observe
    assign observe_next[tap] = ^padded[tap * GROUP +: GROUP];
  end

  always_ff @(posedge clk) begin
    observe <= observe_next;
  end

  // Bypass the macro in test mode
  assign rdata = test_mode ? {(WIDTH / TAPS){observe}} : macro_rdata;

endmodule
