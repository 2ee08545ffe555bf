// Reset crossing testbench

module reset_crossing_tb;

  import dprx_model_pkg::*;
  import dprx_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1fs;

  localparam real PIX_PERIOD_NS  = 0.9567;
  localparam real AHB_PERIOD_NS  = 2.0;
  localparam real LINK_PERIOD_NS = 1.0;

  localparam int ACTIVE_LINES = 6;
  localparam int TOTAL_MIN    = 14;
  localparam int BLANK_LINES  = TOTAL_MIN - ACTIVE_LINES;
  localparam int REGION       = 23;

  // Keep V_TIMEOUT far beyond any wait of this run, so that no frame is
  // forced while the source is idle
  localparam int TIMEOUT = 1000;

  localparam int      PIX_HOLD_CYCLES = 6;
  localparam real     FLUSH_WAIT_NS   = 200.0;
  localparam int      TRIALS_MAX      = 4;
  localparam int      OFFSETS_MAX     = 40;
  localparam int      SWEEP_STEPS     = 28;
  localparam int      PIX_STEPS       = 12;
  localparam int      RANDOM_RESETS   = 45;
  localparam realtime TIME_LIMIT      = 4ms;

  localparam logic [2:0]  SIZE_WORD    = 3'b010;
  localparam logic [1:0]  TRANS_NONSEQ = 2'b10;
  localparam logic [31:0] CTRL_RELOCK  = 32'h2;
  localparam logic [31:0] CTRL_WAKE    = 32'h1;

  typedef enum int {
    DOMAIN_LINK,
    DOMAIN_PIX,
    DOMAIN_AHB
  } domain_e;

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

  // Handshake monitors
  handshake_monitor #(
    .WIDTH (42),
    .NAME  ("u_cdc_config")
  ) u_config_monitor (
    .src_clk   (dut.u_cdc_config.src_clk),
    .src_rst_n (dut.u_cdc_config.src_rst_n),
    .src_valid (dut.u_cdc_config.src_valid),
    .src_ready (dut.u_cdc_config.src_ready),
    .src_data  (dut.u_cdc_config.src_data),
    .dst_clk   (dut.u_cdc_config.dst_clk),
    .dst_rst_n (dut.u_cdc_config.dst_rst_n),
    .dst_valid (dut.u_cdc_config.dst_valid),
    .dst_data  (dut.u_cdc_config.dst_data)
  );

  handshake_monitor #(
    .WIDTH (11),
    .NAME  ("u_cdc_replay_request")
  ) u_request_monitor (
    .src_clk   (dut.u_cdc_replay_request.src_clk),
    .src_rst_n (dut.u_cdc_replay_request.src_rst_n),
    .src_valid (dut.u_cdc_replay_request.src_valid),
    .src_ready (dut.u_cdc_replay_request.src_ready),
    .src_data  (dut.u_cdc_replay_request.src_data),
    .dst_clk   (dut.u_cdc_replay_request.dst_clk),
    .dst_rst_n (dut.u_cdc_replay_request.dst_rst_n),
    .dst_valid (dut.u_cdc_replay_request.dst_valid),
    .dst_data  (dut.u_cdc_replay_request.dst_data)
  );

  handshake_monitor #(
    .WIDTH (18),
    .NAME  ("u_cdc_replay_answer")
  ) u_answer_monitor (
    .src_clk   (dut.u_cdc_replay_answer.src_clk),
    .src_rst_n (dut.u_cdc_replay_answer.src_rst_n),
    .src_valid (dut.u_cdc_replay_answer.src_valid),
    .src_ready (dut.u_cdc_replay_answer.src_ready),
    .src_data  (dut.u_cdc_replay_answer.src_data),
    .dst_clk   (dut.u_cdc_replay_answer.dst_clk),
    .dst_rst_n (dut.u_cdc_replay_answer.dst_rst_n),
    .dst_valid (dut.u_cdc_replay_answer.dst_valid),
    .dst_data  (dut.u_cdc_replay_answer.dst_data)
  );

  handshake_monitor #(
    .WIDTH (204),
    .NAME  ("u_cdc_link_counts")
  ) u_link_counts_monitor (
    .src_clk   (dut.u_cdc_link_counts.src_clk),
    .src_rst_n (dut.u_cdc_link_counts.src_rst_n),
    .src_valid (dut.u_cdc_link_counts.src_valid),
    .src_ready (dut.u_cdc_link_counts.src_ready),
    .src_data  (dut.u_cdc_link_counts.src_data),
    .dst_clk   (dut.u_cdc_link_counts.dst_clk),
    .dst_rst_n (dut.u_cdc_link_counts.dst_rst_n),
    .dst_valid (dut.u_cdc_link_counts.dst_valid),
    .dst_data  (dut.u_cdc_link_counts.dst_data)
  );

  handshake_monitor #(
    .WIDTH (88),
    .NAME  ("u_cdc_pix_counts")
  ) u_pix_counts_monitor (
    .src_clk   (dut.u_cdc_pix_counts.src_clk),
    .src_rst_n (dut.u_cdc_pix_counts.src_rst_n),
    .src_valid (dut.u_cdc_pix_counts.src_valid),
    .src_ready (dut.u_cdc_pix_counts.src_ready),
    .src_data  (dut.u_cdc_pix_counts.src_data),
    .dst_clk   (dut.u_cdc_pix_counts.dst_clk),
    .dst_rst_n (dut.u_cdc_pix_counts.dst_rst_n),
    .dst_valid (dut.u_cdc_pix_counts.dst_valid),
    .dst_data  (dut.u_cdc_pix_counts.dst_data)
  );

  handshake_monitor #(
    .WIDTH (2),
    .NAME  ("u_cdc_link_event")
  ) u_link_event_monitor (
    .src_clk   (dut.u_cdc_link_event.src_clk),
    .src_rst_n (dut.u_cdc_link_event.src_rst_n),
    .src_valid (dut.u_cdc_link_event.src_valid),
    .src_ready (dut.u_cdc_link_event.src_ready),
    .src_data  (dut.u_cdc_link_event.src_data),
    .dst_clk   (dut.u_cdc_link_event.dst_clk),
    .dst_rst_n (dut.u_cdc_link_event.dst_rst_n),
    .dst_valid (dut.u_cdc_link_event.dst_valid),
    .dst_data  (dut.u_cdc_link_event.dst_data)
  );

  // Faults and cases
  int    faults      = 0;
  int    case_faults = 0;
  int    passed      = 0;
  int    failed      = 0;
  string first_fault = "";

  int outcome_error = 0;
  int outcome_entry = 0;
  int outcome_wrong = 0;

  function automatic int fault_total();
    return faults + error_count;
  endfunction

  function automatic void fault(input string message);
    if (first_fault == "")
      first_fault = message;
    faults++;
    $display("%12.3f ns  FAIL %s", $realtime, message);
  endfunction

  function automatic int open_case();
    first_fault = "";
    return fault_total();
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
      $display("case %s: FAIL %0d faults, first: %s", name, found, first_fault);
    end
  endtask

  // Pseudo-random choices, the same in every run
  logic [31:0] random_state = 32'h1F2E_3D4C;

  function automatic int random_below(input int limit);
    random_state = prng_step(random_state);
    return int'(random_state % 32'(limit));
  endfunction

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
      fault($sformatf("write to %03h ended with an error response", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic response;
    int   waits;
    ahb_access(1'b0, address, '0, data, response, waits);
    if (response)
      fault($sformatf("read of %03h ended with an error response", address));
  endtask

  // Transfers left unjudged
  task automatic plain_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        response;
    int          waits;
    ahb_access(1'b1, address, data, rdata, response, waits);
  endtask

  task automatic plain_read(input logic [11:0] address);
    logic [31:0] rdata;
    logic        response;
    int          waits;
    ahb_access(1'b0, address, '0, rdata, response, waits);
  endtask

  // Restore the registers after an AHB reset
  task automatic program_registers();
    plain_write(REG_V_ACTIVE, ACTIVE_LINES);
    plain_write(REG_V_TOTAL_MIN, TOTAL_MIN);
    plain_write(REG_V_TIMEOUT, TIMEOUT);
    plain_write(REG_REPLAY_INDEX, REGION);
  endtask

  task automatic wait_aligned(input real timeout_us);
    logic [31:0] status;
    realtime     limit;
    limit = $realtime + timeout_us * 1us;
    reg_read(REG_STATUS, status);
    while (status[4:0] != 5'h1F && $realtime < limit) begin
      #100;
      reg_read(REG_STATUS, status);
    end
    if (status[4:0] != 5'h1F)
      fault($sformatf("lanes not locked and aligned within %0.0f us (STATUS %08h)", timeout_us,
                      status));
  endtask

  // Frames
  frame_t frame = frame_of(32'h5EED_0017);
  logic   feeding = 1'b0;

  // Keep a frame queued at the source
  initial begin
    forever begin
      wait (feeding);
      if (u_source.items.size() < TOTAL_MIN) begin
        u_source.queue_frame(frame, ACTIVE_LINES);
        u_source.queue_blank(BLANK_LINES);
      end
      #500;
    end
  end

  // Wait for the next frame to pass its last active line. pix_vsync rises
  // three lines after it, once band 0 has been written back.
  task automatic wait_frame(input real timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1us;
    while (pix_vsync !== 1'b0 && $realtime < limit)
      @(negedge pix_clk);
    while (pix_vsync !== 1'b1 && $realtime < limit)
      @(negedge pix_clk);
    if (pix_vsync !== 1'b1)
      fault($sformatf("no frame reached pix_vsync within %0.0f us", timeout_us));
  endtask

  // Reset every domain, program a short raster and wait for the lanes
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
    reg_write(REG_V_ACTIVE, ACTIVE_LINES);
    reg_write(REG_V_TOTAL_MIN, TOTAL_MIN);
    reg_write(REG_V_TIMEOUT, TIMEOUT);
    reg_write(REG_REPLAY_INDEX, REGION);
    wait_aligned(20.0);
    tb_note("lanes locked and aligned");
    u_source.queue_blank(1);
  endtask

  // Read the region without a reset
  task automatic reference_read(output logic [16:0] entry, output logic tag, output int waits);
    logic [31:0] data;
    logic        response;
    ahb_access(1'b0, REG_REPLAY_DATA, '0, data, response, waits);
    entry = data[16:0];
    tag   = u_request_monitor.last_offer[10];
    if (response)
      fault($sformatf("REPLAY_DATA read of region %0d without reset ended with an error response",
                      REGION));
    else if (data[31:17] != '0 || entry == '0)
      fault($sformatf("REPLAY_DATA read of region %0d without reset returned %08h, expected a non-zero entry",
                      REGION, data));
  endtask

  // Wait for the address phase of a REPLAY_DATA read
  task automatic wait_address_phase(output realtime at);
    do
      @(posedge ahb_hclk);
    while (!(ahb_hsel && ahb_htrans == TRANS_NONSEQ && ahb_hready && !ahb_hwrite &&
             ahb_haddr == REG_REPLAY_DATA));
    at = $realtime;
  endtask

  // Read with a pixel reset after the address phase
  task automatic reset_read(input int quarters, input logic [16:0] entry, output logic tag,
                            output logic offered);
    logic [31:0] data;
    logic        response;
    int          waits;
    int          offers_before;
    realtime     address_at;
    realtime     reset_at;
    string       outcome;
    string       tag_name;

    offers_before = u_request_monitor.offers;
    fork
      begin
        wait_address_phase(address_at);
        #(real'(quarters) * AHB_PERIOD_NS / 4.0);
        pix_rst_n = 1'b0;
        reset_at  = $realtime;
      end
      ahb_access(1'b0, REG_REPLAY_DATA, '0, data, response, waits);
    join
    offered = (u_request_monitor.offers != offers_before);
    tag     = u_request_monitor.last_offer[10];

    // Judge the read
    if (response) begin
      outcome_error++;
      outcome = "an error response";
    end else if (data == {15'd0, entry}) begin
      outcome_entry++;
      outcome = $sformatf("OKAY with the entry %05h", data[16:0]);
    end else begin
      outcome_wrong++;
      outcome = $sformatf("OKAY with %08h", data);
      fault($sformatf("REPLAY_DATA read with pixel reset at cycle %0.2f ended OKAY with %08h, expected %05h or an error response",
                      real'(quarters) / 4.0, data, entry));
    end
    tag_name = offered ? $sformatf("%0d", tag) : "none";
    tb_note($sformatf("pixel reset %0.3f ns after the address phase, request tag %s: %s after %0d wait states",
                      reset_at - address_at, tag_name, outcome, waits));

    // Hold the reset a few cycles past the read, then release it off the edge
    repeat (PIX_HOLD_CYCLES)
      @(posedge pix_clk);
    #(PIX_PERIOD_NS * 0.37);
    pix_rst_n = 1'b1;
  endtask

  // Sweep one reset offset, once for each tag of the waiting read. The next
  // tag is taken as the opposite of the last request's, and a second reference
  // read is made when that tag has been covered already.
  task automatic offset_case(input int quarters);
    logic [16:0] entry;
    logic [16:0] again;
    logic        tag;
    logic        offered;
    logic [1:0]  covered;
    int          waits;
    int          trial;
    int          faults_before;

    faults_before = open_case();
    covered       = '0;
    trial         = 0;
    while (covered != 2'b11 && trial < TRIALS_MAX) begin
      // Queue the frame only once the pixel FIFO's flush after the last
      // reset has ended. A frame that starts within the flush loses its
      // frame mark and is never shown.
      #FLUSH_WAIT_NS;
      u_source.queue_frame(frame, ACTIVE_LINES);
      wait_frame(60.0);
      reference_read(entry, tag, waits);
      if (covered[!tag]) begin
        reference_read(again, tag, waits);
        if (again != entry)
          fault($sformatf("REPLAY_DATA region %0d read %05h, then %05h, without a reset", REGION,
                          entry, again));
      end
      reset_read(quarters, entry, tag, offered);
      if (offered)
        covered[tag] = 1'b1;
      trial++;
    end
    if (covered != 2'b11)
      fault($sformatf("reads at cycle %0.2f met the reset with request tags %02b only", real'(quarters) / 4.0,
                      covered));
    close_case($sformatf("REPLAY_DATA read, pixel reset at cycle %0.2f", real'(quarters) / 4.0),
               faults_before);
  endtask

  // Pulse one domain's reset
  int ahb_resets = 0;

  task automatic pulse_reset(input domain_e domain, input int cycles);
    case (domain)
      DOMAIN_LINK: begin
        link_rst_n = 1'b0;
        repeat (cycles + 1)
          @(posedge link_clk);
        #(LINK_PERIOD_NS * 0.29);
        link_rst_n = 1'b1;
      end
      DOMAIN_PIX: begin
        pix_rst_n = 1'b0;
        repeat (cycles + 1)
          @(posedge pix_clk);
        #(PIX_PERIOD_NS * 0.41);
        pix_rst_n = 1'b1;
      end
      default: begin
        ahb_hresetn = 1'b0;
        repeat (cycles + 1)
          @(posedge ahb_hclk);
        @(negedge ahb_hclk);
        ahb_hresetn = 1'b1;
        ahb_resets++;
      end
    endcase
  endtask

  // Bus traffic against the resets
  // RELOCK writes are left out unless asked for, because lanes that hunt
  // again every few hundred nanoseconds never pass a frame
  logic traffic_on     = 1'b0;
  logic traffic_busy   = 1'b0;
  logic traffic_relock = 1'b0;
  int   restored       = 0;

  task automatic traffic_step();
    int choice;
    if (restored != ahb_resets) begin
      restored = ahb_resets;
      program_registers();
    end
    choice = random_below(64);
    if (choice < 36)
      plain_read(REG_REPLAY_DATA);
    else if (choice < 44)
      plain_write(REG_REPLAY_INDEX, 32'(random_below(REGION_COLUMNS)));
    else if (choice < 50)
      plain_write(REG_V_TIMEOUT, 32'(TIMEOUT + random_below(2)));
    else if (choice < 52 && traffic_relock)
      plain_write(REG_CTRL, CTRL_RELOCK);
    else
      plain_read(REG_STATUS);
    repeat (random_below(6))
      @(negedge ahb_hclk);
  endtask

  initial begin
    forever begin
      wait (traffic_on);
      traffic_busy = 1'b1;
      traffic_step();
      traffic_busy = 1'b0;
    end
  end

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait (!traffic_busy);
  endtask

  // AHB resets against the raster settings
  task automatic sweep_config();
    int offers;
    tb_note("sweep: AHB resets against the raster settings");
    traffic_on = 1'b1;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      offers = u_config_monitor.offers;
      wait (u_config_monitor.offers != offers);
      #(0.37 * step);
      pulse_reset(DOMAIN_AHB, 4 + step % 3);
      repeat (40)
        @(negedge ahb_hclk);
    end
    stop_traffic();
    program_registers();
  endtask

  // AHB resets against read requests and link events
  task automatic sweep_requests(input logic event_write);
    logic [31:0] rdata;
    logic        response;
    int          waits;
    string       what;
    what = event_write ? "RELOCK and WAKE events" : "REPLAY_DATA requests";
    tb_note($sformatf("sweep: AHB resets against %s", what));
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      program_registers();
      repeat (20)
        @(negedge ahb_hclk);
      fork
        begin
          #(0.37 * step);
          pulse_reset(DOMAIN_AHB, 4 + step % 3);
        end
        if (event_write)
          ahb_access(1'b1, REG_CTRL, step % 2 ? CTRL_WAKE : CTRL_RELOCK, rdata, response, waits);
        else
          ahb_access(1'b0, REG_REPLAY_DATA, '0, rdata, response, waits);
      join
      repeat (40)
        @(negedge ahb_hclk);
    end
    program_registers();
  endtask

  // Link resets against the link counts. Every step first relocks the lanes,
  // so that ALIGN_LOSS and the snapshot behind it are not zero.
  task automatic sweep_link_counts();
    int offers;
    tb_note("sweep: link resets against the link counts");
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      wait_aligned(20.0);
      plain_write(REG_CTRL, CTRL_RELOCK);
      #300;
      wait_aligned(20.0);
      offers = u_link_counts_monitor.offers;
      wait (u_link_counts_monitor.offers != offers);
      #(0.29 * step);
      pulse_reset(DOMAIN_LINK, 4 + step % 4);
      #200;
    end
    wait_aligned(20.0);
  endtask

  // Pixel resets against the pixel counts and table answers. Each step
  // first cuts a frame on the port with a link reset, so that the underrun
  // count and the snapshot behind it are not zero.
  task automatic sweep_pix_counts();
    logic [31:0] errors;
    realtime     limit;
    int          offers;
    tb_note("sweep: pixel resets against the pixel counts and table answers");
    traffic_on = 1'b1;
    for (int step = 0; step < PIX_STEPS; step++) begin
      limit = $realtime + 80us;
      while (pix_de !== 1'b1 && $realtime < limit)
        @(negedge pix_clk);
      if (pix_de !== 1'b1)
        fault("no active line on the pixel port within 80 us");
      pulse_reset(DOMAIN_LINK, 4 + step % 4);

      // Wait for the underruns to reach LINE_ERRORS
      limit  = $realtime + 20us;
      errors = '0;
      while (errors[15:0] == '0 && $realtime < limit) begin
        #500;
        stop_traffic();
        reg_read(REG_LINE_ERRORS, errors);
        traffic_on = 1'b1;
      end
      if (errors[15:0] == '0)
        fault("no underrun counted after a link reset in an active frame");

      offers = u_pix_counts_monitor.offers;
      wait (u_pix_counts_monitor.offers != offers);
      #(0.61 * step);
      pulse_reset(DOMAIN_PIX, 4 + step % 4);
    end
    stop_traffic();
    program_registers();
  endtask

  // Resets of every domain at random points against all traffic
  task automatic sweep_random();
    domain_e domain;
    tb_note("sweep: resets of each domain at random points");
    traffic_relock = 1'b1;
    traffic_on     = 1'b1;
    for (int step = 0; step < RANDOM_RESETS; step++) begin
      domain = domain_e'(step % 3);
      #(real'(random_below(4000)) * 0.1 + 0.013 * step);
      pulse_reset(domain, 4 + random_below(5));
    end
    #1000;
    stop_traffic();
    traffic_relock = 1'b0;
    program_registers();
  endtask

  // Judge each handshake's deliveries
  task automatic monitor_case(input string name, input int violations, input int deliveries,
                              input int resets, input int met);
    int faults_before;
    faults_before = open_case();
    tb_note($sformatf("%s: %0d words delivered, %0d source end resets, %0d with a word in flight",
                      name, deliveries, resets, met));
    if (violations != 0)
      fault($sformatf("%s delivered %0d words that its source end never offered", name,
                      violations));
    if (deliveries == 0)
      fault($sformatf("%s delivered no word", name));
    if (resets == 0)
      fault($sformatf("the source end of %s was never reset", name));
    close_case($sformatf("handshake %s under resets", name), faults_before);
  endtask

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT);
    $display("FAIL time limit of %0.0f us reached", TIME_LIMIT / 1us);
    $display("reset crossing run aborted");
    $finish;
  end

  initial begin
    tb_note($sformatf("pixel period %0.4f ns", PIX_PERIOD_NS));
    bring_up();

    // Sweep the pixel reset across a waiting REPLAY_DATA read
    for (int quarters = 0; quarters <= OFFSETS_MAX; quarters++)
      offset_case(quarters);
    tb_note($sformatf("REPLAY_DATA reads that met a pixel reset: %0d error responses, %0d OKAY with the entry, %0d OKAY with other data",
                      outcome_error, outcome_entry, outcome_wrong));

    // Reset each domain against the handshakes
    feeding = 1'b1;
    sweep_config();
    sweep_requests(1'b0);
    sweep_requests(1'b1);
    sweep_link_counts();
    sweep_pix_counts();
    sweep_random();
    #2000;

    monitor_case("u_cdc_config", u_config_monitor.violations, u_config_monitor.deliveries,
                 u_config_monitor.source_resets, u_config_monitor.resets_in_flight);
    monitor_case("u_cdc_replay_request", u_request_monitor.violations,
                 u_request_monitor.deliveries, u_request_monitor.source_resets,
                 u_request_monitor.resets_in_flight);
    monitor_case("u_cdc_replay_answer", u_answer_monitor.violations, u_answer_monitor.deliveries,
                 u_answer_monitor.source_resets, u_answer_monitor.resets_in_flight);
    monitor_case("u_cdc_link_counts", u_link_counts_monitor.violations,
                 u_link_counts_monitor.deliveries, u_link_counts_monitor.source_resets,
                 u_link_counts_monitor.resets_in_flight);
    monitor_case("u_cdc_pix_counts", u_pix_counts_monitor.violations,
                 u_pix_counts_monitor.deliveries, u_pix_counts_monitor.source_resets,
                 u_pix_counts_monitor.resets_in_flight);
    monitor_case("u_cdc_link_event", u_link_event_monitor.violations,
                 u_link_event_monitor.deliveries, u_link_event_monitor.source_resets,
                 u_link_event_monitor.resets_in_flight);

    // Count any fault found between the cases
    if (fault_total() != case_faults) begin
      failed++;
      $display("case checks between the cases: FAIL %0d faults", fault_total() - case_faults);
    end
    $display("reset crossing run finished: %0d passed, %0d failed, %0d bench errors", passed,
             failed, error_count);
    $finish;
  end

endmodule

// Handshake word monitor

module handshake_monitor #(
  parameter int    WIDTH = 1,
  parameter string NAME  = "handshake"
) (
  input logic             src_clk,
  input logic             src_rst_n,
  input logic             src_valid,
  input logic             src_ready,
  input logic [WIDTH-1:0] src_data,
  input logic             dst_clk,
  input logic             dst_rst_n,
  input logic             dst_valid,
  input logic [WIDTH-1:0] dst_data
);

  timeunit 1ns;
  timeprecision 1fs;

  localparam int REPORT_LIMIT = 4;

  // The window holds the last word delivered, then every word offered since.
  // Words cross one at a time and in order, so a delivery must be one of them.
  logic [WIDTH-1:0] window [$];
  logic [WIDTH-1:0] last_offer       = '0;
  logic             in_flight        = 1'b0;
  logic             source_in_reset  = 1'b0;
  int               offers           = 0;
  int               deliveries       = 0;
  int               violations       = 0;
  int               source_resets    = 0;
  int               resets_in_flight = 0;

  // Record each word that the source end takes, and each reset of that end
  always @(posedge src_clk) begin
    if (!src_rst_n && !source_in_reset) begin
      source_resets++;
      if (in_flight)
        resets_in_flight++;
      in_flight = 1'b0;
    end
    source_in_reset = !src_rst_n;
    if (src_rst_n && src_valid && src_ready) begin
      window.push_back(src_data);
      last_offer = src_data;
      in_flight  = 1'b1;
      offers++;
    end
  end

  // Check each word that the far end delivers
  always @(posedge dst_clk) begin
    int found;
    if (dst_valid) begin
      deliveries++;
      in_flight = 1'b0;
      found     = -1;
      for (int k = 0; k < window.size(); k++) begin
        if (window[k] == dst_data) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        violations++;
        if (violations <= REPORT_LIMIT)
          $display("%12.3f ns  FAIL %s delivered %0h, which its source end did not offer (source end reset %0d, far end reset %0d)",
                   $realtime, NAME, dst_data, !src_rst_n, !dst_rst_n);
      end else begin
        repeat (found)
          void'(window.pop_front());
      end
    end
  end

endmodule
