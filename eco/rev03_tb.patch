--- a/tb/qpd_tb.sv
+++ b/tb/qpd_tb.sv
@@ -13,7 +13,7 @@
     localparam logic [7:0] ADDR_COMMIT = 8'h24;
     localparam logic [7:0] ADDR_STATUS = 8'h28;
     localparam logic [7:0] ADDR_ERROR = 8'h2C;
-    localparam logic [31:0] ID_VALUE = 32'h5150_4401;
+    localparam logic [31:0] ID_VALUE = 32'h5150_4403;
     localparam int RW_COUNT = 8;
 
     // Vector storage
--- a/scripts/four_state_tb.v
+++ b/scripts/four_state_tb.v
@@ -196,8 +196,8 @@
         $display("four_state: reg_ack %b reg_rdata %h after a read of ID", reg_ack, reg_rdata);
 
         // Check the identifier and its revision ties
-        if (reg_ack !== 1'b1 || reg_rdata !== 32'h5150_4401) begin
-            $display("four_state: FAIL ID read %h with reg_ack %b, expected 51504401", reg_rdata, reg_ack);
+        if (reg_ack !== 1'b1 || reg_rdata !== 32'h5150_4403) begin
+            $display("four_state: FAIL ID read %h with reg_ack %b, expected 51504403", reg_rdata, reg_ack);
             cfg_failures = cfg_failures + 1;
         end
 
