--- a/tb/tex_bench_pkg.sv
+++ b/tb/tex_bench_pkg.sv
@@ -83,6 +83,11 @@
     bit complete;
     bit reset_drops;
     bit dropped;
+    // a fill of count 0: the fill after it in the stream, whose first word the
+    // L2 offers while it is active, and whether it is meant for the first edge
+    // at which a transfer can follow a reset
+    bench_item words_from;
+    bit first_after_reset;
     longint accepted_cycle;
     access_count_t access_least;
 
@@ -255,6 +260,10 @@
     int recent_positions[$];
     bit [127:0] last_pair;
     int shape_count[5];
+    // fills of count 0 still without a fill after them, and the two halves of
+    // the last fill of 1,024 words
+    bench_item zero_fills[$];
+    bench_item whole_fill[2];
 
     function new(int seed);
       rng = new(seed);
@@ -406,6 +415,11 @@
 
     function bit [127:0] fill_packet(int start, int count);
       bit [127:0] packet = rng.word128();
+      return fill_command(packet, start, count);
+    endfunction
+
+    // the fields of a fill command on a drawn word, with the next tag
+    function bit [127:0] fill_command(bit [127:0] packet, int start, int count);
       int tag = take_tag();
       packet[127:124] = 4'(TYPE_FILL);
       packet[123:116] = tag[7:0];
@@ -446,14 +460,56 @@
 
     // commands
 
+    // a count of 0 or 1,024 asks for the whole texel buffer, which release
+    // 1.5 fills with two commands (add_whole_fill)
     function bench_item add_fill(int start, int count, int reset_after = -1);
-      bench_item item = add_packet(fill_packet(start, count & 1023));
+      bench_item item;
+      if ((count & 1023) == 0)
+        return add_whole_fill(start, reset_after);
+      item = add_packet(fill_packet(start, count & 1023));
+      follow_zero_fills(item);
       for (int k = 0; k < fill_count(item.packet); k++)
         item.payload.push_back(rng.word64());
       item.reset_after = reset_after;
       return item;
     endfunction
 
+    // 1,024 words as two fills of 512, built from the one drawn packet word,
+    // the first with the tag that the single fill had and the second with the
+    // next; the payload is drawn as for the single fill, so every later draw
+    // stays as it was, and word k still goes to (start + k) mod 1024. Returns
+    // the first half; whole_fill holds both.
+    function bench_item add_whole_fill(int start, int reset_after);
+      bit [127:0] packet = rng.word128();
+      for (int half = 0; half < 2; half++) begin
+        bench_item item = add_packet(fill_command(packet, start + 512 * half, 512));
+        if (half == 0)
+          follow_zero_fills(item);
+        for (int k = 0; k < 512; k++)
+          item.payload.push_back(rng.word64());
+        if (half == 0)
+          item.reset_after = reset_after <= 512 ? reset_after : -1;
+        else
+          item.reset_after = reset_after > 512 ? reset_after - 512 : -1;
+        whole_fill[half] = item;
+      end
+      return whole_fill[0];
+    endfunction
+
+    // a fill of count 0, malformed in release 1.5; the L2 offers the first
+    // word of the next fill in the stream while it is active
+    function bench_item add_zero_fill(int start);
+      bench_item item = add_packet(fill_packet(start, 0));
+      zero_fills.push_back(item);
+      return item;
+    endfunction
+
+    function void follow_zero_fills(bench_item fill);
+      foreach (zero_fills[i])
+        zero_fills[i].words_from = fill;
+      zero_fills.delete();
+    endfunction
+
     function bit [31:0] depth_word_near();
       int depth = depth_center + rng.range(-200, 200);
       bit [31:0] word;
--- a/tb/tex_port_checker.sv
+++ b/tb/tex_port_checker.sv
@@ -41,6 +41,8 @@
   // the command that holds the packet stream
   bit command_active = 0;
   bit [127:0] command_packet = 0;
+  // the command is a fill of count 0, malformed in release 1.5
+  bit zero_fill = 0;
   int fill_left = 0;
   int load_left = 0;
   bit header_pending = 0;
