--- a/tb/dfu_tb.sv
+++ b/tb/dfu_tb.sv
@@ -225,6 +225,12 @@
     $display("FIGURE %s %s", name, value);
   endfunction
 
+  function automatic string code_text(bit [7:0] code);
+    string digits;
+    digits = $sformatf("%02h", code);
+    return {"0x", digits.toupper()};
+  endfunction
+
   // ==========================================================================
   // Clock generation
   // ==========================================================================
@@ -430,12 +436,53 @@
     if (tex_item_from_queue) tex_queue_done++;
   endtask
 
+  function automatic void add_difference(ref string text, input string field, longint seen, longint wanted);
+    if (seen == wanted) return;
+    if (text != "") text = {text, ", "};
+    text = {text, $sformatf("%s %0d (expected %0d)", field, seen, wanted)};
+  endfunction
+
+  // Fields of a decoded resource descriptor that follow from its format
+  // code, listed where they differ from the model's
+  function automatic string format_differences(bit [255:0] seen, bit [255:0] wanted);
+    string text;
+    text = "";
+    add_difference(text, "known", seen[59], wanted[59]);
+    add_difference(text, "bytes_log2", seen[62:60], wanted[62:60]);
+    add_difference(text, "block_w_log2", seen[64:63], wanted[64:63]);
+    add_difference(text, "block_h_log2", seen[66:65], wanted[66:65]);
+    add_difference(text, "row_pitch", seen[159:139], wanted[159:139]);
+    if (text == "") return "";
+    return {"format ", code_text(wanted[55:48]), " decoded with ", text, ", "};
+  endfunction
+
   task automatic take_ureg();
-    string message;
+    string       message;
+    string       format_text;
+    issue_expect entry;
+    bit          resource_ok;
+    bit [255:0]  nearest;
     ureg_written++;
     last_ureg_cycle = cycle;
-    if (!model.check_ureg(ureg_data, message)) fail({"uniform register write mismatch: ", message});
-    else checked_count++;
+    entry = (model.expected.size() > 0) ? model.expected[0] : null;
+    if (model.check_ureg(ureg_data, message)) begin
+      checked_count++;
+      return;
+    end
+
+    // Format code of a wrong resource half. Where commits leave several
+    // expected values, the one with the same address and format is named.
+    format_text = "";
+    if (entry != null) begin
+      resource_ok = 1'b0;
+      nearest     = entry.resource_options[0];
+      foreach (entry.resource_options[i]) begin
+        if (ureg_data[255:0] == entry.resource_options[i]) resource_ok = 1'b1;
+        if (ureg_data[55:0] == entry.resource_options[i][55:0]) nearest = entry.resource_options[i];
+      end
+      if (!resource_ok) format_text = format_differences(ureg_data[255:0], nearest);
+    end
+    fail({"uniform register write mismatch: ", format_text, message});
   endtask
 
   function automatic void forget_slots();
@@ -2032,6 +2079,69 @@
     endtask
 
     // ==========================================================================
+    // Format codes
+    // ==========================================================================
+
+    // One resource descriptor of each of the 256 format codes is taken from
+    // the memory image of a separate heap and checked at its uniform
+    // register write. Each is more than 64 texels wide, because a narrower
+    // one can give the same row pitch for different block sizes.
+    task format_sweep();
+      heap_config sweep;
+      bit [31:0]  index_of[256];
+      bit         found[256];
+      int         missing;
+      int         code;
+      bit [511:0] data;
+      bit [255:0] half;
+      longint     first_writes;
+      int         known_count;
+      bit         known;
+      bit [2:0]   bytes_log2;
+      bit [1:0]   block_w_log2;
+      bit [1:0]   block_h_log2;
+
+      sweep = make_config(52'h5_A000_0000_0000, 8'd1, 32'hFFFF_FFFF, 52'hC_0FED_CBA9_8740, 8'd1, 32'h0100_0000);
+
+      // Descriptor of each code
+      for (code = 0; code < 256; code++) found[code] = 1'b0;
+      missing = 256;
+      for (int line = 0; line < 65536 && missing > 0; line++) begin
+        data = memory_line(sweep.res_line + 46'(line));
+        for (int part = 0; part < 2; part++) begin
+          half = data[256 * part +: 256];
+          code = int'(half[55:48]);
+          if (found[code] || half[79:64] <= 16'd64) continue;
+          found[code]    = 1'b1;
+          index_of[code] = 32'(2 * line + part);
+          missing--;
+        end
+      end
+      if (missing > 0) fatal($sformatf("bench fault: %0d format codes missing from the sweep heap", missing));
+
+      // Requests and issues, 64 codes at a time
+      configure(sweep);
+      first_writes = ureg_written;
+      for (int group = 0; group < 4; group++) begin
+        for (int slot = 0; slot < 64; slot++) request_nowait(slot, 1'b0, index_of[64 * group + slot]);
+        wait_requests();
+        wait_idle();
+        for (int slot = 0; slot < 64; slot++) issue_nowait(slot, 1'b1, 1'b0);
+        wait_issues();
+        wait_writes();
+      end
+      expect_value("uniform register writes of the format sweep", ureg_written - first_writes, 256);
+
+      // Known codes of the model
+      known_count = 0;
+      for (code = 0; code < 256; code++) begin
+        format_info(8'(code), known, bytes_log2, block_w_log2, block_h_log2);
+        if (known) known_count++;
+      end
+      expect_value("format codes known to the model", known_count, 20);
+    endtask
+
+    // ==========================================================================
     // Ring registers, addressing and configuration commits
     // ==========================================================================
 
@@ -2042,6 +2152,8 @@
       heap_config bounds;
       int         slot;
 
+      format_sweep();
+
       config_a = default_config();
       configure(config_a);
 
