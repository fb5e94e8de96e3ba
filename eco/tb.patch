# ------------------------------------------------------------------
# tb.patch : A1 change of tb/
# ------------------------------------------------------------------
# Written by eco/make_patches.py (make a1-patches), for patch -p1.

--- a/tb/rscp_tb.sv
+++ b/tb/rscp_tb.sv
@@ -34,8 +34,9 @@
     localparam logic [31:0] ST_SET_DONE      = 32'h010;
     localparam logic [31:0] ST_ARM_REFUSED   = 32'h020;
     localparam logic [31:0] ST_START_REFUSED = 32'h040;
+    localparam logic [31:0] ST_CORR_SAT      = 32'h080;
     localparam logic [31:0] ST_CAP_ABORT     = 32'h100;
-    localparam logic [31:0] INT_MASK_BITS    = 32'h174;
+    localparam logic [31:0] INT_MASK_BITS    = 32'h1F4;
 
     localparam logic [1:0] TRANS_IDLE   = 2'd0;
     localparam logic [1:0] TRANS_BUSY   = 2'd1;
@@ -160,7 +161,7 @@
     // ------------------------------------------------------------------
 
     string       test_name = "";
-    string       case_root = "tests/cases";
+    string       case_root = "build/a1/src/tests/cases";
     int          errors = 0;
     bit          reset_applied = 1'b0;
     bit          irq_watch = 1'b0;
@@ -170,6 +171,9 @@
 
     logic [47:0] case_writes [WRITE_LINES];
     logic [31:0] case_expected [32];
+    logic [31:0] case_truncated [32];
+    logic [31:0] case_status [1];
+    int          rounded_words = 0;
     int          write_count = 0;
     int          case_mid_offset = 352;
     int          case_dw_offset = 864;
@@ -420,6 +424,10 @@
                 break;
             end
 
+        $readmemh({folder, "truncated.hex"}, case_truncated);
+        case_status[0] = 32'hDEAD_BEEF;
+        $readmemh({folder, "status.hex"}, case_status);
+
         if (!source.load({folder, "samples.hex"}))
             fail($sformatf("%ssamples.hex missing or short", folder));
 
@@ -506,6 +514,13 @@
                 if (word == 0)
                     expected = expected | {1'b0, set_id, 27'd0};
                 got = sink.record_words.pop_front();
+                if (word >= 2 && got === expected && got !== case_truncated[4 * (first_record + record) + word]) begin
+                    if (rounded_words == 0)
+                        note($sformatf("%s: record %0d word %0d is %08h, truncation gives %08h", what,
+                                       first_record + record, word, got,
+                                       case_truncated[4 * (first_record + record) + word]));
+                    rounded_words++;
+                end
                 if (got !== expected) begin
                     mismatches++;
                     if (mismatches <= 4)
@@ -561,9 +576,15 @@
         wait_records(8, case_name);
         irq_watch = 1'b0;
         total = sink.last_accept_cycle - start_cycle;
+        rounded_words = 0;
         check_records(set_id, 0, 8, case_name);
+        if (rounded_words == 0)
+            fail("no record word differs from the truncating carry");
         expect_irq(1'b1, "set done with its interrupt enabled");
-        expect_status(ST_SET_DONE, "set done");
+        expect_status(case_status[0], "set done");
+        reg_write(ADDR_INT_MASK, ST_CORR_SAT);
+        expect_irq(case_status[0][7], "CORR_SAT alone enabled");
+        reg_write(ADDR_INT_MASK, ST_CAP_DONE | ST_SET_DONE);
 
         reg_read(ADDR_SET_CYCLES, set_cycles);
         reg_read(ADDR_TOTAL_CYCLES, total_cycles);
@@ -582,7 +603,7 @@
             fail($sformatf("correlation and order took %0d cycles, over the budget of %0d",
                            total_cycles - set_cycles, CORRELATION_BUDGET));
 
-        reg_write(ADDR_STATUS, ST_SET_DONE);
+        reg_write(ADDR_STATUS, case_status[0]);
         expect_status(32'd0, "set done cleared");
         expect_irq(1'b0, "set done cleared");
         expect_quiet_port(case_name);
@@ -1186,8 +1207,9 @@
         expect_reg(ADDR_TAP_THRESH, 32'hFF_FFFF, "TAP_THRESH width");
         reg_write(ADDR_INT_MASK, 32'hFFFF_FFFF);
         expect_reg(ADDR_INT_MASK, INT_MASK_BITS, "INT_MASK bits");
-        reg_write(ADDR_INT_MASK, 32'h0000_0080);
-        expect_reg(ADDR_INT_MASK, 32'd0, "INT_MASK reserved bit");
+        reg_write(ADDR_INT_MASK, ST_CORR_SAT);
+        expect_reg(ADDR_INT_MASK, ST_CORR_SAT, "INT_MASK CORR_SAT bit");
+        expect_status(32'd0, "CORR_SAT enabled but not set");
         reg_write(ADDR_CTRL, 32'hFFFF_FFFC);
         expect_reg(ADDR_CTRL, 32'hF0, "CTRL SET_ID");
         reg_write(ADDR_CTRL, 32'd0);
