--- a/model/dprx_model_pkg.sv
+++ b/model/dprx_model_pkg.sv
@@ -267,10 +267,6 @@
     return (count == 16'hFFFF) ? count : count + 16'd1;
   endfunction
 
-  function automatic logic [7:0] saturating_add8(input logic [7:0] count);
-    return (count == 8'hFF) ? count : count + 8'd1;
-  endfunction
-
   // Predict the decoder's fields and counts after one received SDP
   function automatic void sdp_predict(inout sdp_state_t state, input logic [127:0] word0,
                                       input logic [127:0] word1, input logic [127:0] word2);
@@ -306,10 +302,10 @@
     // Publish the fields of a good packet
     if (header[15:8] == SDP_ADAPTIVE_SYNC) begin
       state.as_fields = data0[63:0];
-      state.as_count  = saturating_add8(state.as_count);
+      state.as_count  = state.as_count + 8'd1;
     end else if (header[15:8] == SDP_PANEL_REPLAY) begin
       state.pr_fields      = data0[31:0];
-      state.pr_count       = saturating_add8(state.pr_count);
+      state.pr_count       = state.pr_count + 8'd1;
       state.replay_request = data0[0];
     end
   endfunction
--- a/tb/dprx_tb_source.sv
+++ b/tb/dprx_tb_source.sv
@@ -31,7 +31,8 @@
     logic [15:0] line;
     logic        last;
     logic [31:0] cycles;
-    logic [1:0]  extra_words;
+    logic [10:0] extra_words;
+    logic [8:0]  packets;
     logic        placed;
     logic [1:0]  position;
   } line_item_t;
@@ -117,6 +118,7 @@
     item             = '0;
     item.kind        = ITEM_BLANK;
     item.extra_words = 3;
+    item.packets     = 1;
     item.placed      = (position >= 0);
     item.position    = 2'(position);
     items.push_back(item);
@@ -125,6 +127,18 @@
     extra_queue.push_back(word2);
   endtask
 
+  // Queue SDPs back to back after one BS
+  task automatic queue_sdps(input logic [127:0] words [$]);
+    line_item_t item;
+    item             = '0;
+    item.kind        = ITEM_BLANK;
+    item.extra_words = 11'(words.size());
+    item.packets     = 9'(words.size() / 3);
+    items.push_back(item);
+    foreach (words[k])
+      extra_queue.push_back(words[k]);
+  endtask
+
   task automatic queue_symbol(input logic [127:0] word);
     line_item_t item;
     item             = '0;
@@ -187,8 +201,8 @@
         if (!asleep)
           pending.push_back(word);
       end
-      if (asleep && item.extra_words == 3)
-        sdp_sent++;
+      if (asleep)
+        sdp_sent += int'(item.packets);
       if (item.extra_words == 1)
         symbols_sent++;
     end
--- a/tb/lyrebird_dprx_tb.sv
+++ b/tb/lyrebird_dprx_tb.sv
@@ -1667,6 +1667,171 @@
     reg_expect(REG_ALIGN_LOSS, data + 32'h2_0000);
   endtask
 
+  // SDP counts through zero
+
+  localparam logic [31:0] IRQ_SDP_PACKETS = IRQ_AS_SDP | IRQ_PR_SDP;
+
+  // Packets in one line of vertical blanking, which then carries as many words as an active line
+  localparam int SDPS_PER_LINE = 320;
+
+  // Period of the counts' crossing after a link reset, in link cycles at the specified clocks
+  localparam int CROSSING_PERIOD = 16;
+
+  logic [127:0] sdp_line [$];
+  int           sdp_serial      = 0;
+  int           link_run_cycles = 0;
+
+  // Count link cycles since the link reset ended
+  always @(negedge link_clk)
+    link_run_cycles = link_rst_n ? link_run_cycles + 1 : 0;
+
+  // Add one good SDP to the line being built, and queue the line once it is full
+  task automatic add_sdp(input logic [7:0] kind, inout sdp_state_t sdp);
+    logic [127:0] word [3];
+    logic [191:0] bytes;
+
+    // Keep DB0 bit 0 of a Panel Replay SDP clear, so that it requests no Panel Replay
+    sdp_serial++;
+    bytes    = {6{mix32(32'(sdp_serial) + {kind, 24'h0})}};
+    bytes[0] = (kind == SDP_ADAPTIVE_SYNC);
+    sdp_words({8'h08, 8'h1D, kind, 8'h00}, bytes, '0, '0, '0, word[0], word[1], word[2]);
+    sdp_predict(sdp, word[0], word[1], word[2]);
+    for (int k = 0; k < 3; k++)
+      sdp_line.push_back(word[k]);
+    if (sdp_line.size() == 3 * SDPS_PER_LINE) begin
+      u_source.queue_sdps(sdp_line);
+      sdp_line.delete();
+    end
+  endtask
+
+  // Send SDPs of both kinds back to back, alternating while both last, and wait until they
+  // have reached the registers
+  task automatic send_sdps(input int adaptive, input int replay, inout sdp_state_t sdp);
+    int target;
+
+    target = u_source.sdp_sent + adaptive + replay;
+    for (int k = 0; k < adaptive || k < replay; k++) begin
+      if (k < adaptive)
+        add_sdp(SDP_ADAPTIVE_SYNC, sdp);
+      if (k < replay)
+        add_sdp(SDP_PANEL_REPLAY, sdp);
+    end
+    if (sdp_line.size() != 0)
+      u_source.queue_sdps(sdp_line);
+    sdp_line.delete();
+
+    while (u_source.sdp_sent < target)
+      #20;
+    #300;
+  endtask
+
+  // Check the SDP registers and interrupt bits 0 and 1, then clear the bits
+  task automatic sdp_expect(input sdp_state_t sdp, input logic [31:0] bits, input string step);
+    logic [31:0] status;
+
+    reg_expect(REG_SDP_COUNT, {16'h0, sdp.pr_count, sdp.as_count});
+    reg_expect(REG_AS_SDP0, sdp.as_fields[31:0]);
+    reg_expect(REG_AS_SDP1, sdp.as_fields[63:32]);
+    reg_expect(REG_PR_SDP0, sdp.pr_fields);
+    reg_read(REG_IRQ_STATUS, status);
+    if ((status & IRQ_SDP_PACKETS) != bits)
+      tb_error($sformatf("%s: IRQ_STATUS bits 1 and 0 read %b, expected %b", step, status[1:0],
+                         bits[1:0]));
+    if (irq != (bits != '0))
+      tb_error($sformatf("%s: irq is %0d", step, irq));
+    tb_note($sformatf("%s: SDP_COUNT %02h_%02h, IRQ_STATUS bits 1 and 0 read %b", step,
+                      sdp.pr_count, sdp.as_count, status[1:0]));
+
+    reg_write(REG_IRQ_STATUS, IRQ_SDP_PACKETS);
+    reg_expect(REG_IRQ_STATUS, 0, IRQ_SDP_PACKETS);
+  endtask
+
+  // Reset the link alone at a phase of the crossing
+  task automatic pulse_link_reset(input int phase);
+    lock_expected = 1'b0;
+    do
+      @(negedge link_clk);
+    while (link_run_cycles % CROSSING_PERIOD != phase);
+    link_rst_n = 1'b0;
+    tb_note($sformatf("link reset asserted at phase %0d of %0d", phase, CROSSING_PERIOD));
+    #60;
+    @(negedge link_clk);
+    link_rst_n = 1'b1;
+    wait_aligned(20.0);
+    lock_expected = 1'b1;
+  endtask
+
+  // The released sdp_ecc steps come first and leave both SDP counts non-zero. Each count
+  // then wraps through zero and sets its bit, and resets of the link, AHB and pixel domains,
+  // each with both counts non-zero, set neither bit.
+  task automatic run_sdp_wrap();
+    sdp_state_t  sdp;
+    logic [31:0] data;
+
+    run_sdp_ecc();
+    reg_write(REG_IRQ_ENABLE, IRQ_SDP_PACKETS);
+
+    // Clear the counts that sdp_ecc left
+    reg_read(REG_SDP_COUNT, data);
+    if (data[7:0] == '0 || data[15:8] == '0)
+      tb_error($sformatf("SDP_COUNT reads %08h after sdp_ecc, both counts must be non-zero",
+                         data));
+    reg_read(REG_IRQ_STATUS, data);
+    if ((data & IRQ_SDP_PACKETS) != '0)
+      tb_error($sformatf("IRQ_STATUS bits 1 and 0 read %b after sdp_ecc", data[1:0]));
+    pulse_link_reset(0);
+    sdp = '0;
+    sdp_expect(sdp, '0, "after the link reset that ends sdp_ecc");
+
+    // Bring both counts to 255
+    send_sdps(255, 255, sdp);
+    sdp_expect(sdp, IRQ_SDP_PACKETS, "255 SDPs of each kind");
+
+    // Wrap each count on its own
+    send_sdps(1, 0, sdp);
+    sdp_expect(sdp, IRQ_AS_SDP, "Adaptive-Sync count wrapped");
+    send_sdps(0, 1, sdp);
+    sdp_expect(sdp, IRQ_PR_SDP, "Panel Replay count wrapped");
+
+    // Reset the link four times with both counts non-zero
+    // A reset can meet the counts' crossing with its request in either state, and a held
+    // snapshot that the reset failed to clear reaches the registers in one state only. The
+    // crossing repeats every 16 link cycles after a link reset at the specified clocks, so
+    // the resets are spread over that period.
+    for (int phase = 0; phase < CROSSING_PERIOD; phase += CROSSING_PERIOD / 4) begin
+      send_sdps(3, 5, sdp);
+      sdp_expect(sdp, IRQ_SDP_PACKETS, "counts before the link reset");
+      pulse_link_reset(phase);
+      sdp = '0;
+      sdp_expect(sdp, '0, "after the link reset");
+    end
+    send_sdps(2, 6, sdp);
+    sdp_expect(sdp, IRQ_SDP_PACKETS, "first SDPs after the link resets");
+
+    // Reset the registers, then enable both bits again
+    @(negedge ahb_hclk);
+    ahb_hresetn = 1'b0;
+    tb_note("AHB reset asserted");
+    repeat (8)
+      @(negedge ahb_hclk);
+    ahb_hresetn = 1'b1;
+    #300;
+    sdp_expect(sdp, '0, "after the AHB reset");
+    reg_write(REG_IRQ_ENABLE, IRQ_SDP_PACKETS);
+    send_sdps(1, 1, sdp);
+    sdp_expect(sdp, IRQ_SDP_PACKETS, "first SDPs after the AHB reset");
+
+    // Reset the pixel domain, which holds neither count
+    @(negedge pix_clk);
+    pix_rst_n = 1'b0;
+    tb_note("pixel reset asserted");
+    #60;
+    @(negedge pix_clk);
+    pix_rst_n = 1'b1;
+    #300;
+    sdp_expect(sdp, '0, "after the pixel reset");
+  endtask
+
   // Memory BIST between frames, with a table read refused while it runs
   task automatic run_mbist();
     logic [31:0] data;
@@ -1824,6 +1989,7 @@
       "timeout":    run_timeout();
       "skew":       run_skew();
       "sdp_ecc":    run_sdp_ecc();
+      "sdp_wrap":   run_sdp_wrap();
       "mbist":      run_mbist();
       "fault":      run_fault();
       default:      tb_error($sformatf("unknown test %s", test_name));
