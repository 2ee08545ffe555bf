// Four-state reset testbench

`timescale 1ns/1fs

module four_state_tb;

  localparam int SETTLE_CYCLES  = 4;
  localparam int IDLE_CYCLES    = 300;
  localparam int BIST_WATCHDOG  = 4000;
  localparam int REPORT_LIMIT   = 5;
  localparam realtime TIME_LIMIT = 20us;

  logic        link_clk = 1'b0;
  logic        pix_clk = 1'b0;
  logic        ahb_hclk = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        ahb_hresetn = 1'b0;

  logic        phy_standby;
  logic [3:0]  phy_block_lock;
  logic [59:0] pix_data;
  logic        pix_de;
  logic        pix_hsync;
  logic        pix_vsync;
  logic        pix_replay;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;

  logic        mbist_en = 1'b0;
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic [17:0] mbist_fail;

  logic        link_armed = 1'b0;
  logic        pix_armed = 1'b0;
  logic        ahb_armed = 1'b0;
  int          link_unknowns = 0;
  int          pix_unknowns = 0;
  int          ahb_unknowns = 0;
  logic        pix_in_reset = 1'b0;
  logic [3:0]  gated_clocks;
  int          closed_gates = 0;
  int          errors = 0;
  int          passed = 0;
  int          failed = 0;
  int          reset_cycles = 16;

  always #0.5 link_clk = ~link_clk;
  always #0.47835 pix_clk = ~pix_clk;
  always #1.0 ahb_hclk = ~ahb_hclk;

  lyrebird_dprx dut (
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_n),
    .phy_rx_data    (80'd0),
    .phy_rx_valid   (4'd0),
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
    .ahb_hready     (ahb_hreadyout),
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
    .scan_out       ()
  );

  typedef enum {
    LINK,
    PIXEL,
    AHB
  } domain_t;

  // Sample each domain's control outputs in the middle of its cycle
  // The reduction XOR is unknown when any bit is X or Z. Icarus 13 returns
  // wrong results for $isunknown of some concatenations, so it is not used.
  always @(negedge link_clk) begin
    if (link_armed && ^{phy_standby, phy_block_lock} === 1'bx) begin
      link_unknowns++;
      if (link_unknowns <= REPORT_LIMIT)
        $display("FAIL %.3f ns: link outputs unknown: phy_standby %b phy_block_lock %b",
                 $realtime, phy_standby, phy_block_lock);
    end
  end

  always @(negedge pix_clk) begin
    if (pix_armed && ^{pix_de, pix_hsync, pix_vsync, pix_replay} === 1'bx) begin
      pix_unknowns++;
      if (pix_unknowns <= REPORT_LIMIT)
        $display("FAIL %.3f ns: pixel outputs unknown: pix_de %b pix_hsync %b pix_vsync %b pix_replay %b",
                 $realtime, pix_de, pix_hsync, pix_vsync, pix_replay);
    end
  end

  always @(negedge ahb_hclk) begin
    if (ahb_armed && ^{ahb_hreadyout, ahb_hresp, irq, mbist_done, mbist_fail} === 1'bx) begin
      ahb_unknowns++;
      if (ahb_unknowns <= REPORT_LIMIT)
        $display("FAIL %.3f ns: AHB outputs unknown: ahb_hreadyout %b ahb_hresp %b irq %b mbist_done %b mbist_fail %b",
                 $realtime, ahb_hreadyout, ahb_hresp, irq, mbist_done, mbist_fail);
    end
  end

  // Sample the pixel clock gates in the high phase of every reset cycle
  // Icarus takes a gated clock's step from 0 to X as a rising edge, so the
  // flops behind a gate that is held closed in reset are still reset in the
  // first cycles, and the outputs alone cannot show the fault.
  always @(negedge pix_clk)
    pix_in_reset = dut.u_pix_rst_sync.q === 1'b0;

  always @(posedge pix_clk) begin
    if (pix_in_reset) begin
      #0.2;
      gated_clocks = {dut.u_pix_ctrl.u_cg_line_buffer.gclk,
                      dut.u_pix_ctrl.u_cg_raster.gclk,
                      dut.u_pix_ctrl.u_cg_tracker.gclk,
                      dut.u_pix_ctrl.u_cg_mbist.gclk};
      if (gated_clocks !== 4'b1111) begin
        closed_gates++;
        if (closed_gates <= REPORT_LIMIT)
          $display("FAIL %.3f ns: clock gate closed in pixel reset: line buffer %b raster %b tracker %b BIST %b",
                   $realtime, gated_clocks[3], gated_clocks[2], gated_clocks[1], gated_clocks[0]);
      end
    end
  end

  function automatic int faults();
    return link_unknowns + pix_unknowns + ahb_unknowns + closed_gates + errors;
  endfunction

  task automatic check(input string name, input logic condition);
    if (condition !== 1'b1) begin
      errors++;
      $display("FAIL %.3f ns: %s", $realtime, name);
    end
  endtask

  task automatic close_case(input string name, input int faults_before);
    int found;

    found = faults() - faults_before;
    if (found == 0) begin
      passed++;
      $display("case %s: PASS", name);
    end else begin
      failed++;
      $display("case %s: FAIL (%0d faults)", name, found);
    end
  endtask

  // Write one register over AHB-Lite
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge ahb_hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr  = address;
    do @(posedge ahb_hclk); while (ahb_hreadyout !== 1'b1);
    @(negedge ahb_hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    do @(posedge ahb_hclk); while (ahb_hreadyout !== 1'b1);
    check($sformatf("write to %03h answered OKAY", address), ahb_hresp === 1'b0);
  endtask

  // Read one register over AHB-Lite
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge ahb_hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr  = address;
    do @(posedge ahb_hclk); while (ahb_hreadyout !== 1'b1);
    @(negedge ahb_hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    do @(posedge ahb_hclk); while (ahb_hreadyout !== 1'b1);
    data = ahb_hrdata;
    check($sformatf("read of %03h answered OKAY", address), ahb_hresp === 1'b0);
  endtask

  // Assert one reset for a number of its own clock cycles
  task automatic pulse_link_reset(input int cycles);
    @(negedge link_clk);
    link_rst_n = 1'b0;
    repeat (cycles) @(negedge link_clk);
    link_rst_n = 1'b1;
  endtask

  task automatic pulse_pix_reset(input int cycles);
    @(negedge pix_clk);
    pix_rst_n = 1'b0;
    repeat (cycles) @(negedge pix_clk);
    pix_rst_n = 1'b1;
  endtask

  task automatic pulse_ahb_reset(input int cycles);
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b0;
    repeat (cycles) @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
  endtask

  // Start from power-up with every flop and macro word unknown
  task automatic power_on();
    int faults_before;

    faults_before = faults();
    $display("power-on: all resets asserted for %0d cycles of each clock", reset_cycles);
    fork
      begin
        repeat (reset_cycles) @(negedge link_clk);
        link_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(negedge link_clk);
        link_armed = 1'b1;
      end
      begin
        repeat (reset_cycles) @(negedge pix_clk);
        pix_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(negedge pix_clk);
        pix_armed = 1'b1;
      end
      begin
        repeat (reset_cycles) @(negedge ahb_hclk);
        ahb_hresetn = 1'b1;
        repeat (SETTLE_CYCLES) @(negedge ahb_hclk);
        ahb_armed = 1'b1;
      end
    join
    $display("power-on: resets released, outputs checked from %.3f ns", $realtime);
    repeat (IDLE_CYCLES) @(negedge ahb_hclk);

    // Let irq follow every status bit from here on
    ahb_write(12'h010, 32'h0000_07FF);
    close_case("power-on reset", faults_before);
  endtask

  // Reset one domain alone while the other two keep running
  // Icarus 13 cannot run a case statement on a string, so the domain is an enum.
  task automatic reset_alone(input domain_t domain);
    int    faults_before;
    string name;

    faults_before = faults();
    name = domain == LINK ? "link" : domain == PIXEL ? "pixel" : "AHB";
    $display("%s reset alone: asserted for %0d cycles at %.3f ns", name, reset_cycles, $realtime);
    case (domain)
      LINK:    pulse_link_reset(reset_cycles);
      PIXEL:   pulse_pix_reset(reset_cycles);
      default: pulse_ahb_reset(reset_cycles);
    endcase
    repeat (IDLE_CYCLES) @(negedge ahb_hclk);
    close_case({name, " reset alone"}, faults_before);
  endtask

  // Run the March test through the BIST port
  task automatic bist_run();
    int          faults_before;
    int          cycles;
    logic [31:0] status;

    faults_before = faults();

    // Enable every interrupt again after the AHB reset
    ahb_write(12'h010, 32'h0000_07FF);

    // Start the test through the BIST port
    $display("BIST: mbist_en raised at %.3f ns", $realtime);
    @(negedge ahb_hclk);
    mbist_en = 1'b1;
    repeat (8) @(negedge ahb_hclk);
    mbist_start = 1'b1;
    repeat (2) @(negedge ahb_hclk);
    mbist_start = 1'b0;

    // Wait for the end of the March test
    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < BIST_WATCHDOG) begin
      @(negedge ahb_hclk);
      cycles++;
    end
    $display("BIST: mbist_done %b after %0d AHB cycles, mbist_fail %05h", mbist_done, cycles, mbist_fail);
    check("mbist_done rises before the watchdog", mbist_done === 1'b1);

    // Read the status while BIST is still enabled
    ahb_read(12'h03C, status);
    check($sformatf("BIST_STATUS done bit set (%03b)", status[2:0]), status[0] === 1'b1);

    // End the test
    @(negedge ahb_hclk);
    mbist_en = 1'b0;
    repeat (12) @(negedge ahb_hclk);
    check("mbist_done low after mbist_en falls", mbist_done === 1'b0);
    repeat (IDLE_CYCLES) @(negedge ahb_hclk);
    close_case("BIST run", faults_before);
  endtask

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT);
    $display("FAIL time limit of %.0f ns reached", TIME_LIMIT);
    $display("four-state run aborted");
    $finish;
  end

  initial begin
    if ($value$plusargs("reset_cycles=%d", reset_cycles))
      $display("reset length set to %0d cycles", reset_cycles);
    power_on();
    reset_alone(LINK);
    reset_alone(PIXEL);
    reset_alone(AHB);
    bist_run();

    $display("unknown samples: link %0d, pixel %0d, AHB %0d", link_unknowns, pix_unknowns, ahb_unknowns);
    $display("pixel reset cycles with a closed clock gate: %0d", closed_gates);
    $display("four-state run finished: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
