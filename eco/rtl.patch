ECO 1, symmetric coefficient saturation: coefficient stage of the RTL.
Applied with patch -p1 to a copy of the project (eco/eco1.mk).

--- a/rtl/nlc_coef_update.sv
+++ b/rtl/nlc_coef_update.sv
@@ -129,14 +129,32 @@
   // ==========================================================================
 
   logic [TERMS-1:0] coef_overflow;
+  logic [TERMS-1:0] coef_at_minimum;
+
+  localparam logic [16:0] MINIMUM = 17'h18000;
 
   for (genvar k = 0; k < TERMS; k++) begin : g_coef
     logic signed [16:0] total;
     logic signed [15:0] limited;
+    logic        [16:0] left;
+    logic        [16:0] right;
+    logic        [16:0] carry;
 
     assign total            = 17'(leak_term_q[k]) + 17'(dump_q[k]);
     assign coef_overflow[k] = total[16] ^ total[15];
-    assign limited          = coef_overflow[k] ? {total[16], {15{~total[16]}}} : total[15:0];
+
+    // A sum of exactly -32,768 is found from the operands alone, since each
+    // bit of a sum equal to a constant fixes the carry into the next bit. The
+    // test then runs beside the adder and not after it.
+    assign left               = 17'(leak_term_q[k]);
+    assign right              = 17'(dump_q[k]);
+    assign carry              = {(left[15:0] & right[15:0]) | ((left[15:0] | right[15:0]) & ~MINIMUM[15:0]), 1'b0};
+    assign coef_at_minimum[k] = &(~(left ^ right ^ MINIMUM ^ carry));
+
+    // -32,768 and -32,767 differ only in bit 0, so bits 15 to 1 keep their
+    // clamp and bit 0 is set by either test.
+    assign limited[15:1] = coef_overflow[k] ? {total[16], {14{~total[16]}}} : total[15:1];
+    assign limited[0]    = coef_overflow[k] | coef_at_minimum[k] | total[0];
 
     always_ff @(posedge coef_clk) begin
       if (rst) begin
@@ -154,7 +172,7 @@
       coef_saturated_q <= 1'b0;
     end else begin
       acc_saturated_q  <= |(dump_saturated_q & closing_enable_q);
-      coef_saturated_q <= |(coef_overflow & closing_enable_q);
+      coef_saturated_q <= |((coef_overflow | coef_at_minimum) & closing_enable_q);
     end
   end
 
