--- a/rtl/siso_extrinsic.sv
+++ b/rtl/siso_extrinsic.sv
@@ -142,12 +142,13 @@
   end
 
   // SCALING
-  // Y = floor((X n + 4) / 8), saturated to the 6-bit LLR range.
+  // Y = floor((X n + 4) / 8), saturated to -31 to 31 so that the output range
+  // is symmetric.
   logic signed [16:0] scaled;
   logic signed [13:0] rounded;
 
   assign scaled  = extrinsic * $signed({1'b0, extrinsic_scale});
   assign rounded = 14'((scaled + 17'sd4) >>> 3);
-  assign out_llr = (rounded > 14'sd31) ? 6'd31 : (rounded < -14'sd32) ? 6'h20 : rounded[5:0];
+  assign out_llr = (rounded > 14'sd31) ? 6'd31 : (rounded < -14'sd31) ? 6'h21 : rounded[5:0];
 
 endmodule
