--- a/tb/lyrebird_dprx_tb.sv
+++ b/tb/lyrebird_dprx_tb.sv
@@ -223,6 +223,28 @@
   always @(posedge pix_clk)
     pix_rise_ns = $realtime;
 
+  // Edge times for the Panel Replay interrupt checks
+  real ahb_rise_ns     = 0.0;
+  real hsync_rise_ns   = 0.0;
+  real replay_rise_ns  = 0.0;
+  real replay_fall_ns  = 0.0;
+  real standby_fall_ns = 0.0;
+
+  always @(posedge ahb_hclk)
+    ahb_rise_ns = $realtime;
+
+  always @(posedge pix_hsync)
+    hsync_rise_ns = $realtime;
+
+  always @(posedge pix_replay)
+    replay_rise_ns = $realtime;
+
+  always @(negedge pix_replay)
+    replay_fall_ns = $realtime;
+
+  always @(negedge phy_standby)
+    standby_fall_ns = $realtime;
+
   // Port checks in the pixel domain
   always @(negedge pix_clk) begin
     pix_cycles++;
@@ -907,6 +929,362 @@
     reg_expect(REG_STATUS, 32'h1F, 32'h7FF);
   endtask
 
+  // Panel Replay interrupts
+
+  localparam logic [31:0] IRQ_REPLAY_BITS = IRQ_REPLAY_ENTRY | IRQ_REPLAY_EXIT;
+
+  function automatic string sampling_text(input logic sampled);
+    if (sampled)
+      return "sampled by ahb_hclk";
+    return "between two ahb_hclk edges";
+  endfunction
+
+  // Send a frame with a Panel Replay SDP after it, and wait for the link to sleep
+  task automatic request_replay();
+    logic [127:0] word [3];
+
+    sdp_words({8'h00, 8'h00, SDP_PANEL_REPLAY, 8'h00}, {176'h0, 16'hA501}, '0, '0, '0, word[0],
+              word[1], word[2]);
+    send_frame(new_frame(), 1);
+    u_source.queue_sdp(word[0], word[1], word[2]);
+    standby_allowed = 1'b1;
+    wait_signal("phy_standby", 1'b1, 40.0);
+    lock_expected = 1'b0;
+  endtask
+
+  // Wait for the lanes after a wake, and start the next frame
+  task automatic relock_after_wake();
+    wait_signal("phy_standby", 1'b0, 1.0);
+    standby_allowed = 1'b0;
+    wait_aligned(20.0);
+    lock_expected = 1'b1;
+    u_source.queue_blank(1);
+  endtask
+
+  task automatic wait_replay(input logic level, input real timeout_us);
+    real limit;
+    limit = $realtime + timeout_us * 1000.0;
+    while (pix_replay !== level) begin
+      @(negedge pix_clk);
+      if ($realtime > limit) begin
+        tb_error($sformatf("pix_replay did not go to %0d within %0.1f us", level, timeout_us));
+        return;
+      end
+    end
+  endtask
+
+  // Check irq once an event or write has had time to reach it
+  task automatic irq_expect(input logic level, input string message);
+    repeat (6)
+      @(negedge ahb_hclk);
+    if (irq !== level)
+      tb_error(message);
+  endtask
+
+  // Write 1 to bits 11 and 12 so that the write ends at the third ahb_hclk edge after the next
+  // pix_replay edge, where that edge sets its bit. The event's bit must stay set and the other
+  // clear, and irq must rise at the next edge.
+  task automatic clear_at_event(input logic level, input logic [31:0] event_bit);
+    logic [31:0] data;
+    logic        response;
+    int          waits;
+    int          plain_waits;
+    real         edge_ns;
+
+    wait_replay(level, 60.0);
+    edge_ns = level ? replay_rise_ns : replay_fall_ns;
+    if (ahb_rise_ns <= edge_ns)
+      @(posedge ahb_hclk);
+    @(negedge ahb_hclk);
+    ahb_access(1'b1, REG_IRQ_STATUS, IRQ_REPLAY_BITS, SIZE_WORD, 1'b1, data, response, waits,
+               plain_waits);
+    if (response || waits != 0)
+      tb_error("IRQ_STATUS write at the event did not complete at once");
+    @(posedge ahb_hclk);
+    #(AHB_PERIOD_NS / 4.0);
+    if (irq)
+      tb_error("irq rose before the event's bit was set");
+    @(posedge ahb_hclk);
+    #(AHB_PERIOD_NS / 4.0);
+    if (!irq)
+      tb_error("irq did not rise one cycle after the event that met the write");
+    reg_expect(REG_IRQ_STATUS, event_bit, IRQ_REPLAY_BITS);
+    tb_note($sformatf("pix_replay %s: a write of 1 in the cycle of the event left bit %0d set",
+                      level ? "rose" : "fell", level ? 11 : 12));
+  endtask
+
+  // Hold the pixel domain in reset and release it in a cycle that starts Panel Replay again with
+  // an ahb_hclk edge inside its first pixel cycle or without one. Assert the reset again one and
+  // a half pixel cycles ahead of that start, so that pix_replay is high for one pixel cycle.
+  task automatic cut_at_entry(input real delay_ns, input logic sampled);
+    logic [31:0] data;
+    real         rise_ns;
+    real         edge_ns;
+    logic        edge_within;
+
+    @(negedge pix_clk);
+    pix_rst_n = 1'b0;
+    wait_replay(1'b0, 0.1);
+    repeat (8)
+      @(negedge ahb_hclk);
+    reg_write(REG_IRQ_STATUS, IRQ_REPLAY_BITS);
+
+    // Pick the release cycle from where the next entry falls against ahb_hclk
+    do begin
+      @(negedge pix_clk);
+      rise_ns = $realtime + delay_ns;
+      edge_ns = ahb_rise_ns + $ceil((rise_ns - ahb_rise_ns) / AHB_PERIOD_NS) * AHB_PERIOD_NS;
+      edge_within = (edge_ns < rise_ns + PIX_PERIOD_NS);
+    end while (edge_within != sampled);
+    pix_rst_n = 1'b1;
+    repeat (int'(delay_ns / PIX_PERIOD_NS - 1.5))
+      @(negedge pix_clk);
+    pix_rst_n = 1'b0;
+
+    // One pixel cycle, reported by both bits or by neither
+    repeat (6)
+      @(negedge ahb_hclk);
+    if (replay_rise_ns - rise_ns > 0.01 || rise_ns - replay_rise_ns > 0.01 ||
+        int'((replay_fall_ns - replay_rise_ns) / PIX_PERIOD_NS) != 1)
+      tb_error("pixel reset at the entry did not leave pix_replay high for one pixel cycle");
+    reg_read(REG_IRQ_STATUS, data);
+    tb_note($sformatf("pixel reset at the entry: high for one cycle, %s, bits 12 and 11 read %b",
+                      sampling_text(sampled), data[12:11]));
+    if (data[12:11] != {2{sampled}})
+      tb_error($sformatf("bits 12 and 11 read %b, expected %b", data[12:11], {2{sampled}}));
+
+    // Let Panel Replay start again
+    @(negedge pix_clk);
+    pix_rst_n = 1'b1;
+    wait_replay(1'b1, 5.0);
+  endtask
+
+  // Aim a WAKE so that phy_standby falls a number of pixel cycles before pix_replay rises at
+  // the start of the stretch. Return how many pixel cycles pix_replay was high (0 if it never
+  // rose) and the two bits that reported it.
+  task automatic wake_at_entry(input real lead, inout real offset_ns, output int length,
+                               output logic [1:0] bits);
+    logic [31:0] data;
+    logic        response;
+    int          waits;
+    int          plain_waits;
+    int          frame;
+    int          expected;
+    real         start_ns;
+    real         rise_ns;
+    real         target_ns;
+    real         write_ns;
+    real         edge_ns;
+    real         fall_ns;
+    logic        sampled;
+    string       outcome;
+
+    reg_write(REG_IRQ_STATUS, IRQ_REPLAY_BITS);
+    frame    = u_monitor.frames_started + 1;
+    start_ns = $realtime;
+    request_replay();
+
+    // Predict the entry from the start of the last line before the stretch
+    wait_display_line(frame, v_total_min - 1, 80.0);
+    rise_ns   = hsync_rise_ns + (H_TOTAL + 1) * PIX_PERIOD_NS;
+    target_ns = rise_ns - lead * PIX_PERIOD_NS;
+
+    // Start the write in the AHB cycle that brings phy_standby down nearest the target
+    do
+      @(negedge ahb_hclk);
+    while ($realtime + offset_ns < target_ns - AHB_PERIOD_NS / 2.0);
+    write_ns = $realtime;
+    ahb_access(1'b1, REG_CTRL, 32'h1, SIZE_WORD, 1'b1, data, response, waits, plain_waits);
+    if (response || waits != 0)
+      tb_error("WAKE write did not complete at once");
+    wait_signal("phy_standby", 1'b0, 0.1);
+    offset_ns = standby_fall_ns - write_ns;
+
+    // pix_replay must fall at the fourth pixel clock edge after phy_standby
+    repeat (8)
+      @(negedge pix_clk);
+    edge_ns  = pix_rise_ns - ($ceil((pix_rise_ns - standby_fall_ns) / PIX_PERIOD_NS) - 1.0) *
+               PIX_PERIOD_NS;
+    fall_ns  = edge_ns + 3.0 * PIX_PERIOD_NS;
+    expected = (fall_ns > rise_ns) ? int'((fall_ns - rise_ns) / PIX_PERIOD_NS) : 0;
+    length   = 0;
+    if (replay_rise_ns > start_ns) begin
+      length = int'((replay_fall_ns - replay_rise_ns) / PIX_PERIOD_NS);
+      if (replay_rise_ns - rise_ns > 0.01 || rise_ns - replay_rise_ns > 0.01)
+        tb_error($sformatf("pix_replay rose at %0.3f ns, expected %0.3f ns", replay_rise_ns,
+                           rise_ns));
+    end
+    if (length != expected)
+      tb_error($sformatf("pix_replay high for %0d pixel cycles, expected %0d", length, expected));
+
+    // Both bits report the interval if an ahb_hclk edge falls inside it, and neither if not
+    sampled = 1'b0;
+    if (length > 0) begin
+      edge_ns = ahb_rise_ns + $ceil((replay_rise_ns - ahb_rise_ns) / AHB_PERIOD_NS) *
+                AHB_PERIOD_NS;
+      sampled = (edge_ns < replay_fall_ns);
+    end
+    repeat (4)
+      @(negedge ahb_hclk);
+    reg_read(REG_IRQ_STATUS, data);
+    bits = data[12:11];
+    if (length == 0)
+      outcome = "pix_replay stayed low";
+    else
+      outcome = $sformatf("high for %0d pixel cycles, %s", length, sampling_text(sampled));
+    tb_note($sformatf("WAKE %0.2f pixel cycles before the entry: %s, bits 12 and 11 read %b",
+                      (rise_ns - standby_fall_ns) / PIX_PERIOD_NS, outcome, bits));
+    if (bits != {2{sampled}})
+      tb_error($sformatf("bits 12 and 11 read %b, expected %b", bits, {2{sampled}}));
+    relock_after_wake();
+  endtask
+
+  // Panel Replay entry and end interrupts: resets and BIST during Panel Replay, clears that
+  // meet their event, and WAKE writes that meet the entry
+  task automatic run_replay_irq();
+    localparam int AIMED_TRIES = 8;
+    logic [31:0] data;
+    logic        response;
+    int          waits;
+    int          plain_waits;
+    real         released_ns;
+    real         entry_delay_ns;
+    real         offset_ns;
+    int          length;
+    logic [1:0]  bits;
+    logic        one_cycle;
+
+    // The Panel Replay run cuts its replay with AHB resets, after which no entry is reported
+    run_replay();
+    watchdog_us = 700.0;
+    reg_expect(REG_IRQ_STATUS, IRQ_REPLAY_EXIT, IRQ_REPLAY_BITS);
+    tb_note("Panel Replay run: end reported, no entry after its AHB resets");
+
+    // Bits 11 and 12 of IRQ_ENABLE are writable, the bits above them read 0
+    irq_allowed = 1'b1;
+    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    reg_expect(REG_IRQ_ENABLE, 32'h1FFF);
+    reg_write(REG_IRQ_ENABLE, IRQ_REPLAY_ENTRY);
+    reg_expect(REG_IRQ_ENABLE, IRQ_REPLAY_ENTRY);
+    reg_expect(REG_IRQ_STATUS, IRQ_REPLAY_EXIT, 32'hFFFF_F800);
+    irq_expect(1'b0, "irq high with only a disabled bit set");
+
+    // Entry meets a write of 1 to both bits
+    request_replay();
+    clear_at_event(1'b1, IRQ_REPLAY_ENTRY);
+    reg_write(REG_IRQ_ENABLE, IRQ_REPLAY_EXIT);
+    irq_expect(1'b0, "irq still high after bit 11 was disabled");
+
+    // Pixel reset: Panel Replay ends, and starts again once the domain is out of reset
+    @(negedge pix_clk);
+    pix_rst_n = 1'b0;
+    tb_note("pixel reset asserted during Panel Replay");
+    wait_replay(1'b0, 0.1);
+    irq_expect(1'b1, "irq low after the pixel reset ended Panel Replay");
+    reg_expect(REG_IRQ_STATUS, IRQ_REPLAY_BITS, IRQ_REPLAY_BITS);
+    reg_write(REG_IRQ_STATUS, IRQ_REPLAY_BITS);
+    irq_expect(1'b0, "irq still high after bit 12 was cleared");
+    @(negedge pix_clk);
+    pix_rst_n   = 1'b1;
+    released_ns = $realtime;
+    wait_replay(1'b1, 5.0);
+    tb_note($sformatf("Panel Replay entered again %0.0f ns after the pixel reset",
+                      replay_rise_ns - released_ns));
+    irq_expect(1'b0, "irq high for a disabled bit");
+    reg_expect(REG_IRQ_STATUS, IRQ_REPLAY_ENTRY, IRQ_REPLAY_BITS);
+
+    // Pixel resets as Panel Replay starts again, between two ahb_hclk edges and across one
+    entry_delay_ns = replay_rise_ns - released_ns;
+    cut_at_entry(entry_delay_ns, 1'b0);
+    cut_at_entry(entry_delay_ns, 1'b1);
+    reg_write(REG_IRQ_STATUS, IRQ_REPLAY_EXIT);
+    irq_expect(1'b0, "irq still high after bit 12 was cleared");
+    reg_expect(REG_IRQ_STATUS, IRQ_REPLAY_ENTRY, IRQ_REPLAY_BITS);
+
+    // BIST: Panel Replay ends, its end meets a write of 1 to both bits, and it starts again
+    // once mbist_en falls
+    @(negedge ahb_hclk);
+    mbist_en = 1'b1;
+    tb_note("mbist_en high during Panel Replay");
+    clear_at_event(1'b0, IRQ_REPLAY_EXIT);
+    repeat (20)
+      @(negedge ahb_hclk);
+    mbist_en    = 1'b0;
+    released_ns = $realtime;
+    wait_replay(1'b1, 5.0);
+    tb_note($sformatf("Panel Replay entered again %0.0f ns after mbist_en fell",
+                      replay_rise_ns - released_ns));
+    irq_expect(1'b1, "irq low with bit 12 set and enabled");
+    reg_expect(REG_IRQ_STATUS, IRQ_REPLAY_BITS, IRQ_REPLAY_BITS);
+    reg_write(REG_IRQ_STATUS, IRQ_REPLAY_BITS);
+    irq_expect(1'b0, "irq still high after both bits were cleared");
+
+    // AHB reset: the first sample of pix_replay after it sets no bit
+    @(negedge ahb_hclk);
+    ahb_hresetn = 1'b0;
+    tb_note("AHB reset asserted during Panel Replay");
+    repeat (20)
+      @(negedge ahb_hclk);
+    ahb_hresetn = 1'b1;
+    ahb_access(1'b0, REG_IRQ_STATUS, '0, SIZE_WORD, 1'b1, data, response, waits, plain_waits);
+    if (response || data != 0)
+      tb_error($sformatf("IRQ_STATUS read in the first cycle after AHB reset: %s, %08h",
+                         response_name(response), data));
+    repeat (8)
+      @(negedge ahb_hclk);
+    reg_expect(REG_STATUS, 32'h080, 32'h080);
+    reg_expect(REG_IRQ_STATUS, 0);
+    tb_note("AHB reset released during Panel Replay, no bit set");
+    reg_write(REG_V_ACTIVE, 32'(v_active));
+    reg_write(REG_V_TOTAL_MIN, 32'(v_total_min));
+    reg_write(REG_V_TIMEOUT, 32'(v_timeout));
+
+    // Link reset: the request is dropped, so Panel Replay ends and is not entered again
+    reg_write(REG_IRQ_ENABLE, IRQ_REPLAY_EXIT);
+    @(negedge link_clk);
+    link_rst_n = 1'b0;
+    tb_note("link reset asserted during Panel Replay");
+    wait_replay(1'b0, 0.1);
+    irq_expect(1'b1, "irq low after the link reset ended Panel Replay");
+    #60;
+    @(negedge link_clk);
+    link_rst_n      = 1'b1;
+    standby_allowed = 1'b0;
+    #2000;
+    if (pix_replay)
+      tb_error("Panel Replay entered again after a link reset");
+    reg_expect(REG_IRQ_STATUS, IRQ_REPLAY_EXIT, IRQ_REPLAY_BITS);
+    reg_write(REG_IRQ_STATUS, IRQ_REPLAY_BITS);
+    reg_write(REG_IRQ_ENABLE, 0);
+    irq_expect(1'b0, "irq still high after bit 12 was cleared");
+    wait_aligned(20.0);
+    lock_expected = 1'b1;
+    u_source.queue_blank(1);
+
+    // WAKE after the entry, well before it, as it starts, and then aimed at the last pixel
+    // cycle before it until Panel Replay lasts one pixel cycle. The source runs fast so that
+    // the link clock drifts against the AHB clock between tries, since with the two in step
+    // every WAKE would land at the same phase of ahb_hclk.
+    set_source_ppm(150.0);
+    offset_ns = 6.5;
+    one_cycle = 1'b0;
+    for (int trial = 0; trial < AIMED_TRIES + 3 && !one_cycle; trial++) begin
+      case (trial)
+        0:       wake_at_entry(-8.0, offset_ns, length, bits);
+        1:       wake_at_entry(3.5, offset_ns, length, bits);
+        2:       wake_at_entry(1.5, offset_ns, length, bits);
+        default: wake_at_entry(2.5, offset_ns, length, bits);
+      endcase
+      one_cycle = (length == 1);
+    end
+    if (!one_cycle)
+      tb_error("no WAKE left Panel Replay one pixel cycle long");
+
+    send_frames(1, 10);
+    wait_clean(u_monitor.expected.size(), 80.0);
+    reg_expect(REG_STATUS, 32'h1F, 32'h7FF);
+  endtask
+
   // Frames at the 240 Hz and 48 Hz ends, the source 400 ppm fast and then 400 ppm slow
   task automatic run_adaptive();
     localparam int BLANK_240 = 10;
@@ -1047,6 +1425,9 @@
     #1000;
     reg_expect(REG_EVENTS, 1, 32'hFFFF);
     reg_expect(REG_IRQ_STATUS, IRQ_TIMEOUT, IRQ_TIMEOUT);
+
+    // The forced frame's pix_replay sets both replay bits
+    reg_expect(REG_IRQ_STATUS, IRQ_REPLAY_BITS, IRQ_REPLAY_BITS);
   endtask
 
   // Maximum lane skew with faults on single lanes and a relock request
@@ -1437,6 +1818,7 @@
       "reset_pix":  run_reset_pix();
       "reset_ahb":  run_reset_ahb();
       "replay":     run_replay();
+      "replay_irq": run_replay_irq();
       "adaptive":   run_adaptive();
       "hsync_edge": run_hsync_edge();
       "timeout":    run_timeout();
--- a/model/dprx_model_pkg.sv
+++ b/model/dprx_model_pkg.sv
@@ -91,6 +91,8 @@
   localparam logic [31:0] IRQ_PARITY            = 32'h100;
   localparam logic [31:0] IRQ_BIST_DONE         = 32'h200;
   localparam logic [31:0] IRQ_FRAME             = 32'h400;
+  localparam logic [31:0] IRQ_REPLAY_ENTRY      = 32'h800;
+  localparam logic [31:0] IRQ_REPLAY_EXIT       = 32'h1000;
 
   // Content of one source frame. A patched frame replaces one region column
   // with other content, so that the replay tracker sees both flag values.
