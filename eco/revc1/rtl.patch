--- a/rtl/tex_pkt_in.sv
+++ b/rtl/tex_pkt_in.sv
@@ -119,7 +119,8 @@
   // decode
   assign s1_pair = s1_valid && s1_packet.kind == PACKET_PAIR;
   assign s1_state = s1_valid && !is_command(s1_packet.kind) && s1_packet.kind != PACKET_PAIR;
-  assign s1_fill = s1_valid && s1_packet.kind == PACKET_FILL;
+  // a fill of count 0 is malformed
+  assign s1_fill = s1_valid && s1_packet.kind == PACKET_FILL && fill_count != 10'd0;
   assign s1_tile = s1_valid && s1_packet.kind == PACKET_TILE && s1_packet.head[1:0] != 2'd3;
   assign s1_malformed = s1_valid && is_command(s1_packet.kind) && !s1_fill && !s1_tile;
 
