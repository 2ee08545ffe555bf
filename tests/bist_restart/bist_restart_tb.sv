// Memory BIST restart testbench

module bist_restart_tb;

  import dprx_model_pkg::*;
  import dprx_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1fs;

  localparam real PIX_PERIOD_NS  = 0.9567;
  localparam real AHB_PERIOD_NS  = 2.0;
  localparam real LINK_PERIOD_NS = 1.0;

  // A run is 2,569 pixel cycles from the start to done in the sequencer. The
  // synchronizers of the BIST port and the status handshake come on top.
  localparam int  RUN_CYCLES      = 2569;
  localparam real RUN_MIN_NS      = RUN_CYCLES * PIX_PERIOD_NS;
  localparam real RUN_MAX_NS      = RUN_MIN_NS + 200.0;
  localparam real RUNNING_READ_NS = 600.0;

  // mbist_done is a registered output, so it may still be high at the first
  // two falling edges of ahb_hclk after mbist_en falls.
  localparam int DONE_FALL_CYCLES = 2;

  localparam int START_WAIT_CYCLES  = 40;
  localparam int START_PULSE_CYCLES = 4;
  localparam int LOW_TIMES [5]      = '{1, 2, 3, 4, 12};
  localparam int START_DELAYS [2]   = '{1, START_WAIT_CYCLES};
  localparam realtime TIME_LIMIT    = 150us;

  // Stuck bits, two in line-buffer banks and one in each replay table
  localparam int SITES              = 4;
  localparam int SITE_MACRO [SITES] = '{3, 12, 16, 17};
  localparam int SITE_BIT [SITES]   = '{77, 0, 16, 63};
  localparam int SITE_VALUE [SITES] = '{0, 1, 0, 1};

  // Clocks
  logic link_clk = 1'b0;
  logic pix_clk  = 1'b0;
  logic ahb_hclk = 1'b0;

  initial begin
    #0.31;
    forever #(LINK_PERIOD_NS / 2.0) link_clk = ~link_clk;
  end

  initial begin
    #0.17;
    forever #(PIX_PERIOD_NS / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    #0.53;
    forever #(AHB_PERIOD_NS / 2.0) ahb_hclk = ~ahb_hclk;
  end

  // Ports
  logic        link_rst_n  = 1'b0;
  logic        pix_rst_n   = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic        mbist_en    = 1'b0;
  logic        mbist_start = 1'b0;
  logic [79:0] phy_rx_data;
  logic [3:0]  phy_rx_valid;
  logic        phy_standby;
  logic [3:0]  phy_block_lock;
  logic [59:0] pix_data;
  logic        pix_de;
  logic        pix_hsync;
  logic        pix_vsync;
  logic        pix_replay;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic        mbist_done;
  logic [17:0] mbist_fail;
  logic [15:0] scan_out;

  lyrebird_dprx dut (
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_n),
    .phy_rx_data    (phy_rx_data),
    .phy_rx_valid   (phy_rx_valid),
    .phy_standby    (phy_standby),
    .phy_block_lock (phy_block_lock),
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .pix_data       (pix_data),
    .pix_de         (pix_de),
    .pix_hsync      (pix_hsync),
    .pix_vsync      (pix_vsync),
    .pix_replay     (pix_replay),
    .ahb_hclk       (ahb_hclk),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .mbist_en       (mbist_en),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  dprx_tb_source u_source (
    .link_clk     (link_clk),
    .phy_standby  (phy_standby),
    .phy_rx_data  (phy_rx_data),
    .phy_rx_valid (phy_rx_valid)
  );

  dprx_tb_ahb_master u_ahb (
    .hclk      (ahb_hclk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // Stuck bits at the macros' read data
  logic [17:0] stuck = '0;

  for (genvar site = 0; site < SITES; site++) begin : gen_site
    for (genvar k = 0; k < 16; k++) begin : gen_bank
      if (SITE_MACRO[site] == k) begin : gen_fault
        always @(stuck[k]) begin
          if (stuck[k])
            force dut.u_line_buffer.gen_bank[k].u_sram.u_macro.rd_out[SITE_BIT[site]] = SITE_VALUE[site][0];
          else
            release dut.u_line_buffer.gen_bank[k].u_sram.u_macro.rd_out[SITE_BIT[site]];
        end
      end
    end

    for (genvar k = 0; k < 2; k++) begin : gen_table
      if (SITE_MACRO[site] == 16 + k) begin : gen_fault
        always @(stuck[16 + k]) begin
          if (stuck[16 + k])
            force dut.u_tracker.gen_table[k].u_sram.u_macro.rd_out[SITE_BIT[site]] = SITE_VALUE[site][0];
          else
            release dut.u_tracker.gen_table[k].u_sram.u_macro.rd_out[SITE_BIT[site]];
        end
      end
    end
  end

  // Faults and cases
  int faults      = 0;
  int case_faults = 0;
  int passed      = 0;
  int failed      = 0;

  function automatic int fault_total();
    return faults + error_count;
  endfunction

  function automatic void fault(input string message);
    faults++;
    $display("%12.3f ns  FAIL %s", $realtime, message);
  endfunction

  task automatic close_case(input string name, input int faults_before);
    int found;
    found = fault_total() - faults_before;
    case_faults += found;
    if (found == 0) begin
      passed++;
      $display("case %s: PASS", name);
    end else begin
      failed++;
      $display("case %s: FAIL (%0d faults)", name, found);
    end
  endtask

  // Port state shared with the monitor
  logic        armed         = 1'b0;
  logic        irq_quiet     = 1'b0;
  logic [17:0] fail_expected = '0;
  realtime     fall_ns       = 0.0;
  realtime     start_ns      = -1.0;
  logic [2:0]  reported      = '0;

  // Watch the BIST port and irq at every falling edge of ahb_hclk. Each kind
  // of fault is counted once per case, so that one stale result gives one line.
  always @(negedge ahb_hclk) begin
    if (armed) begin
      if ($isunknown({mbist_done, mbist_fail, irq}) && !reported[0]) begin
        reported[0] = 1'b1;
        fault($sformatf("unknown value on mbist_done, mbist_fail or irq (%b, %05h, %b)", mbist_done,
                        mbist_fail, irq));
      end
      if (mbist_done === 1'b1 && $realtime - fall_ns > (DONE_FALL_CYCLES + 0.5) * AHB_PERIOD_NS &&
          !reported[1]) begin
        if (start_ns < 0.0 || $realtime < start_ns + RUN_MIN_NS) begin
          reported[1] = 1'b1;
          fault($sformatf("mbist_done high %0.1f ns after mbist_en fell, before a new run could end (mbist_fail %05h)",
                          $realtime - fall_ns, mbist_fail));
        end else if (mbist_fail !== fail_expected) begin
          reported[1] = 1'b1;
          fault($sformatf("mbist_fail %05h with mbist_done high, expected %05h", mbist_fail,
                          fail_expected));
        end
      end
      if (irq === 1'b1 && irq_quiet && !reported[2]) begin
        reported[2] = 1'b1;
        fault($sformatf("irq high %0.1f ns after mbist_en fell, before the new run ended",
                        $realtime - fall_ns));
      end
    end
  end

  // One AHB transfer through the master
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic response);
    u_ahb.request_write   = write;
    u_ahb.request_address = address;
    u_ahb.request_wdata   = wdata;
    u_ahb.request_size    = 3'b010;
    u_ahb.request_now     = 1'b0;
    u_ahb.request         = 1'b1;
    wait (!u_ahb.request);
    rdata    = u_ahb.reply_rdata;
    response = u_ahb.reply_response;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        response;
    ahb_access(1'b1, address, data, rdata, response);
    if (response)
      fault($sformatf("write to %03h got ERROR", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input string name, input logic [31:0] expected,
                            input logic [31:0] mask, input string when);
    logic [31:0] data;
    logic        response;
    ahb_access(1'b0, address, '0, data, response);
    if (response)
      fault($sformatf("read of %s %s got ERROR", name, when));
    else if ((data & mask) !== (expected & mask))
      fault($sformatf("%s reads %08h %s, expected %08h under mask %08h", name, data, when, expected,
                      mask));
  endtask

  // Reset every domain and enable the BIST interrupt alone
  task automatic bring_up();
    #60;
    u_ahb.armed = 1'b1;
    @(negedge link_clk);
    link_rst_n = 1'b1;
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
    tb_note("resets released");
    repeat (40)
      @(negedge ahb_hclk);
    reg_write(REG_IRQ_ENABLE, IRQ_BIST_DONE);
    armed = 1'b1;
  endtask

  function automatic string cycles_text(input int cycles);
    string text;
    text = $sformatf("%0d cycle", cycles);
    if (cycles != 1)
      text = {text, "s"};
    return text;
  endfunction

  // Run March C- after mbist_en has been low for low_cycles AHB cycles, or
  // from reset if low_cycles is 0, with the start raised start_delay cycles
  // after mbist_en. A site below 0 runs clean.
  task automatic restart_run(input int low_cycles, input int start_delay, input int site);
    logic [17:0] expected;
    realtime     rise_ns;
    realtime     done_ns;
    realtime     limit;
    string       name;
    string       last;
    int          faults_before;

    expected = site < 0 ? '0 : 18'(1) << SITE_MACRO[site];
    last     = $sformatf("%05h", fail_expected);
    if (low_cycles == 0)
      name = $sformatf("first run after reset, fail %05h", expected);
    else
      name = $sformatf("mbist_en low %s, start %s after it, fail %s then %05h",
                       cycles_text(low_cycles), cycles_text(start_delay), last, expected);
    tb_note($sformatf("case %s", name));
    faults_before = fault_total();
    reported      = '0;

    // Clear the last run's interrupt
    reg_write(REG_IRQ_STATUS, IRQ_BIST_DONE);
    reg_expect(REG_IRQ_STATUS, "IRQ_STATUS", '0, IRQ_BIST_DONE, "after the clear");
    repeat (2)
      @(negedge ahb_hclk);
    if (irq !== 1'b0)
      fault("irq still high after bit 9 was cleared");
    irq_quiet = 1'b1;

    // Set the next run's stuck bit
    stuck = '0;
    if (site >= 0) begin
      stuck[SITE_MACRO[site]] = 1'b1;
      tb_note($sformatf("macro %0d bit %0d stuck at %0d", SITE_MACRO[site], SITE_BIT[site],
                        SITE_VALUE[site]));
    end

    // Lower mbist_en for the gap
    @(negedge ahb_hclk);
    if (low_cycles > 0) begin
      mbist_en      = 1'b0;
      fall_ns       = $realtime;
      start_ns      = -1.0;
      repeat (low_cycles)
        @(negedge ahb_hclk);
    end
    fail_expected = expected;
    mbist_en      = 1'b1;
    rise_ns       = $realtime;

    // Check that nothing is reported before the start
    if (start_delay > 1) begin
      reg_expect(REG_BIST_STATUS, "BIST_STATUS", '0, 32'h7, "before the start");
      reg_expect(REG_BIST_FAIL, "BIST_FAIL", '0, 32'h3FFFF, "before the start");
      reg_expect(REG_IRQ_STATUS, "IRQ_STATUS", '0, IRQ_BIST_DONE, "before the start");
    end

    // Raise the start
    do
      @(negedge ahb_hclk);
    while ($realtime < rise_ns + (start_delay - 0.5) * AHB_PERIOD_NS);
    mbist_start = 1'b1;
    start_ns    = $realtime;
    repeat (START_PULSE_CYCLES)
      @(negedge ahb_hclk);
    mbist_start = 1'b0;

    // Check the registers while it runs
    #(start_ns + RUNNING_READ_NS - $realtime);
    reg_expect(REG_BIST_STATUS, "BIST_STATUS", 32'h2, 32'h7, "while the run goes on");
    reg_expect(REG_BIST_FAIL, "BIST_FAIL", '0, 32'h3FFFF, "while the run goes on");
    reg_expect(REG_IRQ_STATUS, "IRQ_STATUS", '0, IRQ_BIST_DONE, "while the run goes on");

    // Wait for the end of the new run
    limit = start_ns + RUN_MAX_NS;
    do
      @(negedge ahb_hclk);
    while (!(mbist_done === 1'b1 && $realtime >= start_ns + RUN_MIN_NS) && $realtime < limit);
    if (mbist_done !== 1'b1) begin
      fault($sformatf("mbist_done not high within %0.0f ns of the start", RUN_MAX_NS));
    end else begin
      done_ns = $realtime;
      tb_note($sformatf("mbist_done high %0.1f ns after the start, mbist_fail %05h",
                        done_ns - start_ns, mbist_fail));
      if (mbist_fail !== expected)
        fault($sformatf("mbist_fail %05h at the end of the run, expected %05h", mbist_fail, expected));
    end
    irq_quiet = 1'b0;

    // Check the outcome in the registers and on irq
    reg_expect(REG_BIST_STATUS, "BIST_STATUS", {29'd0, expected != '0, 2'b01}, 32'h7,
               "after the run");
    reg_expect(REG_BIST_FAIL, "BIST_FAIL", 32'(expected), 32'h3FFFF, "after the run");
    reg_expect(REG_IRQ_STATUS, "IRQ_STATUS", IRQ_BIST_DONE, IRQ_BIST_DONE, "after the run");
    @(negedge ahb_hclk);
    if (irq !== 1'b1)
      fault("irq low after the run with bit 9 enabled");
    close_case(name, faults_before);
  endtask

  // Lower mbist_en after the last run and see mbist_done stay low
  task automatic final_fall();
    int faults_before;

    faults_before = fault_total();
    reported      = '0;
    @(negedge ahb_hclk);
    mbist_en = 1'b0;
    fall_ns  = $realtime;
    start_ns = -1.0;
    stuck    = '0;
    repeat (START_WAIT_CYCLES)
      @(negedge ahb_hclk);
    reg_expect(REG_BIST_STATUS, "BIST_STATUS", '0, 32'h1, "after mbist_en fell");
    if (mbist_done !== 1'b0)
      fault("mbist_done still high after mbist_en fell");
    close_case("mbist_done low after the last run", faults_before);
  endtask

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT);
    $display("FAIL time limit of %0.0f us reached", TIME_LIMIT / 1us);
    $display("BIST restart run aborted");
    $finish;
  end

  initial begin
    int   site;
    logic faulty;

    tb_note($sformatf("pixel period %0.4f ns", PIX_PERIOD_NS));
    bring_up();
    site   = 0;
    faulty = 1'b1;
    restart_run(0, START_WAIT_CYCLES, site);

    // Alternate faulty and clean runs, so that each low time and start
    // meets a change of result both ways
    foreach (LOW_TIMES[low])
      foreach (START_DELAYS[delay])
        repeat (2) begin
          faulty = !faulty;
          if (faulty)
            site = (site + 1) % SITES;
          restart_run(LOW_TIMES[low], START_DELAYS[delay], faulty ? site : -1);
        end
    final_fall();

    // Count any fault found between the cases
    if (fault_total() != case_faults) begin
      failed++;
      $display("case checks between the cases: FAIL (%0d faults)", fault_total() - case_faults);
    end
    $display("BIST restart run finished: %0d passed, %0d failed, %0d bench errors", passed, failed,
             error_count);
    $finish;
  end

endmodule
