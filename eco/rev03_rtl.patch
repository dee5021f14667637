--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -80,7 +80,7 @@
     // can move a bit to the tie of the other value that the layout places
     // beside it.
     TIEHIx1_ASAP7_75t_L u_rev_tie_0 (.H(revision[0]));
-    TIELOx1_ASAP7_75t_L u_rev_tie_1 (.L(revision[1]));
+    TIEHIx1_ASAP7_75t_L u_rev_tie_1 (.H(revision[1]));
     TIELOx1_ASAP7_75t_L u_rev_tie_2 (.L(revision[2]));
     TIELOx1_ASAP7_75t_L u_rev_tie_3 (.L(revision[3]));
     TIELOx1_ASAP7_75t_L u_rev_tie_4 (.L(revision[4]));
