// Memory BIST stuck-bit testbench

`timescale 1ns/1fs

module bist_stuck_tb #(
  parameter int FAULT_MACRO = -1,
  parameter int FAULT_BIT = 0,
  parameter int FAULT_VALUE = 0,
  parameter int EXPECTED_FAIL = 0
);

  localparam int MACROS = 18;
  localparam int OPERATIONS = 2560;
  localparam int WATCHDOG_CYCLES = 4000;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        enable;
  logic        start;
  logic        fault_on;

  logic        bist_en;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_compare;
  logic        bist_expect;
  logic        bist_clear;
  logic [17:0] bist_fail;
  logic        running;
  logic        done;
  logic [17:0] fail;

  logic         func_ce;
  logic         func_we;
  logic [7:0]   func_addr;
  logic [127:0] func_wdata;

  int errors = 0;

  always #0.47835 clk = ~clk;

  dprx_mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable),
    .start        (start),
    .bist_en      (bist_en),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail),
    .running      (running),
    .done         (done),
    .fail         (fail)
  );

  // Line-buffer and replay-table macros behind their wrappers
  for (genvar k = 0; k < 16; k++) begin : gen_bank
    logic [127:0] rdata;

    sram_256x128 u_sram (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (1'b0),
      .ce           (func_ce),
      .we           (func_we),
      .addr         (func_addr),
      .wdata        (func_wdata),
      .rdata        (rdata),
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

    if (k == FAULT_MACRO) begin : gen_fault
      always @(fault_on) begin
        if (fault_on)
          force u_sram.u_macro.rd_out[FAULT_BIT] = FAULT_VALUE[0];
        else
          release u_sram.u_macro.rd_out[FAULT_BIT];
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : gen_table
    logic [63:0] rdata;

    sram_256x64 u_sram (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (1'b0),
      .ce           (func_ce),
      .we           (func_we),
      .addr         (func_addr),
      .wdata        (func_wdata[63:0]),
      .rdata        (rdata),
      .bist_en      (bist_en),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[16 + k])
    );

    if (16 + k == FAULT_MACRO) begin : gen_fault
      always @(fault_on) begin
        if (fault_on)
          force u_sram.u_macro.rd_out[FAULT_BIT] = FAULT_VALUE[0];
        else
          release u_sram.u_macro.rd_out[FAULT_BIT];
      end
    end
  end

  // Drive functional traffic that the BIST select must ignore
  always @(posedge clk) begin
    func_ce    <= 1'($urandom);
    func_we    <= 1'($urandom);
    func_addr  <= 8'($urandom);
    func_wdata <= {$urandom, $urandom, $urandom, $urandom};
  end

  // Build the March C- reference: w0 up, (r0,w1) up, (r1,w0) up,
  // (r0,w1) down, (r1,w0) down, r0 up
  logic [11:0] reference [OPERATIONS];
  int          issued;

  initial begin
    int index;
    index = 0;
    for (int element = 0; element < 6; element++) begin
      for (int step = 0; step < 256; step++) begin
        int address;
        address = (element == 3 || element == 4) ? 255 - step : step;
        if (element >= 1) begin
          // read: {we, data, compare, expect, addr}
          reference[index] = {1'b0, 1'b0, 1'b1, 1'(element == 2 || element == 4), 8'(address)};
          index++;
        end
        if (element <= 4) begin
          reference[index] = {1'b1, 1'(element == 1 || element == 3), 1'b0, 1'b0, 8'(address)};
          index++;
        end
      end
    end
  end

  // Check every broadcast operation against the reference
  always @(posedge clk) begin
    if (bist_ce) begin
      if (issued >= OPERATIONS) begin
        errors++;
        $display("FAIL operation %0d beyond the March C- length", issued);
      end else if ({bist_we, bist_we && bist_data, bist_compare, bist_compare && bist_expect, bist_addr} != reference[issued]) begin
        errors++;
        if (errors < 10)
          $display("FAIL operation %0d: we %b data %b compare %b expect %b addr %0d, expected %h",
                   issued, bist_we, bist_data, bist_compare, bist_expect, bist_addr, reference[issued]);
      end
      issued++;
    end
  end

  task automatic check(input string name, input logic condition);
    if (condition) begin
      $display("PASS %s", name);
    end else begin
      errors++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic run_march(input string label, input logic [17:0] expected);
    int cycles;
    issued = 0;
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    cycles = 1;
    @(posedge clk);
    check({label, ": running after start"}, running && !done);
    while (!done && cycles < WATCHDOG_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    $display("%s: done after %0d cycles", label, cycles);
    check({label, ": done before the watchdog"}, done === 1'b1);
    check({label, ": 2560 operations issued"}, issued == OPERATIONS);
    check({label, ": sequence length"}, cycles >= OPERATIONS + 2 && cycles <= OPERATIONS + 20);
    check({label, ": running low with done"}, running === 1'b0);
    for (int macro = 0; macro < MACROS; macro++) begin
      if (fail[macro] !== expected[macro]) begin
        errors++;
        $display("FAIL %s: macro %0d reports %b, expected %b", label, macro, fail[macro], expected[macro]);
      end
    end
    check($sformatf("%s: fail vector %05h", label, fail), fail === expected);
  endtask

  initial begin
    rst_n    = 1'b0;
    enable   = 1'b0;
    start    = 1'b0;
    fault_on = 1'b0;
    if (FAULT_MACRO >= 0)
      $display("Injecting bit %0d stuck at %0d in macro %0d", FAULT_BIT, FAULT_VALUE, FAULT_MACRO);
    else
      $display("No fault injected");
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    check("idle after reset", !running && !done && fail == '0 && !bist_en);

    // Start is ignored without enable
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    repeat (3) @(posedge clk);
    check("start ignored without enable", !running && !bist_ce);

    // Run with the fault
    enable   <= 1'b1;
    fault_on <= (FAULT_MACRO >= 0);
    repeat (4) @(posedge clk);
    check("select asserted before start", bist_en && !bist_ce);
    run_march("faulty run", 18'(EXPECTED_FAIL));
    repeat (20) @(posedge clk);
    check("done and fail held", done && fail === 18'(EXPECTED_FAIL));

    // Restart without the fault, which must clear the sticky flags
    fault_on <= 1'b0;
    run_march("clean rerun", '0);

    // Drop enable
    enable <= 1'b0;
    repeat (3) @(posedge clk);
    check("done, fail and select clear after enable falls", !done && fail == '0 && !bist_en);

    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
