--- a/tb/mxu_tb.sv
+++ b/tb/mxu_tb.sv
@@ -97,6 +97,13 @@
   int restarts;
   int firsts_after_last;
   int firsts_at_held_drain;
+  int last_operand_edge;
+  int unopened_taken;
+  int unopened_edge;
+  int unopened_after_last;
+  bit unopened_at_held_drain;
+  int unopened_cases;
+  int unknown_beats;
 
   int reset_edges_left;
   int reset_low_count;
@@ -193,8 +200,8 @@
         fail($sformatf("drain beat of product %0d offered before its last operand left the input buffer",
                        expected[0].product));
       end
-      if (expected[0].beat.known && (dr_kind !== expected[0].beat.kind || dr_index !== expected[0].beat.index
-          || (dr_data & data_mask()) !== (expected[0].beat.data & data_mask()))) begin
+      if (dr_kind !== expected[0].beat.kind || dr_index !== expected[0].beat.index || (expected[0].beat.known
+          && (dr_data & data_mask()) !== (expected[0].beat.data & data_mask()))) begin
         fail($sformatf("drain beat of product %0d differs\n  got      %s\n  expected %s", expected[0].product,
                        beat_text(dr_kind, dr_index, dr_data),
                        beat_text(expected[0].beat.kind, expected[0].beat.index, expected[0].beat.data)));
@@ -336,6 +343,9 @@
       last_taken_row = expected[0].beat.kind == KIND_ROW;
       last_taken_product = expected[0].product;
       beats_checked++;
+      if (!expected[0].beat.known) begin
+        unknown_beats++;
+      end
       if (expected[0].final_beat) begin
         active_products--;
         products_checked++;
@@ -372,6 +382,19 @@
         error_expected = 1'b1;
       end
       product_open = 1'b1;
+    end else if (operand && !product_open) begin
+      // not marked first with no product open: in error, and a last one still drains
+      error_expected = 1'b1;
+      unopened_taken++;
+      unopened_edge = edge_next;
+      unopened_after_last = edge_next - last_operand_edge;
+      unopened_at_held_drain = dr_valid === 1'b1 && !dr_ready;
+      if (entry.last_operand) begin
+        active_products++;
+      end
+    end
+    if (entry.last_operand) begin
+      last_operand_edge = edge_next;
     end
     reserved = beat.op_type == 3'b110 || beat.op_type == 3'b111;
     if (reserved) begin
@@ -1016,6 +1039,267 @@
              restarts, firsts_after_last, firsts_at_held_drain);
   endtask
 
