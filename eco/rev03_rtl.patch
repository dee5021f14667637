--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -47,6 +47,7 @@
     logic         work_write;
     logic         commit_write;
     logic         error_write;
+    logic         status_write;
     logic [31:0]  read_data;
     logic [7:0]   revision;
 
@@ -66,6 +67,9 @@
     logic [3:0]   conf_shift;
     logic [127:0] range_table;
     logic [2:0]   error;
+    logic         busy_last;
+    logic         done;
+    logic         done_clear;
 
     // Decode the request
     assign index = reg_addr[7:2];
@@ -74,13 +78,14 @@
     assign work_write = take_write & (index >= ADDR_WIDTH) & (index <= ADDR_RANGE3);
     assign commit_write = take_write & (index == ADDR_COMMIT);
     assign error_write = take_write & (index == ADDR_ERROR);
+    assign status_write = take_write & (index == ADDR_STATUS);
 
     // Take the revision from tie cells
     // Each bit of ID[7:0] is its own tie cell, so that a change of metal alone
     // can move a bit to the tie of the other value that the layout places
     // beside it.
     TIEHIx1_ASAP7_75t_L u_rev_tie_0 (.H(revision[0]));
-    TIELOx1_ASAP7_75t_L u_rev_tie_1 (.L(revision[1]));
+    TIEHIx1_ASAP7_75t_L u_rev_tie_1 (.H(revision[1]));
     TIELOx1_ASAP7_75t_L u_rev_tie_2 (.L(revision[2]));
     TIELOx1_ASAP7_75t_L u_rev_tie_3 (.L(revision[3]));
     TIELOx1_ASAP7_75t_L u_rev_tie_4 (.L(revision[4]));
@@ -104,7 +109,7 @@
             ADDR_RANGE1: read_data = range_table[63:32];
             ADDR_RANGE2: read_data = range_table[95:64];
             ADDR_RANGE3: read_data = range_table[127:96];
-            ADDR_STATUS: read_data[0] = sts_busy;
+            ADDR_STATUS: read_data[1:0] = {done, sts_busy};
             ADDR_ERROR:  read_data[2:0] = error;
             default:     read_data = '0;
         endcase
@@ -225,4 +230,20 @@
         end
     end
 
+    // Catch the end of a stripe
+    // The fall of the synchronized BUSY is found against a register of its
+    // own, because the synchronizer's first stage may feed only its second.
+    // As for ERROR, a fall in the edge of a clear sets the bit again.
+    assign done_clear = status_write & reg_wdata[1];
+
+    always_ff @(posedge cfg_clk) begin
+        if (cfg_rst) begin
+            busy_last <= 1'b0;
+            done <= 1'b0;
+        end else begin
+            busy_last <= sts_busy;
+            done <= (done & ~done_clear) | (busy_last & ~sts_busy);
+        end
+    end
+
 endmodule
