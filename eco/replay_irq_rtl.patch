--- a/rtl/dprx_regs.sv
+++ b/rtl/dprx_regs.sv
@@ -108,6 +108,8 @@
   localparam int IRQ_PARITY            = 8;
   localparam int IRQ_BIST_DONE         = 9;
   localparam int IRQ_FRAME             = 10;
+  localparam int IRQ_REPLAY_ENTRY      = 11;
+  localparam int IRQ_REPLAY_EXIT       = 12;
 
   logic        ctrl_request;
   logic        ctrl_access;
@@ -122,15 +124,17 @@
   logic        start_sample;
   logic        start_last;
 
-  logic [10:0] irq_status;
-  logic [10:0] irq_enable;
-  logic [10:0] irq_set;
-  logic [10:0] irq_clear;
+  logic [12:0] irq_status;
+  logic [12:0] irq_enable;
+  logic [12:0] irq_set;
+  logic [12:0] irq_clear;
 
   logic        link_primed;
   logic        pix_primed;
   logic        link_events;
   logic        pix_events;
+  logic        replay_primed;
+  logic        replay_last;
 
   // Decide the response in the address phase
   // A CTRL write during a link reset needs its write data before it can be
@@ -175,7 +179,7 @@
       replay_index <= '0;
     end else if (write_strobe) begin
       case (access_addr)
-        ADDR_IRQ_ENABLE:   irq_enable   <= access_wdata[10:0];
+        ADDR_IRQ_ENABLE:   irq_enable   <= access_wdata[12:0];
         ADDR_V_ACTIVE:     v_active     <= access_wdata[13:0];
         ADDR_V_TOTAL_MIN:  v_total_min  <= access_wdata[13:0];
         ADDR_V_TIMEOUT:    v_timeout    <= access_wdata[13:0];
@@ -249,6 +253,19 @@
     end
   end
 
+  // Follow the pixel domain's replay level
+  // The first sample after reset only loads the copy, so that a reset during
+  // Panel Replay reports no entry.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      replay_primed <= 1'b0;
+      replay_last   <= 1'b0;
+    end else begin
+      replay_primed <= 1'b1;
+      replay_last   <= pix_replay;
+    end
+  end
+
   // Detect new events
   // The change flags are made in each count's own domain.
   assign link_events = link_update & link_primed;
@@ -267,11 +284,13 @@
     irq_set[IRQ_TIMEOUT]           = pix_events & pix_changes[2];
     irq_set[IRQ_PARITY]            = pix_events & pix_changes[3];
     irq_set[IRQ_BIST_DONE]         = bist_done & bist_enable & ~mbist_done;
+    irq_set[IRQ_REPLAY_ENTRY]      = replay_primed & pix_replay & ~replay_last;
+    irq_set[IRQ_REPLAY_EXIT]       = replay_primed & ~pix_replay & replay_last;
   end
 
   // Update the interrupt status
   // A set in the same cycle as a write-1-to-clear of the same bit wins.
-  assign irq_clear = (write_strobe && access_addr == ADDR_IRQ_STATUS) ? access_wdata[10:0] : '0;
+  assign irq_clear = (write_strobe && access_addr == ADDR_IRQ_STATUS) ? access_wdata[12:0] : '0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -289,8 +308,8 @@
       ADDR_ID:           access_rdata = ID_VALUE;
       ADDR_STATUS:       access_rdata = {21'd0, bist_running, pix_reset, link_reset, pix_replay,
                                          replay_requested, phy_standby, aligned, block_lock};
-      ADDR_IRQ_STATUS:   access_rdata = {21'd0, irq_status};
-      ADDR_IRQ_ENABLE:   access_rdata = {21'd0, irq_enable};
+      ADDR_IRQ_STATUS:   access_rdata = {19'd0, irq_status};
+      ADDR_IRQ_ENABLE:   access_rdata = {19'd0, irq_enable};
       ADDR_V_ACTIVE:     access_rdata = {18'd0, v_active};
       ADDR_V_TOTAL_MIN:  access_rdata = {18'd0, v_total_min};
       ADDR_V_TIMEOUT:    access_rdata = {18'd0, v_timeout};
