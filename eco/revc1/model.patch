--- a/model/tex_model_pkg.sv
+++ b/model/tex_model_pkg.sv
@@ -66,14 +66,22 @@
     return word;
   endfunction
 
+  // release 1.5: a fill command of count 0 is a malformed packet, which
+  // takes no fill word and writes nothing
+  function automatic bit malformed_fill(bit [127:0] packet);
+    return packet_type(packet) == TYPE_FILL && packet[19:10] == 0;
+  endfunction
+
+  // the words that a fill command takes: its count, 1 to 1,023, and none for
+  // the malformed count of 0
   function automatic int fill_count(bit [127:0] packet);
-    return packet[19:10] == 0 ? 1024 : int'(packet[19:10]);
+    return int'(packet[19:10]);
   endfunction
 
   function automatic bit [31:0] command_status(bit [127:0] packet);
     int kind = packet_type(packet);
     int tag = int'(packet[123:116]);
-    if (kind == TYPE_FILL)
+    if (kind == TYPE_FILL && !malformed_fill(packet))
       return status_word(CODE_FILL, 0, tag, fill_count(packet));
     if (kind == TYPE_TILE) begin
       case (int'(packet[115:114]))
@@ -578,8 +586,14 @@
       status_out.push_back(command_status(packet));
     endfunction
 
+    // a fill of count 0 is malformed: only its error status word, and the
+    // texel buffer and the words shared between pairs stay as they were
     function void fill(bit [127:0] packet, const ref bit [63:0] payload[$]);
       int count = fill_count(packet);
+      if (malformed_fill(packet)) begin
+        status_out.push_back(command_status(packet));
+        return;
+      end
       sharing_words.delete();
       for (int k = 0; k < count; k++) begin
         int address = (int'(packet[9:0]) + k) & 1023;
