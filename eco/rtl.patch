diff -ru a/rtl/tex_pkg.sv b/rtl/tex_pkg.sv
--- a/rtl/tex_pkg.sv
+++ b/rtl/tex_pkg.sv
@@ -7,6 +7,7 @@
   localparam logic [3:0] PACKET_PLANE_BA = 4'd4;
   localparam logic [3:0] PACKET_DEPTH = 4'd5;
   localparam logic [3:0] PACKET_FOG = 4'd6;
+  localparam logic [3:0] PACKET_ALPHA = 4'd7;
   localparam logic [3:0] PACKET_TILE = 4'd8;
   localparam logic [3:0] PACKET_FILL = 4'd9;
 
@@ -69,6 +70,11 @@
     logic        depth_write;
   } post_state_t;
 
+  typedef struct packed {
+    logic [2:0] func;
+    logic [7:0] reference;
+  } alpha_state_t;
+
   // (a * (256 - w) + b * w + 128) >> 8, computed as (a * 256 + (b - a) * w + 128) >> 8
   function automatic logic [7:0] lerp(input logic [7:0] a, input logic [7:0] b, input logic [7:0] w);
     logic signed [8:0]  delta;
diff -ru a/rtl/tex_pkt_in.sv b/rtl/tex_pkt_in.sv
--- a/rtl/tex_pkt_in.sv
+++ b/rtl/tex_pkt_in.sv
@@ -25,6 +25,7 @@
   output logic [6:0]             tile_word_s10,
   output logic                   tile_half_s10,
   output post_state_t            post_state_s10,
+  output alpha_state_t           alpha_state_s10,
   input  logic [1:0]             post_busy,
   output logic                   fill_start,
   output logic                   tile_start,
@@ -48,14 +49,16 @@
     logic [95:0] body;
   } packet_t;
 
+  // the alpha state sits above the released fields, so that their bits keep their names
   typedef struct packed {
+    alpha_state_t alpha;
     logic [3:0]  column;
     logic [3:0]  row;
     post_state_t state;
   } pair_info_t;
 
   function automatic logic is_command(input logic [3:0] kind);
-    return kind == 4'd0 || kind > PACKET_FOG;
+    return kind == 4'd0 || kind > PACKET_ALPHA;
   endfunction
 
   logic        port_valid;
@@ -91,6 +94,7 @@
   logic        pipe_busy;
 
   post_state_t post_state;
+  alpha_state_t alpha_state;
   pair_info_t  info [2:10];
   logic [3:2]  valid_front;
   logic [10:5] valid_chain;
@@ -190,6 +194,7 @@
       color_plane <= '0;
       depth_plane <= '0;
       post_state <= '0;
+      alpha_state <= '0;
     end else if (s1_state && front_advance) begin
       case (s1_packet.kind)
         PACKET_TEXTURE: begin
@@ -219,6 +224,10 @@
           post_state.fog_enable <= s1_packet.body[32];
           post_state.blend_enable <= s1_packet.body[33];
         end
+        PACKET_ALPHA: begin
+          alpha_state.func <= s1_packet.body[2:0];
+          alpha_state.reference <= s1_packet.body[15:8];
+        end
         default: begin
         end
       endcase
@@ -293,7 +302,7 @@
       if (stage == 2) begin : g_first
         assign stage_load = front_advance && s1_pair;
         always_ff @(posedge stage_clk) begin
-          stored <= {pair_column, pair_row, post_state};
+          stored <= {alpha_state, pair_column, pair_row, post_state};
         end
       end else begin : g_next
         if (stage == 3) begin : g_front
@@ -322,5 +331,6 @@
   assign tile_word_s10 = {info[10].row, info[10].column[3:1]};
   assign tile_half_s10 = info[10].column[0];
   assign post_state_s10 = info[10].state;
+  assign alpha_state_s10 = info[10].alpha;
 
 endmodule
diff -ru a/rtl/tex_post.sv b/rtl/tex_post.sv
--- a/rtl/tex_post.sv
+++ b/rtl/tex_post.sv
@@ -10,6 +10,7 @@
   input  logic [6:0]  tile_word,
   input  logic        tile_half,
   input  post_state_t state,
+  input  alpha_state_t alpha_state,
   input  logic [31:0] texel,
   input  logic [63:0] color_read_data,
   input  logic [63:0] depth_read_data,
@@ -17,6 +18,7 @@
   output logic [6:0]  tile_read_address,
   output logic        color_write,
   output logic        depth_write,
