// Forced frame recovery testbench

module forced_frame_tb;

  import dprx_model_pkg::*;
  import dprx_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1fs;

  localparam real PIX_PERIOD_NS  = 0.9567;
  localparam real AHB_PERIOD_NS  = 2.0;
  localparam real LINK_PERIOD_NS = 1.0;

  // Raster settings and source frames
  localparam int ACTIVE_LINES    = 8;
  localparam int TOTAL_MIN_LINES = 16;
  localparam int TIMEOUT_LINES   = 40;
  localparam int BLANK_LINES     = 30;
  localparam int FRAME_LINES     = ACTIVE_LINES + BLANK_LINES;

  // Resume points and frames per case
  localparam int FIRST_RESUME     = 6;
  localparam int LAST_RESUME      = 10;
  localparam int LONE_RESUME      = 8;
  localparam int FOLLOWING_FRAMES = 5;
  localparam int MAX_FRAMES       = 64;

  // Start the first resumed line 0.4 lines into its raster line. Its first
  // word then reaches the line buffer well inside that line, after the link's
  // few tens of nanoseconds.
  localparam real RESUME_FRACTION = 0.4;

  // A shown frame's first active line must follow its first source line
  // within this many raster lines
  localparam real SHOW_LINES_MAX = 2.0;

  // Read the counts this long after their event, because the registers hold
  // a copy that lags the pixel domain
  localparam real COPY_SETTLE_NS = 1000.0;

  // Line lengths from the model, which the fast grade's copy changes
  localparam real     LINE_NS         = H_TOTAL * PIX_PERIOD_NS;
  localparam real     SOURCE_LINE_NS  = SOURCE_LINE_CYCLES * LINK_PERIOD_NS;
  localparam real     SOURCE_FRAME_NS = FRAME_LINES * SOURCE_LINE_NS;
  localparam realtime TIME_LIMIT      = 4ms;

  localparam logic [2:0]  SIZE_WORD = 3'b010;
  localparam logic [31:0] SEED_BASE = 32'hF0CE_0000;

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

  // Source frames in the order queued
  frame_t  frames [MAX_FRAMES];
  int      frames_queued = 0;
  int      frames_sent   = 0;
  realtime sent_ns [MAX_FRAMES];
  int      shown_times [MAX_FRAMES];
  realtime shown_ns [MAX_FRAMES];
  int      lines_seen [MAX_FRAMES];
  int      bad_pairs [MAX_FRAMES];

  initial begin
    for (int k = 0; k < MAX_FRAMES; k++) begin
      sent_ns[k]     = 0.0;
      shown_times[k] = 0;
      shown_ns[k]    = 0.0;
      lines_seen[k]  = 0;
      bad_pairs[k]   = 0;
    end
  end

  task automatic queue_source_frame(output int number);
    number = frames_queued;
    if (number >= MAX_FRAMES) begin
      fault("more source frames than the bench can follow");
      return;
    end
    frames[number] = frame_of(SEED_BASE + 32'(number));
    frames_queued++;
    u_source.queue_frame(frames[number], ACTIVE_LINES);
    u_source.queue_blank(BLANK_LINES);
  endtask

  // Note when the source sends each frame's first line
  always @(posedge link_clk)
    while (frames_sent < u_source.frames_started && frames_sent < MAX_FRAMES) begin
      sent_ns[frames_sent] = $realtime;
      frames_sent++;
    end

  // Follow the pixel port
  localparam int PORT_FORCED  = -1;
  localparam int PORT_NONE    = -2;
  localparam int PORT_UNKNOWN = -3;

  int      forced_seen      = 0;
  realtime forced_ns        = 0.0;
  int      forced_bad_pairs = 0;
  int      port_frame       = PORT_NONE;
  int      port_line        = 0;
  int      port_pair        = 0;
  logic    last_de          = 1'b0;
  logic    last_vsync       = 1'b0;
  logic    last_replay      = 1'b0;

  function automatic int frame_with_first_pair(input logic [59:0] pair);
    for (int k = 0; k < frames_queued; k++)
      if (pixel_pair(frames[k], 0, 0) == pair)
        return k;
    return PORT_UNKNOWN;
  endfunction

  always @(negedge pix_clk) begin
    logic [59:0] expected;

    // Mark a forced frame by its pix_replay
    if (pix_replay && !last_replay) begin
      forced_seen++;
      forced_ns = $realtime;
      tb_note("pix_replay high, forced frame starts");
    end

    // Start each frame's active lines again after its sync
    if (pix_vsync && !last_vsync)
      port_line = 0;

    // Find the frame that the first active line shows
    if (pix_de && !last_de) begin
      port_pair = 0;
      if (port_line == 0) begin
        if (pix_replay) begin
          port_frame       = PORT_FORCED;
          forced_bad_pairs = 0;
        end else begin
          port_frame = frame_with_first_pair(pix_data);
          if (port_frame == PORT_UNKNOWN) begin
            fault($sformatf("first active line starts with %015h, which matches no source frame",
                            pix_data));
          end else begin
            shown_times[port_frame]++;
            shown_ns[port_frame] = $realtime;
            tb_note($sformatf("source frame %0d shown", port_frame));
          end
        end
      end else if (port_line >= ACTIVE_LINES) begin
        fault($sformatf("active line %0d in a frame of %0d", port_line, ACTIVE_LINES));
      end
    end

    // Compare each pixel pair
    if (pix_de) begin
      if (port_frame == PORT_FORCED)
        expected = '0;
      else if (port_frame >= 0)
        expected = pixel_pair(frames[port_frame], port_line, port_pair);
      if ((port_frame == PORT_FORCED || port_frame >= 0) && pix_data !== expected) begin
        if (port_frame >= 0 && bad_pairs[port_frame] == 0)
          fault($sformatf("frame %0d line %0d pair %0d reads %015h, expected %015h", port_frame,
                          port_line, port_pair, pix_data, expected));
        else if (port_frame == PORT_FORCED && forced_bad_pairs == 0)
          fault($sformatf("forced frame line %0d pair %0d reads %015h, expected zero", port_line,
                          port_pair, pix_data));
        if (port_frame >= 0)
          bad_pairs[port_frame]++;
        else
          forced_bad_pairs++;
      end
      port_pair++;
    end

    // Close the line
    if (!pix_de && last_de) begin
      if (port_pair != H_ACTIVE)
        fault($sformatf("active line %0d held pix_de for %0d cycles, expected %0d", port_line,
                        port_pair, H_ACTIVE));
      if (port_frame >= 0)
        lines_seen[port_frame]++;
      port_line++;
    end

    last_de     = pix_de;
    last_vsync  = pix_vsync;
    last_replay = pix_replay;
  end

  // One AHB transfer through the master
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic response);
    u_ahb.request_write   = write;
    u_ahb.request_address = address;
    u_ahb.request_wdata   = wdata;
    u_ahb.request_size    = SIZE_WORD;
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
      fault($sformatf("write to %03h got an error response", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic response;
    ahb_access(1'b0, address, '0, data, response);
    if (response)
      fault($sformatf("read of %03h got an error response", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fault($sformatf("register %03h reads %08h, expected %08h", address, data, value));
  endtask

  // Wait for a frame to finish at the port, or give up at a time
  task automatic wait_shown(input int number, input realtime limit_ns);
    while (lines_seen[number] < ACTIVE_LINES && $realtime < limit_ns)
      @(negedge pix_clk);
  endtask

  // Reset every domain, program the short raster and show a first frame
  task automatic bring_up();
    logic [31:0] status;
    realtime     limit_ns;
    int          faults_before;
    int          primer;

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

    // Program the raster
    reg_write(REG_V_ACTIVE, ACTIVE_LINES);
    reg_write(REG_V_TOTAL_MIN, TOTAL_MIN_LINES);
    reg_write(REG_V_TIMEOUT, TIMEOUT_LINES);
    reg_expect(REG_V_ACTIVE, ACTIVE_LINES);
    reg_expect(REG_V_TOTAL_MIN, TOTAL_MIN_LINES);
    reg_expect(REG_V_TIMEOUT, TIMEOUT_LINES);
    tb_note($sformatf("V_ACTIVE %0d, V_TOTAL_MIN %0d, V_TIMEOUT %0d", ACTIVE_LINES,
                      TOTAL_MIN_LINES, TIMEOUT_LINES));

    // Wait for the lanes
    limit_ns = $realtime + 20us;
    reg_read(REG_STATUS, status);
    while ((status & 32'h1F) != 32'h1F && $realtime < limit_ns) begin
      #100;
      reg_read(REG_STATUS, status);
    end
    if ((status & 32'h1F) != 32'h1F)
      fault($sformatf("lanes not locked and aligned within 20 us (STATUS %08h)", status));
    else
      tb_note("lanes locked and aligned");

    // Send one frame, which also loads the raster settings
    u_source.queue_blank(1);
    queue_source_frame(primer);
    limit_ns = $realtime + 20 * LINE_NS;
    wait_shown(primer, limit_ns);
    if (shown_times[primer] != 1 || lines_seen[primer] != ACTIVE_LINES || bad_pairs[primer] != 0)
      fault($sformatf("first frame shown %0d times, %0d lines, %0d wrong pairs", shown_times[primer],
                      lines_seen[primer], bad_pairs[primer]));
    close_case("first frame shown", faults_before);
  endtask

  // Take the timeout count and clear its interrupt bit
  task automatic events_start(output logic [31:0] events);
    logic [31:0] irq_status;
    reg_read(REG_EVENTS, events);
    reg_write(REG_IRQ_STATUS, IRQ_TIMEOUT);
    reg_read(REG_IRQ_STATUS, irq_status);
    if (irq_status & IRQ_TIMEOUT)
      fault("IRQ_STATUS timeout bit still set after its clear");
  endtask

  // Check the timeouts counted since events_start
  task automatic events_expect(input logic [31:0] events_before, input int timeouts);
    logic [31:0] events_after;
    logic [31:0] irq_status;
    #(COPY_SETTLE_NS);
    reg_read(REG_EVENTS, events_after);
    reg_read(REG_IRQ_STATUS, irq_status);
    tb_note($sformatf("EVENTS timeouts %0d before, %0d after, IRQ_STATUS %08h",
                      events_before[15:0], events_after[15:0], irq_status));
    if (events_after[15:0] - events_before[15:0] != 16'(timeouts))
      fault($sformatf("EVENTS counted %0d timeouts, expected %0d",
                      events_after[15:0] - events_before[15:0], timeouts));
    if (!(irq_status & IRQ_TIMEOUT))
      fault("IRQ_STATUS timeout bit not set");
  endtask

  // Let the source fall idle and wait for the raster to force a frame
  task automatic await_forced(output realtime start_ns, output int forced_before,
                              output logic found);
    realtime limit_ns;
    limit_ns = $realtime + SOURCE_FRAME_NS;
    while (u_source.items.size() != 0 && $realtime < limit_ns)
      @(negedge link_clk);
    if (u_source.items.size() != 0)
      fault("source still busy before the pause");
    forced_before = forced_seen;
    limit_ns = $realtime + (TIMEOUT_LINES + 2) * LINE_NS;
    while (forced_seen == forced_before && $realtime < limit_ns)
      @(negedge pix_clk);
    found    = (forced_seen != forced_before);
    start_ns = forced_ns;
    if (!found)
      fault($sformatf("no forced frame within %0d lines of the pause", TIMEOUT_LINES + 2));
  endtask

  // Stretch the source's next slot so that the next frame starts
  // RESUME_FRACTION into a given line of the forced frame. The source starts
  // a slot at a falling edge, so its progress is read at a rising one.
  task automatic resume_in_line(input realtime start_ns, input int resume_line);
    realtime target_ns;
    realtime edge_ns;
    int      remaining;
    int      delay;
    target_ns = start_ns + (real'(resume_line) + RESUME_FRACTION) * LINE_NS;
    @(posedge link_clk);
    remaining = u_source.slot_length - u_source.slot_cycle;
    edge_ns   = $realtime + LINK_PERIOD_NS / 2.0 + (remaining - 1) * LINK_PERIOD_NS;
    delay     = int'((target_ns - edge_ns) / LINK_PERIOD_NS);
    u_source.queue_delay(delay);
  endtask

  // Check that a frame came in its line of the forced frame and was dropped
  task automatic discard_expect(input realtime start_ns, input int number, input int resume_line);
    real sent_line;
    if (number >= frames_sent) begin
      fault($sformatf("frame %0d never sent", number));
      return;
    end
    sent_line = (sent_ns[number] - start_ns) / LINE_NS;
    tb_note($sformatf("frame %0d sent %0.2f lines into the forced frame", number, sent_line));
    if (int'($floor(sent_line)) != resume_line)
      fault($sformatf("frame %0d sent in line %0d of the forced frame, expected %0d", number,
                      int'($floor(sent_line)), resume_line));
    if (shown_times[number] != 0)
      fault($sformatf("frame %0d arrived inside the forced frame and was shown", number));
  endtask

  // Pause until the raster forces a frame, then send frames of FRAME_LINES
  // lines, the first starting in line resume_line of the forced frame. That
  // one is discarded, and every later one must be shown.
  task automatic resume_case(input int resume_line);
    logic [31:0] events_before;
    realtime     limit_ns;
    realtime     start_ns;
    real         sent_line;
    real         shown_lines;
    int          forced_before;
    int          first;
    int          number;
    int          faults_before;
    logic        found;

    faults_before = fault_total();
    tb_note($sformatf("resume in line %0d of the forced frame", resume_line));
    events_start(events_before);
    await_forced(start_ns, forced_before, found);
    if (!found) begin
      close_case($sformatf("resume in line %0d", resume_line), faults_before);
      return;
    end

    // Queue the discarded frame and the ones after it
    resume_in_line(start_ns, resume_line);
    queue_source_frame(first);
    for (int k = 0; k < FOLLOWING_FRAMES; k++)
      queue_source_frame(number);

    // Wait for the last frame to be sent and shown
    limit_ns = start_ns + (resume_line + 2 + (FOLLOWING_FRAMES * FRAME_LINES)) * SOURCE_LINE_NS;
    while (frames_sent <= number && $realtime < limit_ns)
      @(negedge link_clk);
    limit_ns = sent_ns[number] + (ACTIVE_LINES + 4) * LINE_NS;
    wait_shown(number, limit_ns);

    // Expect the one forced frame alone
    if (forced_seen - forced_before != 1)
      fault($sformatf("%0d frames forced at the port, expected 1", forced_seen - forced_before));
    events_expect(events_before, 1);
    discard_expect(start_ns, first, resume_line);

    // Check that every later frame was shown once, in full, soon after it came
    for (int k = first + 1; k <= number; k++) begin
      if (k >= frames_sent) begin
        fault($sformatf("frame %0d never sent", k));
        continue;
      end
      sent_line = (sent_ns[k] - start_ns) / LINE_NS;
      if (shown_times[k] == 0) begin
        fault($sformatf("frame %0d sent %0.2f lines after the forced frame start never shown", k,
                        sent_line));
        continue;
      end
      shown_lines = (shown_ns[k] - sent_ns[k]) / LINE_NS;
      tb_note($sformatf("frame %0d sent %0.2f lines after the forced frame start, shown %0.2f lines later",
                        k, sent_line, shown_lines));
      if (shown_times[k] != 1)
        fault($sformatf("frame %0d shown %0d times", k, shown_times[k]));
      if (shown_lines < 0.0 || shown_lines > SHOW_LINES_MAX)
        fault($sformatf("frame %0d shown %0.2f lines after it was sent, expected 0 to %0.1f", k,
                        shown_lines, SHOW_LINES_MAX));
      if (lines_seen[k] != ACTIVE_LINES)
        fault($sformatf("frame %0d showed %0d active lines, expected %0d", k, lines_seen[k],
                        ACTIVE_LINES));
      if (bad_pairs[k] != 0)
        fault($sformatf("frame %0d had %0d wrong pixel pairs", k, bad_pairs[k]));
    end
    close_case($sformatf("resume in line %0d", resume_line), faults_before);
  endtask

  // Send the discarded frame alone. The next forced frame must then start
  // V_TIMEOUT lines after the line in which it arrived, taking either end of
  // that line as its arrival.
  task automatic lone_discard_case(input int resume_line);
    logic [31:0] events_before;
    realtime     limit_ns;
    realtime     start_ns;
    real         next_line;
    int          forced_before;
    int          number;
    int          faults_before;
    logic        found;

    faults_before = fault_total();
    tb_note($sformatf("one frame in line %0d of the forced frame, then a pause", resume_line));
    events_start(events_before);
    await_forced(start_ns, forced_before, found);
    if (!found) begin
      close_case($sformatf("discarded frame alone in line %0d", resume_line), faults_before);
      return;
    end
    resume_in_line(start_ns, resume_line);
    queue_source_frame(number);

    // Wait for the next forced frame
    limit_ns = start_ns + (resume_line + TIMEOUT_LINES + 4) * LINE_NS;
    while (forced_seen - forced_before < 2 && $realtime < limit_ns)
      @(negedge pix_clk);
    if (forced_seen - forced_before < 2) begin
      fault($sformatf("no second forced frame within %0d lines", resume_line + TIMEOUT_LINES + 4));
    end else begin
      next_line = (forced_ns - start_ns) / LINE_NS;
      tb_note($sformatf("next forced frame %0.2f lines after the first", next_line));
      if (next_line < real'(resume_line + TIMEOUT_LINES) - 0.5 ||
          next_line > real'(resume_line + TIMEOUT_LINES) + 1.5)
        fault($sformatf("next forced frame %0.2f lines after the first, expected %0d or %0d",
                        next_line, resume_line + TIMEOUT_LINES, resume_line + TIMEOUT_LINES + 1));
    end
    events_expect(events_before, 2);
    discard_expect(start_ns, number, resume_line);
    close_case($sformatf("discarded frame alone in line %0d", resume_line), faults_before);
  endtask

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT);
    $display("FAIL time limit of %0.0f us reached", TIME_LIMIT / 1us);
    $display("forced frame run aborted");
    $finish;
  end

  initial begin
    real period_lines;

    tb_note($sformatf("pixel period %0.4f ns", PIX_PERIOD_NS));
    period_lines = SOURCE_FRAME_NS / LINE_NS;
    tb_note($sformatf("source line %0d link cycles, source frame %0.3f raster lines",
                      SOURCE_LINE_CYCLES, period_lines));

    // Refuse a source period outside the window that the cases rely on
    if (period_lines <= real'(TIMEOUT_LINES - TOTAL_MIN_LINES) || period_lines >= real'(TIMEOUT_LINES))
      fault($sformatf("source frame of %0.3f lines lies outside %0d to %0d lines", period_lines,
                      TIMEOUT_LINES - TOTAL_MIN_LINES, TIMEOUT_LINES));

    bring_up();
    for (int line = FIRST_RESUME; line <= LAST_RESUME; line++)
      resume_case(line);
    lone_discard_case(LONE_RESUME);

    // Count any fault found between the cases
    if (fault_total() != case_faults) begin
      failed++;
      $display("case checks between the cases: FAIL (%0d faults)", fault_total() - case_faults);
    end
    $display("forced frame run finished: %0d passed, %0d failed, %0d bench errors", passed, failed,
             error_count);
    $finish;
  end

endmodule
