--- a/rtl/lyrebird_dprx.sv
+++ b/rtl/lyrebird_dprx.sv
@@ -705,11 +705,12 @@
   );
 
   // Flag counts changed since the last snapshot
-  // The compare uses the snapshot still held by the handshake. The frame flag
-  // takes any change because the frame count wraps through zero, and the
-  // frame count crosses only for this compare.
-  assign link_changes[0] = (as_count != link_held[103:96]) & (as_count != '0);
-  assign link_changes[1] = (pr_count != link_held[111:104]) & (pr_count != '0);
+  // The compare uses the snapshot still held by the handshake. The SDP and
+  // frame counts wrap through zero, so their flags take any change, and the
+  // frame count crosses only for this compare. A link reset clears these
+  // counts and the held snapshot together, so it raises no flag.
+  assign link_changes[0] = (as_count != link_held[103:96]);
+  assign link_changes[1] = (pr_count != link_held[111:104]);
   assign link_changes[2] = (ecc_corrected != link_held[127:112]) & (ecc_corrected != '0);
   assign link_changes[3] = (ecc_uncorrectable != link_held[143:128]) & (ecc_uncorrectable != '0);
   assign link_changes[4] = (align_losses != link_held[181:166]) & (align_losses != '0);