@@ -113,6 +115,7 @@
         tfl_last_known = 0;
       status_pending = 0;
       command_active = 0;
+      zero_fill = 0;
       fill_left = 0;
       load_left = 0;
       header_pending = 0;
@@ -143,8 +146,10 @@
       if (words_pending() && pkt_ready !== 1'b0)
         bench_fail($sformatf("pkt_ready high while the command %h still moves words", command_packet));
 
-      // south ports take words only for a command
-      if (fill_ready === 1'b1 && !(command_active && fill_left > 0))
+      // south ports take words only for a command; a fill of count 0 takes none
+      if (fill_ready === 1'b1 && command_active && zero_fill)
+        bench_fail($sformatf("fill_ready high after the fill of count 0 %h, which is malformed and takes no fill word", command_packet));
+      else if (fill_ready === 1'b1 && !(command_active && fill_left > 0))
         bench_fail("fill_ready high with no fill taking words");
       if (tld_ready === 1'b1 && !(command_active && load_left > 0 && !header_pending))
         bench_fail("tld_ready high with no load taking words after its header");
@@ -189,6 +194,7 @@
         load_left = 0;
         header_pending = 0;
         flush_left = 0;
+        zero_fill = malformed_fill(pkt_data);
         if (packet_type(pkt_data) == TYPE_FILL)
           fill_left = fill_count(pkt_data);
         if (packet_type(pkt_data) == TYPE_TILE && int'(pkt_data[115:114]) == OP_LOAD) begin
--- a/tb/tex_test_pkg.sv
+++ b/tb/tex_test_pkg.sv
@@ -8,20 +8,23 @@
 
   // port signatures that release 1.0.1 gives for the released runs, none of
   // which sends an alpha state packet; their malformed packets are of types
-  // that both releases reject, so release 1.2 must give the same
+  // that both releases reject, so release 1.2 must give the same. Release 1.5
+  // sends each of their fills of 1,024 words as two fills of 512 and signs
+  // the ports only up to its first fill of count 0, which follows the
+  // released stream; release 1.0.1 gives these for that
   function automatic bit released_signature(string name, int seed, output bit [63:0] signature);
     case ($sformatf("%s %0d", name, seed))
-      "workload 1": signature = 64'h08d2_d484_adbe_fc30;
-      "conflicts 1": signature = 64'h6b03_e3cf_bce5_9609;
-      "gaps 1": signature = 64'h3389_722f_8b1e_fc94;
-      "commands 1": signature = 64'h1989_5354_ae15_5982;
-      "backpressure 1": signature = 64'h2562_24d9_a5ef_0621;
-      "reset_traffic 1": signature = 64'hbb61_23ae_dae8_12b8;
-      "reset_l2 1": signature = 64'h3eb0_64d2_a17d_bb0c;
-      "pixels 1": signature = 64'h70e9_98c4_8748_676d;
-      "random 1": signature = 64'h0018_e439_59fc_b336;
-      "random 2": signature = 64'hd4a9_d2dc_cd7b_7a29;
-      "test_mode 1": signature = 64'h2941_64c1_abf6_a6c8;
+      "workload 1": signature = 64'hc486_f4b5_6486_2039;
+      "conflicts 1": signature = 64'hbad3_683c_5ef4_8cc2;
+      "gaps 1": signature = 64'hcdba_e7ee_d1d8_3a2b;
+      "commands 1": signature = 64'h1f02_1817_51d5_d6bf;
+      "backpressure 1": signature = 64'h89f1_326d_8d7b_510a;
+      "reset_traffic 1": signature = 64'h64bd_b196_8d70_4019;
+      "reset_l2 1": signature = 64'h2db5_17eb_048a_8359;
+      "pixels 1": signature = 64'h3737_334b_db6a_aa23;
+      "random 1": signature = 64'h20e1_e548_e4f8_1d08;
+      "random 2": signature = 64'h165f_8a2e_d484_e452;
+      "test_mode 1": signature = 64'h69b4_e0fb_d3ad_2dab;
       default: begin
         signature = 0;
         return 0;
@@ -54,9 +57,164 @@
         default: return 0;
       endcase
       add_end();
+      // release 1.5's cases follow the released stream, so that it keeps
+      // every packet and draw
+      case (name)
+        "commands": add_zero_fills_back_to_back();
+        "conflicts": add_zero_fill_in_skid();
+        "backpressure": begin
+          add_pressure(100, 100, 100, 1);
+          add_zero_fill_behind_fill();
+          add_pressure(50, 50, 50, 0);
+          add_zero_fill_behind_fill();
+        end
+        "reset_traffic": add_zero_fill_after_reset();
+        "random": add_zero_fill_in_traffic();
+        default: ;
+      endcase
+      if (zero_fills.size() > 0)
+        bench_fail($sformatf("%0d fills of count 0 with no fill after them to offer words", zero_fills.size()));
       return 1;
     endfunction
 
+    // release 1.5: fills of count 0
+
+    // a 16x16 texture at a drawn base, with a plain texel as the source color,
+    // no fog or blend and a depth test that always passes, so that a pair at
+    // texel centres writes the texels themselves; its texels fill the texel
+    // buffer words 4 * base to 4 * base + 127 (mod 1024)
+    function int add_texel_state();
+      int base = rng.below(256);
+      void'(add_packet(texture_packet(base, 4, 4, 0, 1, 0)));
+      void'(add_packet(fog_packet(rng.next(), 0, 0)));
+      add_depth(0, 1);
+      return base;
+    endfunction
+
+    // a texel buffer word of the texture at base, offset words from its first
+    function int texel_word(int base, int offset);
+      return (4 * base + offset) & 1023;
+    endfunction
+
+    // a pair whose even pixel shows the even texel and whose odd pixel the odd
+    // texel of the texel buffer word at address, under the 16x16 texture
+    function void add_texel_pair(int address);
+      for (int t = 0; t < 16; t++)
+        for (int s = 0; s < 16; s += 2)
+          if (plan.texel_address(s, t) == address) begin
+            int px, y;
+            next_position(px, y);
+            add_pair(pair_packet(px, y, 1, 1, coordinate(s, 0, 0), coordinate(t, 0, 0), coordinate(s + 1, 0, 0), coordinate(t, 0, 0)), 0);
+            return;
+          end
+      bench_fail($sformatf("texel buffer word %0d is not in the texture", address));
+    endfunction
+
+    // the fill that follows a fill of count 0 in the stream: its first word
+    // waits on the fill port, offered from the time that the fill of count 0
+    // is, until this fill takes it
+    function void add_fill_after_zero();
+      void'(add_fill(rng.below(1024), rng.range(1, 64)));
+    endfunction
+
+    // (a) between pairs in mid-traffic: pairs back to back, the fill of count
+    // 0 and right behind it a pair that reads the word where the fill starts
+    function void add_zero_fill_in_traffic();
+      int base = add_texel_state();
+      int address = texel_word(base, rng.below(128));
+      add_random_primitive(12, 0, 0);
+      void'(add_zero_fill(address));
+      add_texel_pair(address);
+      add_random_primitive(12, 0, 0);
+      add_fill_after_zero();
+      add_texel_pair(address);
+      add_checked_flush();
+    endfunction
+
+    // (b) pairs that ask every bank twice are in flight when a fill of count 5
+    // arrives, which waits for them; the fill of count 0 is offered right behind
+    // it. The fill of 5 must take 5 words, though the next word is offered at
+    // once; the fill of count 0 starts at the word after them, where a sixth
+    // word would go
+    function void add_zero_fill_behind_fill();
+      int base = add_texel_state();
+      int address = texel_word(base, rng.range(5, 127));
+      for (int k = 0; k < 6; k++)
+        add_all_banks_twice(4 * (k % 4));
+      void'(add_fill((address - 5) & 1023, 5));
+      void'(add_zero_fill(address));
+      add_texel_pair(address);
+      add_texel_pair((address - 1) & 1023);
+      add_fill_after_zero();
+      add_random_primitive(8, 0, 0);
+      add_checked_flush();
+    endfunction
+
+    // (c) pairs that ask every bank twice, back to back, and the fill of count
+    // 0 right behind them, so that it enters the skid buffer while a pair waits
+    // for its bank grants
+    function void add_zero_fill_in_skid();
+      int base = add_texel_state();
+      int address = texel_word(base, rng.below(128));
+      for (int k = 0; k < 8; k++)
+        add_all_banks_twice(4 * (k % 4));
+      void'(add_zero_fill(address));
+      add_texel_pair(address);
+      for (int k = 0; k < 4; k++)
+        add_all_banks_twice(4 * (k % 4));
+      add_fill_after_zero();
+      add_texel_pair(address);
+      add_checked_flush();
+    endfunction
+
+    // (d) pairs in flight, a reset, and the fill of count 0 as the first packet
+    // after it, offered so that it is taken at the first edge that can take a
+    // packet; then the tile is cleared and a pair reads the word where it starts
+    function void add_zero_fill_after_reset();
+      int base, address;
+      bench_item item;
+      void'(add_texel_state());
+      add_random_primitive(rng.range(20, 40), 0, 0);
+      add_reset(rng.range(5, 12));
+      base = rng.below(256);
+      address = texel_word(base, rng.below(128));
+      item = add_zero_fill(address);
+      item.first_after_reset = 1;
+      add_clear();
+      void'(add_packet(texture_packet(base, 4, 4, 0, 1, 0)));
+      void'(add_packet(fog_packet(rng.next(), 0, 0)));
+      add_depth(0, 1);
+      add_texel_pair(address);
+      add_fill_after_zero();
+      add_random_primitive(8, 0, 0);
+      add_checked_flush();
+    endfunction
+
+    // (e) fills of count 1, 0 and 1,023 back to back, then of count 1,023, 0
+    // and 1; the fill of 1,023 starts one word after the fill of count 0, so
+    // that its word is the only one that neither other fill writes, and a pair
+    // reads it
+    function void add_zero_fills_back_to_back();
+      int base = add_texel_state();
+      for (int order = 0; order < 2; order++) begin
+        int address = texel_word(base, rng.below(128));
+        int single = (address + rng.range(1, 1023)) & 1023;
+        add_random_primitive(8, 0, 0);
+        if (order == 0) begin
+          void'(add_fill(single, 1));
+          void'(add_zero_fill(address));
+          void'(add_fill((address + 1) & 1023, 1023));
+        end else begin
+          void'(add_fill((address + 1) & 1023, 1023));
+          void'(add_zero_fill(address));
+          void'(add_fill(single, 1));
+        end
+        add_texel_pair(address);
+        add_random_primitive(8, 0, 0);
+        add_checked_flush();
+      end
+    endfunction
+
     // texture state, planes, depth and fog for one worst-case stream
     function void add_stream_state(int log2_width, int log2_height, int depth_func);
       add_texture_sized(log2_width, log2_height, 0, 1);
@@ -705,19 +863,25 @@
     // the whole texel buffer, with the alpha of the even texel of each word at
     // an extreme, at the middle or at random; the builder's own model keeps a
     // copy, so that coordinates can be chosen by the alpha that they give
+    // the fill of 1,024 words comes as two halves, whose words are drawn and
+    // changed in the order of the single fill
     function void add_alpha_fill();
-      bench_item item = add_fill(0, 1024);
-      foreach (item.payload[k])
-        case (rng.below(10))
-          0: item.payload[k][31:24] = 8'd0;
-          1: item.payload[k][31:24] = 8'd255;
-          2: item.payload[k][31:24] = 8'd1;
-          3: item.payload[k][31:24] = 8'd254;
-          4: item.payload[k][31:24] = 8'd127;
-          5: item.payload[k][31:24] = 8'd128;
-          default: ;
-        endcase
-      plan.fill(item.packet, item.payload);
+      void'(add_fill(0, 1024));
+      for (int half = 0; half < 2; half++) begin
+        bench_item item = whole_fill[half];
+        foreach (item.payload[k])
+          case (rng.below(10))
+            0: item.payload[k][31:24] = 8'd0;
+            1: item.payload[k][31:24] = 8'd255;
+            2: item.payload[k][31:24] = 8'd1;
+            3: item.payload[k][31:24] = 8'd254;
+            4: item.payload[k][31:24] = 8'd127;
+            5: item.payload[k][31:24] = 8'd128;
+            default: ;
+          endcase
+      end
+      for (int half = 0; half < 2; half++)
+        plan.fill(whole_fill[half].packet, whole_fill[half].payload);
     endfunction
 
     // source alpha of the pixel at (x, y) under the builder's state; fog keeps it
--- a/tb/zevio_tex_tb.sv
+++ b/tb/zevio_tex_tb.sv
@@ -166,6 +166,12 @@
   bit [63:0] port_signature = 0;
   longint access_previous[MACROS][2];
   bit access_sampled = 0;
+  // release 1.5 differs from earlier releases from the first fill of count 0
+  // on, so the signature ends where the first one is offered
+  bit signing = 1;
+  longint signed_until = -1;
+  // the status words taken, folded in order
+  bit [63:0] status_signature = 0;
 
   function automatic void sign(bit [63:0] word);
     bit [63:0] value = port_signature ^ word;
@@ -177,6 +183,14 @@
     port_signature = value + 64'h9e37_79b9_7f4a_7c15;
   endfunction
 
+  function automatic void sign_status(bit [31:0] word);
+    bit [63:0] value = status_signature ^ 64'(word);
+    value ^= value >> 33;
+    value *= 64'hff51_afd7_ed55_8ccd;
+    value ^= value >> 33;
+    status_signature = value + 64'h9e37_79b9_7f4a_7c15;
+  endfunction
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -352,7 +366,14 @@
     if (!fill_valid || fill_taken) begin
       fill_valid = 0;
       fill_taken = 0;
-      if (fill_bursts.size() > 0 && (l2_eager || fill_bursts[0].accepted) && pressure_rng.chance(l2_percent)) begin
+      if (fill_bursts.size() > 0 && malformed_fill(fill_bursts[0].packet)) begin
+        // a fill of count 0 is next: the L2 offers the first word of the fill
+        // after it at once, and holds it until that fill takes it
+        if (fill_bursts[0].words_from != null) begin
+          fill_valid = 1;
+          fill_data = fill_bursts[0].words_from.payload[0];
+        end
+      end else if (fill_bursts.size() > 0 && (l2_eager || fill_bursts[0].accepted) && pressure_rng.chance(l2_percent)) begin
         fill_valid = 1;
         fill_data = fill_bursts[0].payload[fill_position];
       end else if (pressure_rng.chance(30))
@@ -388,6 +409,12 @@
     bit [127:0] packet = item.packet;
     bit back_to_back = 0;
     access_count_t least_before;
+    // a fill of count 0 before this packet is over
+    while (fill_bursts.size() > 0 && fill_bursts[0] != item && fill_bursts[0].accepted && malformed_fill(fill_bursts[0].packet))
+      void'(fill_bursts.pop_front());
+    if (item.first_after_reset && high_run != reset_edge + 1)
+      bench_fail($sformatf("the fill of count 0 meant for the first edge after a reset was taken at edge %0d after rst_n rose, %0d expected",
+                           high_run, reset_edge + 1));
     if (packet_type(packet) == TYPE_PAIR) begin
       int words[$];
       int previous[$];
@@ -434,8 +461,11 @@
       bench_fail($sformatf("status word %h, expected %h", sts_data, model.status_out[0]));
     if (sts_ready === 1'b1 && model.status_out.size() > 0) begin
       void'(model.status_out.pop_front());
+      sign_status(sts_data);
       if (status_commands.size() > 0) begin
         bench_item done = status_commands.pop_front();
+        if (fill_bursts.size() > 0 && fill_bursts[0] == done && malformed_fill(done.packet))
+          void'(fill_bursts.pop_front());
         // a tile command starts only after every pair before it has written the tile
         if (packet_type(done.packet) == TYPE_TILE && int'(done.packet[115:114]) != OP_MALFORMED) begin
           while (recent_pairs.size() > 0 && recent_pairs[0].accepted_cycle < done.accepted_cycle)
@@ -503,10 +533,19 @@
   task automatic take_fill_word();
     bench_item item;
     if (fill_bursts.size() == 0 || !fill_bursts[0].accepted) begin
-      bench_fail("fill word taken with no fill command");
+      if (fill_bursts.size() > 0 && malformed_fill(fill_bursts[0].packet))
+        bench_fail($sformatf("fill word %h taken before the fill of count 0 with tag %h: the fill ahead of it took more than its count",
+                             fill_data, fill_bursts[0].packet[123:116]));
+      else
+        bench_fail("fill word taken with no fill command");
       return;
     end
     item = fill_bursts[0];
+    if (malformed_fill(item.packet)) begin
+      bench_fail($sformatf("fill word %h taken for the fill of count 0 with tag %h, which is malformed and takes none",
+                           fill_data, item.packet[123:116]));
+      return;
+    end
     fill_position++;
     fill_taken = 1;
     last_progress = cycle;
@@ -576,12 +615,15 @@
     if (finished)
       return;
     finished = 1;
-    $display("port signature %h", port_signature);
+    if (signing)
+      $display("port signature %h", port_signature);
+    else
+      $display("port signature %h up to cycle %0d, where the first fill of count 0 is offered", port_signature, signed_until);
     if (released_signature(test_name, seed, released)) begin
       if (port_signature != released)
         bench_fail($sformatf("port signature %h, release 1.0.1 gives %h for this stream", port_signature, released));
       else
-        $display("ports and macro accesses equal to release 1.0.1 in every cycle");
+        $display("ports and macro accesses equal to release 1.0.1 in every cycle%s", signing ? "" : " before the first fill of count 0");
     end
     if (fill_bursts.size() > 0 || load_bursts.size() > 0)
       bench_fail($sformatf("%0d fill and %0d load bursts never taken", fill_bursts.size(), load_bursts.size()));
@@ -610,6 +652,9 @@
     $display("pairs %0d, status words %0d, tfl words %0d (%0d bytes checked, %0d unknown), resets %0d, packets dropped by reset %0d", pairs_taken, status_words, tfl_words, tfl_bytes_checked, tfl_bytes_skipped, resets, packets_dropped);
     $display("stream stalls %0d, allowed by bank conflicts %0d", stall_cycles, stall_allowed);
     $display("FIGURE cycles %0d", cycle);
+    // the workload sends no fill of count 0, so every release from 1.2 on gives these
+    if (test_name == "workload")
+      $display("workload: %0d cycles, %0d status words, status signature %h", cycle, status_words, status_signature);
     if (failures > 0) begin
       $display("BENCH FAIL %0d failures", failures);
       $error("bench failed");
@@ -643,7 +688,7 @@
           access_previous[macro][kind] = now[kind];
         end
       end
-      if (access_sampled)
+      if (access_sampled && signing)
         sign(word);
       access_sampled = 1;
     end
@@ -651,7 +696,11 @@
 
   always @(posedge gpu_clk) begin
     cycle++;
-    if (reset_done) begin
+    if (signing && pkt_valid === 1'b1 && malformed_fill(pkt_data)) begin
+      signing = 0;
+      signed_until = cycle;
+    end
+    if (reset_done && signing) begin
       sign({53'b0, rst_n === 1'b1, pkt_valid === 1'b1, pkt_ready === 1'b1, sts_valid === 1'b1, sts_ready === 1'b1,
             fill_valid === 1'b1, fill_ready === 1'b1, tld_valid === 1'b1, tld_ready === 1'b1, tfl_valid === 1'b1, tfl_ready === 1'b1});
       if (pkt_valid === 1'b1) begin
