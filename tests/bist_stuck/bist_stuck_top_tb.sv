// Memory BIST stuck-bit testbench at the top level

`timescale 1ns/1fs

module bist_stuck_top_tb #(
  parameter int FAULT_MACRO = -1,
  parameter int FAULT_BIT = 0,
  parameter int FAULT_VALUE = 0,
  parameter int EXPECTED_FAIL = 0
);

  localparam int WATCHDOG_CYCLES = 4000;

  logic        link_clk = 1'b0;
  logic        pix_clk = 1'b0;
  logic        ahb_hclk = 1'b0;
  logic        link_rst_n;
  logic        pix_rst_n;
  logic        ahb_hresetn;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        mbist_en;
  logic        mbist_start;
  logic        mbist_done;
  logic [17:0] mbist_fail;
  logic        fault_on;

  int errors = 0;

  always #0.5 link_clk = ~link_clk;
  always #0.47835 pix_clk = ~pix_clk;
  always #1.0 ahb_hclk = ~ahb_hclk;

  lyrebird_dprx dut (
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_n),
    .phy_rx_data    (80'd0),
    .phy_rx_valid   (4'd0),
    .phy_standby    (),
    .phy_block_lock (),
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .pix_data       (),
    .pix_de         (),
    .pix_hsync      (),
    .pix_vsync      (),
    .pix_replay     (),
    .ahb_hclk       (ahb_hclk),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq            (),
    .mbist_en       (mbist_en),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       ()
  );

  // Inject the stuck bit at one macro's read data
  for (genvar k = 0; k < 16; k++) begin : gen_bank_fault
    if (k == FAULT_MACRO) begin : gen_fault
      always @(fault_on) begin
        if (fault_on)
          force dut.u_line_buffer.gen_bank[k].u_sram.u_macro.rd_out[FAULT_BIT] = FAULT_VALUE[0];
        else
          release dut.u_line_buffer.gen_bank[k].u_sram.u_macro.rd_out[FAULT_BIT];
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : gen_table_fault
    if (16 + k == FAULT_MACRO) begin : gen_fault
      always @(fault_on) begin
        if (fault_on)
          force dut.u_tracker.gen_table[k].u_sram.u_macro.rd_out[FAULT_BIT] = FAULT_VALUE[0];
        else
          release dut.u_tracker.gen_table[k].u_sram.u_macro.rd_out[FAULT_BIT];
      end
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

  // Read one register over AHB-Lite
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge ahb_hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    do @(posedge ahb_hclk); while (!ahb_hreadyout);
    @(negedge ahb_hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    do @(posedge ahb_hclk); while (!ahb_hreadyout);
    data = ahb_hrdata;
    if (ahb_hresp)
      errors++;
  endtask

  task automatic run_march(input string label, input logic [17:0] expected);
    logic [31:0] status;
    logic [31:0] fail_register;
    int          cycles;

    @(negedge ahb_hclk);
    mbist_en = 1'b1;
    repeat (8) @(negedge ahb_hclk);
    mbist_start = 1'b1;
    @(negedge ahb_hclk);
    mbist_start = 1'b0;
    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < WATCHDOG_CYCLES) begin
      @(negedge ahb_hclk);
      cycles++;
    end
    $display("%s: mbist_done after %0d AHB cycles", label, cycles);
    check({label, ": mbist_done before the watchdog"}, mbist_done === 1'b1);
    for (int macro = 0; macro < 18; macro++) begin
      if (mbist_fail[macro] !== expected[macro]) begin
        errors++;
        $display("FAIL %s: macro %0d reports %b, expected %b", label, macro, mbist_fail[macro], expected[macro]);
      end
    end
    check($sformatf("%s: mbist_fail %05h", label, mbist_fail), mbist_fail === expected);

    // Compare the register view
    ahb_read(12'h03C, status);
    ahb_read(12'h040, fail_register);
    check($sformatf("%s: BIST_STATUS %03b", label, status[2:0]), status[2:0] === {|expected, 1'b0, 1'b1});
    check($sformatf("%s: BIST_FAIL %05h", label, fail_register[17:0]), fail_register[17:0] === expected);

    // End the test
    @(negedge ahb_hclk);
    mbist_en = 1'b0;
    repeat (12) @(negedge ahb_hclk);
    check({label, ": mbist_done clear after mbist_en falls"}, mbist_done === 1'b0);
  endtask

  initial begin
    link_rst_n  = 1'b0;
    pix_rst_n   = 1'b0;
    ahb_hresetn = 1'b0;
    ahb_hsel    = 1'b0;
    ahb_haddr   = '0;
    ahb_htrans  = 2'b00;
    ahb_hwrite  = 1'b0;
    ahb_hsize   = 3'b010;
    mbist_en    = 1'b0;
    mbist_start = 1'b0;
    fault_on    = 1'b0;
    if (FAULT_MACRO >= 0)
      $display("Injecting bit %0d stuck at %0d in macro %0d of the top level", FAULT_BIT, FAULT_VALUE, FAULT_MACRO);
    else
      $display("No fault injected at the top level");

    repeat (10) @(negedge ahb_hclk);
    link_rst_n  = 1'b1;
    pix_rst_n   = 1'b1;
    ahb_hresetn = 1'b1;
    repeat (40) @(negedge ahb_hclk);
    check("BIST port idle after reset", mbist_done === 1'b0 && mbist_fail === '0);

    fault_on = (FAULT_MACRO >= 0);
    run_march("faulty run", 18'(EXPECTED_FAIL));

    fault_on = 1'b0;
    run_march("clean rerun", '0);

    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
