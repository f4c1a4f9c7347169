--- a/model/dfu_model.sv
+++ b/model/dfu_model.sv
@@ -31,9 +31,9 @@
     32'h0000_01FF
   };
 
-  localparam bit [7:0] FORMAT_CODES [18] = '{
+  localparam bit [7:0] FORMAT_CODES [20] = '{
     8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A,
-    8'h0B, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16
+    8'h0B, 8'h0C, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17
   };
 
   localparam bit [63:0] OFFSET_LIMIT = 64'h8000_0000;
@@ -152,7 +152,7 @@
     bit [63:0]  r;
     for (int k = 0; k < 4; k++) raw[64*k +: 64] = mix64(seed + 64'(k));
     r = mix64(seed ^ 64'h5BD1_E995_A3C5_F00D);
-    if (r[6:0] < 7'd100) raw[55:48] = FORMAT_CODES[r[15:8] % 8'd18];
+    if (r[6:0] < 7'd100) raw[55:48] = FORMAT_CODES[r[15:8] % 8'd20];
     else                 raw[55:48] = r[23:16];
     raw[79:64]  = pick_extent(mix64(r + 64'd1));
     raw[95:80]  = pick_extent(mix64(r + 64'd2));
@@ -212,7 +212,8 @@
     case (code)
       8'h01:                             bytes_log2 = 3'd0;
       8'h02, 8'h04:                      bytes_log2 = 3'd1;
-      8'h03, 8'h05, 8'h07, 8'h0A, 8'h0B: bytes_log2 = 3'd2;
+      8'h03, 8'h05, 8'h07, 8'h0A, 8'h0B,
+      8'h0C:                             bytes_log2 = 3'd2;
       8'h06, 8'h08:                      bytes_log2 = 3'd3;
       8'h09:                             bytes_log2 = 3'd4;
       8'h10, 8'h11: begin
@@ -220,7 +221,7 @@
         block_w_log2 = 2'd2;
         block_h_log2 = 2'd2;
       end
-      8'h12, 8'h13, 8'h14, 8'h15: begin
+      8'h12, 8'h13, 8'h14, 8'h15, 8'h17: begin
         bytes_log2   = 3'd4;
         block_w_log2 = 2'd2;
         block_h_log2 = 2'd2;
