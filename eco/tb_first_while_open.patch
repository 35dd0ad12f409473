--- a/tb/mxu_tb.sv
+++ b/tb/mxu_tb.sv
@@ -94,6 +94,9 @@
   bit product_open;
   int active_products;
   bit error_expected;
+  int restarts;
+  int firsts_after_last;
+  int firsts_at_held_drain;
 
   int reset_edges_left;
   int reset_low_count;
@@ -365,6 +368,8 @@
     if (operand && beat.op_type[0]) begin
       if (!product_open) begin
         active_products++;
+      end else begin
+        error_expected = 1'b1;
       end
       product_open = 1'b1;
     end
@@ -905,6 +910,112 @@
     wait_idle();
   endtask
 
+  // a beat taken with st_error checked low after the edge before and as expected after the edge that takes it
+  task automatic take_checking_error(bit [2:0] kind, bit sets);
+    int taken_edge;
+    stim.send(kind, stim.random_operand(PROFILE_NARROW));
+    wait_sent();
+    taken_edge = edge_now + 1;
+    if (st_error !== 1'b0) begin
+      fail($sformatf("st_error %b before the beat of type %03b is taken at edge %0d", st_error, kind, taken_edge));
+    end
+    cycle();
+    if (st_error !== sets) begin
+      fail($sformatf("st_error %b after the beat of type %03b taken at edge %0d, expected %b", st_error, kind,
+                     taken_edge, sets));
+    end
+  endtask
+
+  // a first operand taken `offset` cycles after the product's first, with operands or idle cycles between
+  task automatic restart_case(int offset, bit dense, bit [2:0] kind);
+    stim.send_mode(7);
+    stim.send(3'b001, stim.random_operand(PROFILE_NARROW));
+    wait_sent();
+    for (int k = 1; k < offset; k++) begin
+      if (dense) begin
+        stim.send(3'b000, stim.random_operand(PROFILE_NARROW));
+        wait_sent();
+      end else begin
+        cycle();
+      end
+    end
+    take_checking_error(kind, 1'b1);
+    restarts++;
+    if (kind == 3'b001) begin
+      stim.send(3'b000, stim.random_operand(PROFILE_NARROW));
+      stim.send(3'b010, stim.random_operand(PROFILE_NARROW));
+    end
+    wait_idle();
+    if (st_error !== 1'b1) begin
+      fail("st_error fell before reset");
+    end
+    apply_reset(RESET_LENGTH);
+    if (st_error !== 1'b0) begin
+      fail("st_error is still high at the end of reset");
+    end
+  endtask
+
+  // a first operand taken `offset` cycles after a last, with the drain held by dr_ready low
+  task automatic first_after_last(int offset, bit [2:0] kind);
+    ready_low_percent = 100;
+    ready_hold = 0;
+    stim.send_mode(7);
+    stim.send(3'b001, stim.random_operand(PROFILE_NARROW));
+    stim.send(3'b000, stim.random_operand(PROFILE_NARROW));
+    stim.send(3'b010, stim.random_operand(PROFILE_NARROW));
+    wait_sent();
+    run_cycles(offset - 1);
+    if (dr_valid === 1'b1) begin
+      firsts_at_held_drain++;
+    end
+    take_checking_error(kind, 1'b0);
+    firsts_after_last++;
+    if (kind == 3'b001) begin
+      stim.send(3'b000, stim.random_operand(PROFILE_NARROW));
+      stim.send(3'b010, stim.random_operand(PROFILE_NARROW));
+    end
+    wait_sent();
+    ready_low_percent = 0;
+    ready_hold = 0;
+    wait_idle();
+  endtask
+
+  task automatic test_first_while_open();
+    // after a last operand, closed, draining or drained: nothing is set
+    for (int offset = 1; offset <= 32; offset++) begin
+      first_after_last(offset, 3'b001);
+    end
+    first_after_last(1, 3'b011);
+    first_after_last(20, 3'b011);
+    if (firsts_at_held_drain == 0) begin
+      fail("no first operand met a drain beat held by dr_ready low");
+    end
+    stim.send_product(4, PROFILE_NARROW, 0);
+    take_checking_error(3'b001, 1'b0);
+    firsts_after_last++;
+    stim.send(3'b010, stim.random_operand(PROFILE_NARROW));
+    wait_idle();
+
+    // while open, in every cycle from the one after the first to the one of a last five cycles later
+    for (int offset = 1; offset <= 5; offset++) begin
+      restart_case(offset, 1'b1, 3'b001);
+      restart_case(offset, 1'b0, 3'b001);
+      restart_case(offset, 1'b1, 3'b011);
+      restart_case(offset, 1'b0, 3'b011);
+    end
+
+    // a reserved beat sets it at the same edge
+    take_checking_error(3'b110, 1'b1);
+    apply_reset(RESET_LENGTH);
+
+    // after the last reset, a product drained with dr_ready high for the latency
+    stim.send_mode(7);
+    stim.send_product(8, PROFILE_NARROW, 0);
+    wait_idle();
+    $display("first while open: %0d restarts set st_error, %0d firsts after a last did not (%0d at a held drain beat)",
+             restarts, firsts_after_last, firsts_at_held_drain);
+  endtask
+
   initial begin
     int seed;
     test_name = "workload";
@@ -924,6 +1035,9 @@
     last_ready_low_edge = -1;
     beats_checked = 0;
     products_checked = 0;
+    restarts = 0;
+    firsts_after_last = 0;
+    firsts_at_held_drain = 0;
     gap_percent = 0;
     ready_low_percent = 0;
     ready_hold = 0;
@@ -951,6 +1065,7 @@
       "reset": test_reset(seed);
       "special": test_special();
       "packets": test_packets();
+      "first_while_open": test_first_while_open();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
