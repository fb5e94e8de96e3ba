# ------------------------------------------------------------------
# rtl.patch : A1 change of rtl/
# ------------------------------------------------------------------
# Written by eco/make_patches.py (make a1-patches), for patch -p1.

--- a/rtl/rscp.v
+++ b/rtl/rscp.v
@@ -145,6 +145,7 @@
     wire         running;
     wire         est_start;
     wire         set_done;
+    wire         corr_sat;
 
     rscp_regs u_regs (
         .clk         (clk_core),
@@ -180,6 +181,7 @@
         .running     (running),
         .est_start   (est_start),
         .set_done    (set_done),
+        .corr_sat    (corr_sat),
         .irq         (irq)
     );
 
@@ -263,11 +265,8 @@
     // ------------------------------------------------------------------
     // Correlation and order
     // ------------------------------------------------------------------
-    // corr_sat has no reader in A0. The net stays in the energy unit for
-    // the A1 status flag.
     /* verilator lint_off UNUSEDSIGNAL */
     wire corr_busy;
-    wire corr_sat;
     /* verilator lint_on UNUSEDSIGNAL */
 
     rscp_corr u_corr (
--- a/rtl/rscp_regs.v
+++ b/rtl/rscp_regs.v
@@ -42,6 +42,7 @@
     input  wire         running,
     input  wire         est_start,
     input  wire         set_done,
+    input  wire         corr_sat,
     output reg          irq
 );
 
@@ -115,8 +116,7 @@
     // Sticky status and interrupt
     // ------------------------------------------------------------------
     // A new event wins over a W1C write in the same cycle, so no event is
-    // lost. Bit 7 of STATUS and INT_MASK is held for the A1 saturation flag
-    // and reads 0.
+    // lost.
     reg status_cap_done;
     reg status_set_done;
     reg status_arm_refused;
@@ -134,6 +134,26 @@
     wire clear_arm_refused   = write_status & bus_wdata[5];
     wire clear_start_refused = write_status & bus_wdata[6];
     wire clear_cap_abort     = write_status & bus_wdata[8];
+
+    // Correlator saturation, kept apart for the spare-gate change
+    reg status_corr_sat;
+    reg mask_corr_sat;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            status_corr_sat <= 1'b0;
+        end else begin
+            status_corr_sat <= corr_sat | (status_corr_sat & ~(write_status & bus_wdata[7]));
+        end
+    end
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            mask_corr_sat <= 1'b0;
+        end else if (write_int_mask) begin
+            mask_corr_sat <= bus_wdata[7];
+        end
+    end
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -175,7 +195,8 @@
                  | (status_set_done      & mask_set_done)
                  | (status_arm_refused   & mask_arm_refused)
                  | (status_start_refused & mask_start_refused)
-                 | (status_cap_abort     & mask_cap_abort);
+                 | (status_cap_abort     & mask_cap_abort)
+                 | (status_corr_sat      & mask_corr_sat);
         end
     end
 
@@ -361,11 +382,11 @@
         if (control_hit) begin
             case (index)
                 INDEX_CTRL:         read_data = {24'd0, ctrl_set_id, 3'd0, armed};
-                INDEX_STATUS:       read_data = {23'd0, status_cap_abort, 1'b0,
+                INDEX_STATUS:       read_data = {23'd0, status_cap_abort, status_corr_sat,
                                                  status_start_refused, status_arm_refused,
                                                  status_set_done, running,
                                                  status_cap_done, capturing, armed};
-                INDEX_INT_MASK:     read_data = {23'd0, mask_cap_abort, 1'b0,
+                INDEX_INT_MASK:     read_data = {23'd0, mask_cap_abort, mask_corr_sat,
                                                  mask_start_refused, mask_arm_refused,
                                                  mask_set_done, 1'b0, mask_cap_done, 2'd0};
                 INDEX_MID_OFFSET:   read_data = {19'd0, mid_offset};
--- a/rtl/rscp_round_carry.v
+++ b/rtl/rscp_round_carry.v
@@ -7,7 +7,7 @@
     output wire cin
 );
 
-    // Truncation: the carry is set only when every fraction bit is zero.
-    assign cin = ~(b | l);
+    // Round to nearest, halves up: the carry is dropped only above one half.
+    assign cin = ~(b & l);
 
 endmodule
