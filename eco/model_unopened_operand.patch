--- a/model/mxu_model_pkg.sv
+++ b/model/mxu_model_pkg.sv
@@ -248,7 +248,6 @@
     bit [31:0] bank [3][A_ELEMS][B_ELEMS];
     bit [31:0] result [A_ELEMS][B_ELEMS];
     bit [2:0] selection;
-    bit product_open;
     bit banks_known;
     int operand_index;
     drain_beat_t beats [$];
@@ -262,7 +261,6 @@
         generator[i][j] = SEED_DEFAULT;
       end
       selection = 3'b001;
-      product_open = 1'b0;
       banks_known = 1'b0;
       operand_index = 0;
       beats.delete();
@@ -274,6 +272,8 @@
       end
     endfunction
 
+    // Banks are known from a first operand until reset. An operand not marked first
+    // after a last adds into the banks of the closed product, as if it were still open.
     function void operand(bit first, bit last, bit [255:0] data);
       int k;
       bit [15:0] a;
@@ -285,9 +285,6 @@
         end
         operand_index = 0;
         banks_known = 1'b1;
-        product_open = 1'b1;
-      end else if (!product_open) begin
-        banks_known = 1'b0;
       end
 
       k = operand_index % 3;
@@ -303,7 +300,6 @@
         foreach (result[i, j]) begin
           result[i][j] = mxu_arith::merge(bank[0][i][j], bank[1][i][j], bank[2][i][j]);
         end
-        product_open = 1'b0;
         add_drain();
       end
     endfunction
