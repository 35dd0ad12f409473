deliberate test mutant of the release 1.1 st_error term, applied after the patches in eco/
--- a/rtl/mxu_strip.sv
+++ b/rtl/mxu_strip.sv
@@ -255,7 +255,7 @@
   assign accept_last = accept_operand & op_type[1];
   assign accept_mode = accept & (op_type == OP_MODE);
   assign accept_reserved = accept & op_type[2] & op_type[1];
-  assign accept_restart = accept_first & open_q;
+  assign accept_restart = 1'b1 & open_q;
 
   mxu_clock_gate u_port_mode_gate (
     .clk      (mx_clk),
