// Panel Replay clock gate testbench

module replay_gates_tb;

  import dprx_model_pkg::*;
  import dprx_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1fs;

  localparam real PIX_PERIOD_NS  = 0.9567;
  localparam real AHB_PERIOD_NS  = 2.0;
  localparam real LINK_PERIOD_NS = 1.0;

  // A gate may take two pixel cycles to close after the tracker's answer
  // leaves, because the tracker's gate is held open for two cycles after the
  // request falls.
  localparam int TRACKER_TAIL    = 2;
  localparam int IDLE_WINDOW     = 64;
  localparam int RUN_WINDOW      = 256;
  localparam int REPLAY_WAIT_MAX = 10;
  localparam realtime TIME_LIMIT = 300us;

  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam int PATCHED_REGION    = 5;
  localparam int PHASE_READS       = 9;
  localparam logic [16:0] FLAG     = 17'h1_0000;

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
    .mbist_en       (1'b0),
    .mbist_start    (1'b0),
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

  // Count the edges of the gated pixel clocks
  localparam string GATE_NAMES [3] = '{"line buffer", "raster", "tracker"};

  longint gate_edges [3] = '{0, 0, 0};

  realtime pix_rise_ns = 0.0;

  always @(posedge pix_clk)
    pix_rise_ns = $realtime;

  always @(posedge dut.u_pix_ctrl.u_cg_line_buffer.gclk)
    gate_edges[0]++;

  always @(posedge dut.u_pix_ctrl.u_cg_raster.gclk)
    gate_edges[1]++;

  always @(posedge dut.u_pix_ctrl.u_cg_tracker.gclk)
    gate_edges[2]++;

  // Faults and cases
  int faults      = 0;
  int case_faults = 0;
  int passed      = 0;
  int failed      = 0;
  int waits_low  = 1000;
  int waits_high = 0;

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

  // Count each gate's edges over a window of pixel cycles. A running gate
  // gives one edge every cycle and a closed one none.
  task automatic gates_expect(input logic [2:0] running, input int cycles, input string when);
    longint start [3];
    longint edges [3];

    @(negedge pix_clk);
    start = gate_edges;
    repeat (cycles)
      @(negedge pix_clk);
    for (int gate = 0; gate < 3; gate++) begin
      edges[gate] = gate_edges[gate] - start[gate];
      if (running[2 - gate] && edges[gate] != longint'(cycles))
        fault($sformatf("%s clock gave %0d edges in %0d pixel cycles %s, expected %0d",
                        GATE_NAMES[gate], edges[gate], cycles, when, cycles));
      else if (!running[2 - gate] && edges[gate] != 0)
        fault($sformatf("%s clock gave %0d edges in %0d pixel cycles %s, expected none",
                        GATE_NAMES[gate], edges[gate], cycles, when));
    end
    tb_note($sformatf("gates %s: line buffer %0d, raster %0d, tracker %0d edges in %0d cycles",
                      when, edges[0], edges[1], edges[2], cycles));
  endtask

  // One AHB transfer through the master
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic response, output int waits);
    u_ahb.request_write   = write;
    u_ahb.request_address = address;
    u_ahb.request_wdata   = wdata;
    u_ahb.request_size    = SIZE_WORD;
    u_ahb.request_now     = 1'b0;
    u_ahb.request         = 1'b1;
    wait (!u_ahb.request);
    rdata    = u_ahb.reply_rdata;
    response = u_ahb.reply_response;
    waits    = u_ahb.reply_waits;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        response;
    int          waits;
    ahb_access(1'b1, address, data, rdata, response, waits);
    if (response)
      fault($sformatf("write to %03h got ERROR", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic response;
    int   waits;
    ahb_access(1'b0, address, '0, data, response, waits);
    if (response)
      fault($sformatf("read of %03h got ERROR", address));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what,
                             input real timeout_us);
    logic [31:0] status;
    realtime     limit;
    limit = $realtime + timeout_us * 1us;
    reg_read(REG_STATUS, status);
    while ((status & mask) != value && $realtime < limit) begin
      #100;
      reg_read(REG_STATUS, status);
    end
    if ((status & mask) != value)
      fault($sformatf("%s not seen within %0.0f us (STATUS %08h)", what, timeout_us, status));
    else
      tb_note(what);
  endtask

  // Reset every domain, program a short raster and wait for the lanes
  task automatic bring_up();
    int faults_before;
    faults_before = fault_total();
    #60;
    u_ahb.armed = 1'b1;
    @(negedge link_clk);
    link_rst_n = 1'b1;
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
    tb_note("resets released");
    reg_write(REG_V_ACTIVE, 4);
    reg_write(REG_V_TOTAL_MIN, 13);
    reg_write(REG_V_TIMEOUT, 60);
    wait_status(32'h1F, 32'h1F, "lanes locked and aligned", 20.0);
    u_source.queue_blank(1);
    gates_expect(3'b111, RUN_WINDOW, "before Panel Replay");
    close_case("gates run before Panel Replay", faults_before);
  endtask

  // Send two frames, then the same content with one region changed and a
  // Panel Replay SDP after it, and wait for the port to replay
  task automatic enter_replay();
    logic [127:0] word [3];
    frame_t       base;
    realtime      limit;
    int           faults_before;

    faults_before = fault_total();
    base = frame_of(32'h5EED_0002);
    u_source.queue_frame(frame_of(32'h5EED_0001), 4);
    u_source.queue_blank(10);
    u_source.queue_frame(base, 4);
    u_source.queue_blank(10);
    sdp_words({8'h00, 8'h00, SDP_PANEL_REPLAY, 8'h00}, {176'h0, 16'hA501}, '0, '0, '0, word[0],
              word[1], word[2]);
    u_source.queue_frame(patched_frame(base, 32'h0BAD_CAFE, PATCHED_REGION), 4);
    u_source.queue_blank(1);
    u_source.queue_sdp(word[0], word[1], word[2]);

    limit = $realtime + 200us;
    while (pix_replay !== 1'b1 && $realtime < limit)
      @(negedge pix_clk);
    if (pix_replay !== 1'b1) begin
      fault("pix_replay never rose after the Panel Replay SDP");
    end else begin
      tb_note("pix_replay high");
      repeat (TRACKER_TAIL + 2)
        @(negedge pix_clk);
      gates_expect(3'b000, RUN_WINDOW, "in Panel Replay");
    end
    close_case("gates idle in Panel Replay", faults_before);
  endtask

  // Read a region during Panel Replay. The tracker's clock must run for the
  // read and stop within its tail once the answer is seen, and the other two
  // gates must stay closed throughout.
  task automatic replay_read(input int read, input int region, input real phase_from,
                             input logic [16:0] expected, input logic [16:0] mask,
                             output logic [16:0] entry);
    logic [31:0] data;
    logic        response;
    int          waits;
    longint      start [3];
    real         phase;
    int          faults_before;

    faults_before = fault_total();
    reg_write(REG_REPLAY_INDEX, 32'(region));

    // Start the read at a given phase of the pixel clock, if one is given
    if (phase_from >= 0.0) begin
      do begin
        @(negedge ahb_hclk);
        phase = ($realtime - pix_rise_ns) / PIX_PERIOD_NS;
      end while (phase < phase_from || phase >= phase_from + 1.0 / PHASE_READS);
    end

    start = gate_edges;
    ahb_access(1'b0, REG_REPLAY_DATA, '0, data, response, waits);
    entry = data[16:0];
    if (response)
      fault($sformatf("REPLAY_DATA read of region %0d got ERROR", region));
    else if ((entry & mask) !== (expected & mask))
      fault($sformatf("REPLAY_DATA region %0d reads %05h, expected %05h under mask %05h", region,
                      entry, expected, mask));
    if (waits > REPLAY_WAIT_MAX)
      fault($sformatf("REPLAY_DATA read took %0d wait states, more than %0d", waits,
                      REPLAY_WAIT_MAX));
    waits_low  = waits < waits_low ? waits : waits_low;
    waits_high = waits > waits_high ? waits : waits_high;
    if (gate_edges[2] == start[2])
      fault($sformatf("tracker clock gave no edge for the read of region %0d", region));
    if (gate_edges[0] != start[0] || gate_edges[1] != start[1])
      fault($sformatf("line buffer or raster clock ran for the read of region %0d", region));
    tb_note($sformatf("REPLAY_DATA region %0d: CRC %04h flag %0d after %0d wait states, %0d tracker edges",
                      region, data[15:0], data[16], waits, gate_edges[2] - start[2]));
    repeat (TRACKER_TAIL)
      @(negedge pix_clk);
    gates_expect(3'b000, IDLE_WINDOW, "after a table read");
    close_case($sformatf("table read %0d (region %0d) in Panel Replay", read, region),
               faults_before);
  endtask

  // Read three regions, then the changed one again at other phases of the
  // pixel clock against the AHB clock
  task automatic replay_reads();
    logic [16:0] entry;
    logic [16:0] first;

    // Expect the update flag on the changed region only
    replay_read(1, PATCHED_REGION, -1.0, FLAG, FLAG, first);
    replay_read(2, PATCHED_REGION + 1, -1.0, '0, FLAG, entry);
    #2000;
    replay_read(3, 29, -1.0, '0, '0, entry);
    for (int step = 0; step < PHASE_READS; step++)
      replay_read(step + 4, PATCHED_REGION, real'(step) / PHASE_READS, first, '1, entry);
  endtask

  // Wake the link and see the gates run again
  task automatic wake();
    realtime limit;
    int      faults_before;

    faults_before = fault_total();
    reg_write(REG_CTRL, 32'h1);
    tb_note("WAKE written");
    limit = $realtime + 20us;
    while (pix_replay !== 1'b0 && $realtime < limit)
      @(negedge pix_clk);
    if (pix_replay !== 1'b0) begin
      fault("pix_replay still high after the wake event");
    end else begin
      tb_note("pix_replay low");
      repeat (TRACKER_TAIL + 2)
        @(negedge pix_clk);
      gates_expect(3'b111, RUN_WINDOW, "after the wake");
    end
    wait_status(32'h1F, 32'h1F, "lanes locked and aligned after the wake", 20.0);
    gates_expect(3'b111, RUN_WINDOW, "with the link relocked");
    close_case("gates run after the wake", faults_before);
  endtask

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT);
    $display("FAIL time limit of %0.0f us reached", TIME_LIMIT / 1us);
    $display("replay gate run aborted");
    $finish;
  end

  initial begin
    tb_note($sformatf("pixel period %0.4f ns", PIX_PERIOD_NS));
    bring_up();
    enter_replay();
    replay_reads();
    wake();
    tb_note($sformatf("REPLAY_DATA reads in Panel Replay took %0d to %0d wait states", waits_low,
                      waits_high));

    // Count any fault found between the cases
    if (fault_total() != case_faults) begin
      failed++;
      $display("case checks between the cases: FAIL (%0d faults)", fault_total() - case_faults);
    end
    $display("replay gate run finished: %0d passed, %0d failed, %0d bench errors", passed, failed,
             error_count);
    $finish;
  end

endmodule