+  // operands not marked first, taken while no product is open
+  function automatic int selected_beats(int selection);
+    return 8 * (selection % 2) + (selection / 2) % 2 + selection / 4;
+  endfunction
+
+  task automatic start_unopened_case();
+    apply_reset(RESET_LENGTH);
+    gap_percent = 0;
+    ready_low_percent = 0;
+    ready_hold = 0;
+    if (st_error !== 1'b0) begin
+      fail("st_error is still high at the end of reset");
+    end
+  endtask
+
+  task automatic take_unopened(bit [2:0] kind);
+    int taken;
+    taken = unopened_taken;
+    take_checking_error(kind, 1'b1);
+    if (unopened_taken != taken + 1) begin
+      fail($sformatf("the beat of type %03b was taken while a product was open", kind));
+    end
+  endtask
+
+  // every drain beat is compared but those of banks unknown since reset
+  task automatic end_unopened_case(int unknown_expected);
+    wait_idle();
+    if (unknown_beats != unknown_expected) begin
+      fail($sformatf("%0d drain beats of unknown data, expected %0d", unknown_beats, unknown_expected));
+    end
+    if (st_error !== 1'b1) begin
+      fail("st_error fell before reset");
+    end
+    unopened_cases++;
+  endtask
+
+  task automatic send_closed_product(int count);
+    stim.send_mode(7);
+    stim.send_product(count, PROFILE_NARROW, 0);
+  endtask
+
+  task automatic report_unopened(string name);
+    $display("%s: %0d cases, %0d beats taken with no product open, %0d drain beats of unknown data", name,
+             unopened_cases, unopened_taken, unknown_beats);
+    unopened_cases = 0;
+    unopened_taken = 0;
+    unknown_beats = 0;
+  endtask
+
+  // after reset, then a product whose rounding follows the generators that those beats stepped
+  task automatic test_unopened_after_reset();
+    int selection;
+    int unknown;
+    for (int round = 0; round < 16; round++) begin
+      start_unopened_case();
+      unknown = unknown_beats;
+      if (round < 4) begin
+        offer_after_ready = 1'b1;
+      end else begin
+        while (op_ready !== 1'b1) begin
+          cycle();
+        end
+        run_cycles(round - 4);
+      end
+      selection = 1;
+      case (round % 4)
+        0: take_unopened(3'b000);
+        1: take_unopened(3'b010);
+        2: begin
+          take_unopened(3'b000);
+          stim.send(3'b000, stim.random_operand(PROFILE_NARROW));
+          stim.send(3'b010, stim.random_operand(PROFILE_NARROW));
+        end
+        default: begin
+          selection = stim.rand_range(0, 7);
+          stim.send_mode(selection);
+          take_unopened(3'b010);
+        end
+      endcase
+      offer_after_ready = 1'b0;
+      if (round % 4 != 0) begin
+        unknown += selected_beats(selection);
+      end
+      send_closed_product(stim.rand_range(1, 6));
+      end_unopened_case(unknown);
+    end
+    report_unopened("unopened after reset");
+  endtask
+
+  // at the edge after the closed product's last operand
+  task automatic test_unopened_after_last();
+    int unknown;
+    for (int round = 0; round < 14; round++) begin
+      start_unopened_case();
+      unknown = unknown_beats;
+      send_closed_product(round / 2 + 1);
+      take_unopened((round % 2 == 0) ? 3'b000 : 3'b010);
+      if (unopened_after_last != 1) begin
+        fail($sformatf("the beat was taken %0d edges after the last operand", unopened_after_last));
+      end
+      if (round % 2 == 0) begin
+        stim.send(3'b010, stim.random_operand(PROFILE_NARROW));
+      end
+      end_unopened_case(unknown);
+    end
+    report_unopened("unopened after a last operand");
+  endtask
+
+  // from the second edge after the last operand to past the merge, before the drain
+  task automatic test_unopened_while_merging();
+    int unknown;
+    int closed;
+    int after_leave;
+    int merging;
+    merging = 0;
+    for (int offset = 2; offset <= 18; offset++) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        start_unopened_case();
+        unknown = unknown_beats;
+        send_closed_product(stim.rand_range(1, 6));
+        wait_sent();
+        closed = product_count - 1;
+        run_cycles(offset - 1);
+        take_unopened((kind == 0) ? 3'b000 : 3'b010);
+        if (unopened_after_last != offset || !leave_edge.exists(closed)) begin
+          fail($sformatf("the beat was taken %0d edges after the last operand, expected %0d", unopened_after_last,
+                         offset));
+        end
+
+        // tile column 0 starts its merge at X + 8 and tile column 3 ends it at X + 16
+        after_leave = unopened_edge - leave_edge[closed];
+        if (after_leave >= 8 && after_leave <= 16) begin
+          merging++;
+        end
+        if (kind == 0) begin
+          stim.send(3'b010, stim.random_operand(PROFILE_NARROW));
+        end
+        end_unopened_case(unknown);
+      end
+    end
+    if (merging < 18) begin
+      fail($sformatf("%0d beats were taken while the closed product merged, expected 18", merging));
+    end
+    report_unopened("unopened while merging");
+  endtask
+
+  // while a drain beat of the closed product is held, from the first beat to the column sum
+  task automatic test_unopened_while_held();
+    int unknown;
+    int taken;
+    for (int round = 0; round < 20; round++) begin
+      start_unopened_case();
+      unknown = unknown_beats;
+      send_closed_product(stim.rand_range(1, 6));
+      wait_sent();
+      taken = beats_checked;
+      while (beats_checked < taken + round / 2) begin
+        cycle();
+      end
+      ready_low_percent = 100;
+      ready_hold = 0;
+      cycle();
+      while (dr_valid !== 1'b1) begin
+        cycle();
+      end
+      run_cycles(stim.rand_range(1, 6));
+      take_unopened((round % 2 == 0) ? 3'b000 : 3'b010);
+      if (!unopened_at_held_drain) begin
+        fail("the beat met no drain beat held by dr_ready low");
+      end
+      run_cycles(stim.rand_range(0, 8));
+      ready_low_percent = 0;
+      ready_hold = 0;
+      if (round % 2 == 0) begin
+        stim.send(3'b010, stim.random_operand(PROFILE_NARROW));
+      end
+      end_unopened_case(unknown);
+    end
+    report_unopened("unopened while a drain is held");
+  endtask
+
+  // from the edge after the closed product's final drain beat, some after a seed packet
+  task automatic test_unopened_after_drain();
+    int unknown;
+    for (int round = 0; round < 16; round++) begin
+      start_unopened_case();
+      unknown = unknown_beats;
+      send_closed_product(stim.rand_range(1, 6));
+      wait_sent();
+      while (expected.size() != 0) begin
+        cycle();
+      end
+      run_cycles(round / 2);
+      if (round % 4 == 3) begin
+        stim.send(OP_SEED, stim.random_seed());
+      end
+      take_unopened((round % 2 == 0) ? 3'b000 : 3'b010);
+      if (round % 2 == 0) begin
+        stim.send(3'b010, stim.random_operand(PROFILE_NARROW));
+      end
+      end_unopened_case(unknown);
+    end
+    report_unopened("unopened after a drain");
+  endtask
+
+  // a last operand with no product open drains the banks as they stand
+  task automatic test_last_unopened();
+    int unknown;
+    int selection;
+    for (int round = 0; round < 14; round++) begin
+      start_unopened_case();
+      unknown = unknown_beats;
+      if (round >= 12) begin
+        // after reset the banks and the record of their use are unknown
+        selection = (round == 12) ? 1 : 6;
+        if (round == 13) begin
+          stim.send_mode(selection);
+        end
+        take_unopened(3'b010);
+        unknown += selected_beats(selection);
+      end else begin
+        send_closed_product((round < 7) ? round + 1 : round - 6);
+        wait_idle();
+        case (round)
+          7, 8, 9: begin
+            // no drain is selected, and the banks still take the operand
+            stim.send_mode(0);
+            take_unopened(3'b010);
+            stim.send_mode(7);
+            stim.send(3'b010, stim.random_operand(PROFILE_NARROW));
+          end
+          10: begin
+            stim.send_mode(6);
+            take_unopened(3'b010);
+          end
+          11: begin
+            take_unopened(3'b010);
+            stim.send(3'b010, stim.random_operand(PROFILE_NARROW));
+            stim.send(3'b010, stim.random_operand(PROFILE_NARROW));
+          end
+          default: take_unopened(3'b010);
+        endcase
+      end
+
+      // a first operand starts the banks again
+      send_closed_product(stim.rand_range(1, 6));
+      end_unopened_case(unknown);
+    end
+    report_unopened("last operand with no product open");
+  endtask
+
+  task automatic test_error_causes();
+    test_first_while_open();
+    test_unopened_after_reset();
+    test_unopened_after_last();
+    test_unopened_while_merging();
+    test_unopened_while_held();
+    test_unopened_after_drain();
+    test_last_unopened();
+  endtask
+
   initial begin
     int seed;
     test_name = "workload";
@@ -1038,6 +1322,13 @@
     restarts = 0;
     firsts_after_last = 0;
     firsts_at_held_drain = 0;
+    last_operand_edge = -1;
+    unopened_taken = 0;
+    unopened_edge = -1;
+    unopened_after_last = -1;
+    unopened_at_held_drain = 1'b0;
+    unopened_cases = 0;
+    unknown_beats = 0;
     gap_percent = 0;
     ready_low_percent = 0;
     ready_hold = 0;
@@ -1066,6 +1357,13 @@
       "special": test_special();
       "packets": test_packets();
       "first_while_open": test_first_while_open();
+      "unopened_after_reset": test_unopened_after_reset();
+      "unopened_after_last": test_unopened_after_last();
+      "unopened_while_merging": test_unopened_while_merging();
+      "unopened_while_held": test_unopened_while_held();
+      "unopened_after_drain": test_unopened_after_drain();
+      "last_unopened": test_last_unopened();
+      "error_causes": test_error_causes();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
