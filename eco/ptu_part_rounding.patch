--- a/rtl/part/ptu_requant.v
+++ b/rtl/part/ptu_requant.v
@@ -168,18 +168,18 @@
     .carry    (product_carry_rows)
   );
 
-  // bits 15 to 0 have no load in this stepping and are kept for the
-  // metal-only change that rounds half to even from them
+  // bits 15 to 0 feed the sticky term of the rounding
   (* keep *) reg [39:0] product;
 
   always @(posedge core_clk) begin
     product <= product_sum_rows + product_carry_rows;
   end
 
-  // Round half up at bit 16 and clamp, and nothing else, because a later
-  // change puts its sticky term in series with the round bit. The increment
-  // is only 8 bits wide, since bits 39 to 24 decide the clamp by themselves.
-  wire       round_bit = product[16];
+  // Round half to even at bit 16 and clamp. A tie (bit 16 set, bits 15 to 0
+  // clear) rounds up only when bit 17 is set. The increment is only 8 bits
+  // wide, since bits 39 to 24 decide the clamp by themselves.
+  wire       sticky = |product[15:0];
+  wire       round_bit = product[16] && (product[17] || sticky);
   wire [7:0] low = product[24:17];
   wire [15:0] high = product[39:24];
   wire       in_range = high == 16'h0000 || high == 16'hffff;