+  output logic        alpha_pass,
   output logic [6:0]  write_address,
   output logic        write_half,
   output logic [31:0] color_write_data,
@@ -29,6 +31,7 @@
   logic [23:0] depth_s11;
   logic [7:0]  pixel_s11;
   post_state_t state_s11;
+  alpha_state_t alpha_state_s11;
 
   logic [31:0] source;
   logic        valid_s12;
@@ -40,6 +43,8 @@
   logic        blend_enable_s12;
   logic [2:0]  depth_func_s12;
   logic        depth_write_s12;
+  logic [2:0]  alpha_func_s12;
+  logic [7:0]  alpha_reference_s12;
 
   logic [31:0] fogged;
   logic        valid_s13;
@@ -51,6 +56,7 @@
   logic [2:0]  depth_func_s13;
   logic        depth_write_s13;
   logic [2:0]  match_s13;
+  logic        alpha_pass_s13;
 
   logic [31:0] tile_color;
   logic [23:0] tile_depth;
@@ -110,6 +116,21 @@
     return result;
   endfunction
 
+  function automatic logic alpha_test(input logic [2:0] func, input logic [7:0] alpha, input logic [7:0] reference);
+    logic result;
+    case (func)
+      DEPTH_ALWAYS:        result = 1'b1;
+      DEPTH_LESS:          result = alpha < reference;
+      DEPTH_EQUAL:         result = alpha == reference;
+      DEPTH_LESS_EQUAL:    result = alpha <= reference;
+      DEPTH_GREATER:       result = alpha > reference;
+      DEPTH_NOT_EQUAL:     result = alpha != reference;
+      DEPTH_GREATER_EQUAL: result = alpha >= reference;
+      DEPTH_NEVER:         result = 1'b0;
+    endcase
+    return result;
+  endfunction
+
   always_ff @(posedge clk) begin
     if (reset) begin
       valid_s11 <= 1'b0;
@@ -125,8 +146,8 @@
       valid_s11 <= pixel_valid;
       valid_s12 <= valid_s11;
       valid_s13 <= valid_s12;
-      color_written_s14 <= color_write;
-      depth_written_s14 <= depth_write;
+      color_written_s14 <= color_write && alpha_pass_s13;
+      depth_written_s14 <= depth_write && alpha_pass_s13;
       color_written_s15 <= color_written_s14;
       depth_written_s15 <= depth_written_s14;
       color_written_s16 <= color_written_s15;
@@ -152,6 +173,7 @@
     depth_s11 <= depth;
     pixel_s11 <= {tile_word, tile_half};
     state_s11 <= state;
+    alpha_state_s11 <= alpha_state;
   end
 
   // modulate
@@ -183,6 +205,8 @@
     blend_enable_s12 <= state_s11.blend_enable;
     depth_func_s12 <= state_s11.depth_func;
     depth_write_s12 <= state_s11.depth_write;
+    alpha_func_s12 <= alpha_state_s11.func;
+    alpha_reference_s12 <= alpha_state_s11.reference;
   end
 
   // fog and forwarding compares
@@ -210,6 +234,7 @@
     depth_func_s13 <= depth_func_s12;
     depth_write_s13 <= depth_write_s12;
     match_s13 <= {pixel_s12 == pixel_s15, pixel_s12 == pixel_s14, pixel_s12 == pixel_s13};
+    alpha_pass_s13 <= alpha_test(alpha_func_s12, source_s12[31:24], alpha_reference_s12);
   end
 
   // the newest pending write to the pixel replaces the tile data
@@ -244,8 +269,12 @@
     pass = depth_test(depth_func_s13, depth_s13, stored_depth);
   end
 
+  // the alpha result is applied where the write requests are registered, in the
+  // tile macro wrappers and the forwarding flags below; the write data
+  // registers and their clock gates still load on the depth result alone
   assign color_write = valid_s13 && pass;
   assign depth_write = valid_s13 && pass && depth_write_s13;
+  assign alpha_pass = alpha_pass_s13;
   assign write_address = pixel_s13[7:1];
   assign write_half = pixel_s13[0];
   assign color_write_data = blend_enable_s13 ? blended : source_s13;
diff -ru a/rtl/tex_tile_ram.sv b/rtl/tex_tile_ram.sv
--- a/rtl/tex_tile_ram.sv
+++ b/rtl/tex_tile_ram.sv
@@ -10,6 +10,7 @@
   input  logic [6:0]  command_read_address,
   output logic [63:0] read_data,
   input  logic        pixel_write,
