--- a/rtl/dfu_decode.v
+++ b/rtl/dfu_decode.v
@@ -80,6 +80,7 @@
         8'h09:   format_entry = {1'b1, 3'd4, 2'd0, 2'd0, 3'd0};
         8'h0A:   format_entry = {1'b1, 3'd2, 2'd0, 2'd0, 3'd2};
         8'h0B:   format_entry = {1'b1, 3'd2, 2'd0, 2'd0, 3'd2};
+        8'h0C:   format_entry = {1'b1, 3'd2, 2'd0, 2'd0, 3'd2};
         8'h10:   format_entry = {1'b1, 3'd3, 2'd2, 2'd2, 3'd3};
         8'h11:   format_entry = {1'b1, 3'd3, 2'd2, 2'd2, 3'd3};
         8'h12:   format_entry = {1'b1, 3'd4, 2'd2, 2'd2, 3'd2};
@@ -87,6 +88,7 @@
         8'h14:   format_entry = {1'b1, 3'd4, 2'd2, 2'd2, 3'd2};
         8'h15:   format_entry = {1'b1, 3'd4, 2'd2, 2'd2, 3'd2};
         8'h16:   format_entry = {1'b1, 3'd4, 2'd3, 2'd3, 3'd3};
+        8'h17:   format_entry = {1'b1, 3'd4, 2'd2, 2'd2, 3'd2};
         default: format_entry = {1'b0, 3'd0, 2'd0, 2'd0, 3'd4};
       endcase
     end
