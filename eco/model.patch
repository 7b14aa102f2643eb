--- a/model/tex_model_pkg.sv
+++ b/model/tex_model_pkg.sv
@@ -18,6 +18,7 @@
   localparam int TYPE_COLOR_BA = 4;
   localparam int TYPE_DEPTH = 5;
   localparam int TYPE_FOG_BLEND = 6;
+  localparam int TYPE_ALPHA = 7;
   localparam int TYPE_TILE = 8;
   localparam int TYPE_FILL = 9;
 
@@ -40,12 +41,12 @@
 
   function automatic bit is_state(bit [127:0] packet);
     int kind = packet_type(packet);
-    return kind >= TYPE_TEXTURE && kind <= TYPE_FOG_BLEND;
+    return kind >= TYPE_TEXTURE && kind <= TYPE_ALPHA;
   endfunction
 
   function automatic bit holds_stream(bit [127:0] packet);
     int kind = packet_type(packet);
-    return kind < TYPE_PAIR || kind > TYPE_FOG_BLEND;
+    return kind < TYPE_PAIR || kind > TYPE_ALPHA;
   endfunction
 
   function automatic int lerp(int a, int b, int w);
@@ -161,6 +162,10 @@
     bit fog_enable;
     bit blend_enable;
 
+    // alpha state
+    bit [2:0] alpha_func;
+    bit [7:0] alpha_ref;
+
     // texel buffer and tile, with what is known of them
     bit [63:0] texel_word[TEXEL_WORDS];
     bit texel_known[TEXEL_WORDS];
@@ -203,6 +208,8 @@
       fog_color = 0;
       fog_enable = 0;
       blend_enable = 0;
+      alpha_func = 0;
+      alpha_ref = 0;
       sharing_words.delete();
     endfunction
 
@@ -378,19 +385,27 @@
       return d[23:0];
     endfunction
 
-    function bit depth_pass(bit [23:0] z, bit [23:0] stored);
-      case (depth_func)
+    function bit compare_pass(bit [2:0] func, bit [23:0] value, bit [23:0] reference);
+      case (func)
         3'd0: return 1'b1;
-        3'd1: return z < stored;
-        3'd2: return z == stored;
-        3'd3: return z <= stored;
-        3'd4: return z > stored;
-        3'd5: return z != stored;
-        3'd6: return z >= stored;
+        3'd1: return value < reference;
+        3'd2: return value == reference;
+        3'd3: return value <= reference;
+        3'd4: return value > reference;
+        3'd5: return value != reference;
+        3'd6: return value >= reference;
         default: return 1'b0;
       endcase
     endfunction
 
+    function bit depth_pass(bit [23:0] z, bit [23:0] stored);
+      return compare_pass(depth_func, z, stored);
+    endfunction
+
+    function bit alpha_pass(bit [7:0] alpha);
+      return compare_pass(alpha_func, 24'(alpha), 24'(alpha_ref));
+    endfunction
+
     // pixel operations
 
     function void pixel(int lane, int x, int y, bit [19:0] s, bit [19:0] t);
@@ -401,7 +416,7 @@
       int depth_region = 2 * lane + 1;
       bit [23:0] z;
       bit [31:0] color, source, destination, stored_depth, result;
-      bit source_known, destination_known, pass_known, pass, result_known;
+      bit source_known, destination_known, alpha_known, pass_known, pass, result_known;
 
       z = plane_depth(x, y);
       for (int channel = 0; channel < 4; channel++)
@@ -430,16 +445,26 @@
           source[8 * channel +: 8] = fogged[7:0];
         end
 
+      // the tile is read whatever the tests give
+      add_access(FIRST_TILE_MACRO + color_region, READ, 1, 1);
+      add_access(FIRST_TILE_MACRO + depth_region, READ, 1, 1);
+
+      // alpha test
+      alpha_known = source_known || alpha_func == 0 || alpha_func == 7;
+      if (alpha_known && !alpha_pass(source[31:24]))
+        return;
+
       // depth test
       destination = tile_word[color_region][word][bit_shift +: 32];
       destination_known = tile_known[color_region][word][byte_shift +: 4] == 4'hf;
       stored_depth = tile_word[depth_region][word][bit_shift +: 32];
       pass_known = tile_known[depth_region][word][byte_shift +: 3] == 3'h7 || depth_func == 0 || depth_func == 7;
       pass = depth_pass(z, stored_depth[23:0]);
-      add_access(FIRST_TILE_MACRO + color_region, READ, 1, 1);
-      add_access(FIRST_TILE_MACRO + depth_region, READ, 1, 1);
       if (pass_known && !pass)
         return;
+
+      // a pixel that may or may not pass leaves its bytes unknown
+      pass_known &= alpha_known;
       add_access(FIRST_TILE_MACRO + color_region, WRITE, int'(pass_known), 1);
       if (depth_write)
         add_access(FIRST_TILE_MACRO + depth_region, WRITE, int'(pass_known), 1);
@@ -506,6 +531,10 @@
           fog_enable = packet[32];
           blend_enable = packet[33];
         end
+        TYPE_ALPHA: begin
+          alpha_func = packet[2:0];
+          alpha_ref = packet[15:8];
+        end
         default: ;
       endcase
     endfunction
