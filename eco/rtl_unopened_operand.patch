--- a/rtl/mxu_strip.sv
+++ b/rtl/mxu_strip.sv
@@ -243,6 +243,7 @@
   logic       accept_mode;
   logic       accept_reserved;
   logic       accept_restart;
+  logic       accept_unopened;
   logic       port_mode_clk;
   logic [2:0] port_mode_q;
   logic       open_q;
@@ -256,6 +257,7 @@
   assign accept_mode = accept & (op_type == OP_MODE);
   assign accept_reserved = accept & op_type[2] & op_type[1];
   assign accept_restart = accept_first & open_q;
+  assign accept_unopened = accept_operand & ~op_type[0] & ~open_q;
 
   mxu_clock_gate u_port_mode_gate (
     .clk      (mx_clk),
@@ -285,7 +287,7 @@
       open_q <= open_next;
       owed_q <= owed_next;
       st_busy <= open_next | (owed_next != 2'd0);
-      st_error <= st_error | accept_reserved | accept_restart;
+      st_error <= st_error | accept_reserved | accept_restart | accept_unopened;
     end
   end
 