+  input  logic        pixel_alpha_pass,
   input  logic [6:0]  pixel_write_address,
   input  logic        pixel_write_half,
   input  logic [31:0] pixel_write_data,
@@ -44,7 +45,7 @@
     end else begin
       read_q <= pixel_read || command_read;
       read_pending <= read_q;
-      write_q <= pixel_write || command_write;
+      write_q <= (pixel_write && pixel_alpha_pass) || command_write;
     end
   end
 
diff -ru a/rtl/zevio_tex.sv b/rtl/zevio_tex.sv
--- a/rtl/zevio_tex.sv
+++ b/rtl/zevio_tex.sv
@@ -46,6 +46,7 @@
   logic [6:0]             tile_word_s10;
   logic                   tile_half_s10;
   post_state_t            post_state_s10;
+  alpha_state_t           alpha_state_s10;
 
   logic [1:0]           pair_valid_s3;
   logic [1:0]           request_valid_s3;
@@ -72,6 +73,7 @@
   logic [1:0][6:0]  tile_read_address;
   logic [1:0]       color_write;
   logic [1:0]       depth_write;
+  logic [1:0]       alpha_pass;
   logic [1:0][6:0]  pixel_write_address;
   logic [1:0]       pixel_write_half;
   logic [1:0][31:0] color_write_data;
@@ -143,6 +145,7 @@
     .tile_word_s10(tile_word_s10),
     .tile_half_s10(tile_half_s10),
     .post_state_s10(post_state_s10),
+    .alpha_state_s10(alpha_state_s10),
     .post_busy(post_busy),
     .fill_start(fill_start),
     .tile_start(tile_start),
@@ -342,6 +345,7 @@
     .tile_word(tile_word_s10),
     .tile_half(tile_half_s10),
     .state(post_state_s10),
+    .alpha_state(alpha_state_s10),
     .texel(filtered[0]),
     .color_read_data(tile_data[0]),
     .depth_read_data(tile_data[1]),
@@ -349,6 +353,7 @@
     .tile_read_address(tile_read_address[0]),
     .color_write(color_write[0]),
     .depth_write(depth_write[0]),
+    .alpha_pass(alpha_pass[0]),
     .write_address(pixel_write_address[0]),
     .write_half(pixel_write_half[0]),
     .color_write_data(color_write_data[0]),
@@ -366,6 +371,7 @@
     .tile_word(tile_word_s10),
     .tile_half(tile_half_s10),
     .state(post_state_s10),
+    .alpha_state(alpha_state_s10),
     .texel(filtered[1]),
     .color_read_data(tile_data[2]),
     .depth_read_data(tile_data[3]),
@@ -373,6 +379,7 @@
     .tile_read_address(tile_read_address[1]),
     .color_write(color_write[1]),
     .depth_write(depth_write[1]),
+    .alpha_pass(alpha_pass[1]),
     .write_address(pixel_write_address[1]),
     .write_half(pixel_write_half[1]),
     .color_write_data(color_write_data[1]),
@@ -393,6 +400,7 @@
     .command_read_address(command_read_address),
     .read_data(tile_data[0]),
     .pixel_write(color_write[0]),
+    .pixel_alpha_pass(alpha_pass[0]),
     .pixel_write_address(pixel_write_address[0]),
     .pixel_write_half(pixel_write_half[0]),
     .pixel_write_data(color_write_data[0]),
@@ -413,6 +421,7 @@
     .command_read_address(command_read_address),
     .read_data(tile_data[1]),
     .pixel_write(depth_write[0]),
+    .pixel_alpha_pass(alpha_pass[0]),
     .pixel_write_address(pixel_write_address[0]),
     .pixel_write_half(pixel_write_half[0]),
     .pixel_write_data(depth_write_data[0]),
@@ -433,6 +442,7 @@
     .command_read_address(command_read_address),
     .read_data(tile_data[2]),
     .pixel_write(color_write[1]),
+    .pixel_alpha_pass(alpha_pass[1]),
     .pixel_write_address(pixel_write_address[1]),
     .pixel_write_half(pixel_write_half[1]),
     .pixel_write_data(color_write_data[1]),
@@ -453,6 +463,7 @@
     .command_read_address(command_read_address),
     .read_data(tile_data[3]),
     .pixel_write(depth_write[1]),
+    .pixel_alpha_pass(alpha_pass[1]),
     .pixel_write_address(pixel_write_address[1]),
     .pixel_write_half(pixel_write_half[1]),
     .pixel_write_data(depth_write_data[1]),
