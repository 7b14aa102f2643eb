--- a/tb/tex_bench_pkg.sv
+++ b/tb/tex_bench_pkg.sv
@@ -2,7 +2,7 @@
 
   import tex_model_pkg::*;
 
-  localparam int MALFORMED_TYPES[8] = '{0, 7, 10, 11, 12, 13, 14, 15};
+  localparam int MALFORMED_TYPES[7] = '{0, 10, 11, 12, 13, 14, 15};
 
   int failures = 0;
 
@@ -370,6 +370,14 @@
       return packet;
     endfunction
 
+    function bit [127:0] alpha_packet(int alpha_func, int alpha_ref);
+      bit [127:0] packet = rng.word128();
+      packet[127:124] = 4'(TYPE_ALPHA);
+      packet[2:0] = alpha_func[2:0];
+      packet[15:8] = alpha_ref[7:0];
+      return packet;
+    endfunction
+
     function bit [127:0] pair_packet(int px, int y, bit cover0, bit cover1, bit [19:0] s0, bit [19:0] t0, bit [19:0] s1, bit [19:0] t1);
       bit [127:0] packet = rng.word128();
       packet[127:124] = 4'(TYPE_PAIR);
@@ -491,7 +499,7 @@
     function void add_malformed();
       bit [127:0] packet = rng.word128();
       int tag = take_tag();
-      packet[127:124] = 4'(MALFORMED_TYPES[rng.below(8)]);
+      packet[127:124] = 4'(MALFORMED_TYPES[rng.below($size(MALFORMED_TYPES))]);
       packet[123:116] = tag[7:0];
       void'(add_packet(packet));
     endfunction
--- a/tb/tex_port_checker.sv
+++ b/tb/tex_port_checker.sv
@@ -47,6 +47,7 @@
   int flush_left = 0;
   bit ready_low_next = 0;
   bit ready_held = 0;
+  int status_pending = 0;
 
   function automatic bit words_pending();
     return command_active && (fill_left > 0 || load_left > 0 || header_pending || flush_left > 0);
@@ -103,16 +104,20 @@
     if (reset_seen && test_mode === 1'b0 && scan_out !== 8'h00)
       bench_fail($sformatf("scan_out %h in functional mode", scan_out));
 
-    // logic reset: all in flight is lost
+    // logic reset: all in flight is lost; a data output with no word in
+    // flight keeps its last word through the reset
     if (low_run == reset_edge) begin
+      if (status_pending > 0)
+        sts_last_known = 0;
+      if (header_pending || flush_left > 0)
+        tfl_last_known = 0;
+      status_pending = 0;
       command_active = 0;
       fill_left = 0;
       load_left = 0;
       header_pending = 0;
       flush_left = 0;
       ready_low_next = 0;
-      sts_last_known = 0;
-      tfl_last_known = 0;
     end
     if (low_run > 0) begin
       sts_hold = 0;
@@ -175,6 +180,7 @@
         load_left--;
 
       if (pkt_valid === 1'b1 && pkt_ready === 1'b1 && holds_stream(pkt_data)) begin
+        status_pending++;
         command_active = 1;
         command_packet = pkt_data;
         ready_low_next = 1;
@@ -196,6 +202,7 @@
       if (sts_valid === 1'b1 && sts_ready === 1'b1) begin
         sts_last = sts_data;
         sts_last_known = 1;
+        status_pending--;
       end
       if (tfl_valid === 1'b1 && tfl_ready === 1'b1) begin
         tfl_last = tfl_data;
--- a/tb/tex_test_pkg.sv
+++ b/tb/tex_test_pkg.sv
@@ -6,6 +6,30 @@
   // the alternating stream of the throughput section, in pairs a cycle times 1000
   localparam int ALTERNATE_LEAST_MILLI = 1000;
 
+  // port signatures that release 1.0.1 gives for the released runs, none of
+  // which sends an alpha state packet; their malformed packets are of types
+  // that both releases reject, so release 1.2 must give the same
+  function automatic bit released_signature(string name, int seed, output bit [63:0] signature);
+    case ($sformatf("%s %0d", name, seed))
+      "workload 1": signature = 64'h08d2_d484_adbe_fc30;
+      "conflicts 1": signature = 64'h6b03_e3cf_bce5_9609;
+      "gaps 1": signature = 64'h3389_722f_8b1e_fc94;
+      "commands 1": signature = 64'h1989_5354_ae15_5982;
+      "backpressure 1": signature = 64'h2562_24d9_a5ef_0621;
+      "reset_traffic 1": signature = 64'hbb61_23ae_dae8_12b8;
+      "reset_l2 1": signature = 64'h3eb0_64d2_a17d_bb0c;
+      "pixels 1": signature = 64'h70e9_98c4_8748_676d;
+      "random 1": signature = 64'h0018_e439_59fc_b336;
+      "random 2": signature = 64'hd4a9_d2dc_cd7b_7a29;
+      "test_mode 1": signature = 64'h2941_64c1_abf6_a6c8;
+      default: begin
+        signature = 0;
+        return 0;
+      end
+    endcase
+    return 1;
+  endfunction
+
   class bench_tests extends stream_builder;
 
     bit test_mode = 0;
@@ -26,6 +50,7 @@
         "pixels": build_pixels();
         "random": build_random();
         "test_mode": build_test_mode();
+        "alpha": build_alpha();
         default: return 0;
       endcase
       add_end();
@@ -161,13 +186,19 @@
     // full footprints anywhere in a large texture keep the staging file near
     // its limit, and each batch is flushed before its pixels are written again
     function void add_staging_pressure(int batches);
+      int index[4];
       void'(add_packet(texture_packet(rng.below(256), 7, 7, 0, 1, 0)));
       void'(add_packet(fog_packet(rng.next(), 0, 0)));
       add_depth(0, 1);
       for (int batch = 0; batch < batches; batch++) begin
         add_marker(ITEM_LOSS_BEGIN);
-        for (int k = 0; k < 64; k++)
-          add_indexed_pair(rng.below(128), rng.below(128), rng.below(128), rng.below(128));
+        for (int k = 0; k < 64; k++) begin
+          // one draw a statement, because simulators evaluate the arguments
+          // of a call in different orders
+          foreach (index[i])
+            index[i] = rng.below(128);
+          add_indexed_pair(index[0], index[1], index[2], index[3]);
+        end
         add_marker(ITEM_LOSS_END);
         add_checked_flush();
       end
@@ -474,9 +505,11 @@
     function void add_pair_dropped_by_reset();
       int px, y;
       bench_item item;
+      bit [19:0] coordinates[4];
       next_position(px, y);
-      item = add_packet(pair_packet(px, y, 1, 1, random_coordinate(rng.below(16)), random_coordinate(rng.below(16)),
-                                    random_coordinate(rng.below(16)), random_coordinate(rng.below(16))));
+      foreach (coordinates[i])
+        coordinates[i] = random_coordinate(rng.below(16));
+      item = add_packet(pair_packet(px, y, 1, 1, coordinates[0], coordinates[1], coordinates[2], coordinates[3]));
       item.reset_drops = 1;
     endfunction
 
@@ -658,6 +691,384 @@
       end
     endfunction
 
+    // alpha test
+
+    function void add_alpha(int alpha_func, int alpha_ref);
+      void'(add_packet(alpha_packet(alpha_func, alpha_ref)));
+    endfunction
+
+    function void add_random_alpha();
+      int alpha_func = rng.chance(25) ? 0 : rng.below(8);
+      add_alpha(alpha_func, rng.below(256));
+    endfunction
+
+    // the whole texel buffer, with the alpha of the even texel of each word at
+    // an extreme, at the middle or at random; the builder's own model keeps a
+    // copy, so that coordinates can be chosen by the alpha that they give
+    function void add_alpha_fill();
+      bench_item item = add_fill(0, 1024);
+      foreach (item.payload[k])
+        case (rng.below(10))
+          0: item.payload[k][31:24] = 8'd0;
+          1: item.payload[k][31:24] = 8'd255;
+          2: item.payload[k][31:24] = 8'd1;
+          3: item.payload[k][31:24] = 8'd254;
+          4: item.payload[k][31:24] = 8'd127;
+          5: item.payload[k][31:24] = 8'd128;
+          default: ;
+        endcase
+      plan.fill(item.packet, item.payload);
+    endfunction
+
+    // source alpha of the pixel at (x, y) under the builder's state; fog keeps it
+    function int source_alpha(int x, int y, bit [19:0] s, bit [19:0] t);
+      bit [31:0] texel;
+      bit known;
+      int plane = int'(plan.plane_channel(3, x, y));
+      if (!plan.tex_enable)
+        return plane;
+      plan.filter(s, t, texel, known);
+      if (plan.modulate_enable)
+        return modulate(int'(texel[31:24]), plane);
+      return int'(texel[31:24]);
+    endfunction
+
+    // texel centres of a 16x16 texture: lane 0 samples columns 0 mod 4 and
+    // lane 1 columns 2 mod 4, both on even rows, so that a pair asks each bank
+    // for exactly one word and pairs are accepted back to back
+    function void sample_coordinates(int lane, output bit [19:0] s, output bit [19:0] t);
+      s = coordinate(4 * rng.below(4) + 2 * lane, 0, 0);
+      t = coordinate(2 * rng.below(8), 0, 0);
+    endfunction
+
+    // a sample whose alpha passes or fails the builder's alpha state
+    function void sample_by_outcome(int lane, int x, int y, bit pass, output bit [19:0] s, output bit [19:0] t);
+      for (int attempt = 0; attempt < 200; attempt++) begin
+        sample_coordinates(lane, s, t);
+        if (plan.alpha_pass(8'(source_alpha(x, y, s, t))) == pass)
+          return;
+      end
+      bench_fail($sformatf("no %s alpha sample for lane %0d", pass ? "passing" : "failing", lane));
+    endfunction
+
+    function void add_alpha_texture(bit tex_enable, bit modulate_enable);
+      void'(add_packet(texture_packet(rng.below(256), 4, 4, 0, tex_enable, modulate_enable)));
+    endfunction
+
+    // one pair behind an alpha state whose reference is 0, 255, or equal to,
+    // one below or one above the source alpha of the even pixel
+    function void add_alpha_probe(int alpha_func, int choice, ref int outcome[2]);
+      int px, y, alpha, reference;
+      bit [19:0] s0, t0, s1, t1;
+      sample_coordinates(0, s0, t0);
+      sample_coordinates(1, s1, t1);
+      next_position(px, y);
+      alpha = source_alpha(2 * px, y, s0, t0);
+      case (choice)
+        0: reference = 0;
+        1: reference = 255;
+        2: reference = alpha;
+        3: reference = alpha > 0 ? alpha - 1 : 1;
+        default: reference = alpha < 255 ? alpha + 1 : 254;
+      endcase
+      add_alpha(alpha_func, reference);
+      outcome[int'(plan.alpha_pass(8'(alpha)))]++;
+      add_pair(pair_packet(px, y, 1, 1, s0, t0, s1, t1), 0);
+    endfunction
+
+    // texel, modulated texel and plane alpha, each without and with fog and blend
+    function void add_alpha_functions();
+      int outcome[2] = '{0, 0};
+      for (int pass = 0; pass < 6; pass++) begin
+        int source = pass % 3;
+        bit fog_blend = pass >= 3;
+        add_alpha_texture(source < 2, source == 1);
+        add_planes();
+        add_depth(0, 1);
+        void'(add_packet(fog_packet(rng.next(), fog_blend, fog_blend)));
+        for (int alpha_func = 0; alpha_func < 8; alpha_func++)
+          for (int choice = 0; choice < 5; choice++)
+            add_alpha_probe(alpha_func, choice, outcome);
+        add_checked_flush();
+      end
+      $display("alpha probes: %0d pixels pass and %0d fail", outcome[1], outcome[0]);
+    endfunction
+
+    // each depth function three times against a plane just written, under an
+    // alpha test that passes about half of the pixels; the depths move to a new
+    // part of the range each time, so that every bit of the compare matters
+    function void add_alpha_depth();
+      for (int round = 0; round < 24; round++) begin
+        int depth_func = round % 8;
+        int z0, dzdx, dzdy;
+        depth_center = rng.range(4096, 16773119);
+        z0 = depth_center + rng.range(-100, 100);
+        dzdx = rng.range(-3, 3);
+        dzdy = rng.range(-3, 3);
+        add_clear();
+        add_random_state();
+        add_alpha(0, 0);
+        void'(add_packet(depth_packet(z0, dzdx, dzdy, 0, 1)));
+        next_pair = 0;
+        add_random_primitive(24, 0, 0);
+        add_random_state();
+        begin
+          int alpha_func = rng.range(1, 6);
+          add_alpha(alpha_func, rng.range(64, 192));
+        end
+        z0 += rng.range(-1, 1);
+        dzdy += rng.range(-1, 1);
+        void'(add_packet(depth_packet(z0, dzdx, dzdy, depth_func, rng.chance(80))));
+        next_pair = 0;
+        add_random_primitive(48, 0, 0);
+        add_checked_flush();
+      end
+    endfunction
+
+    // runs of pairs at one pixel, back to back or with short gaps, in which a
+    // pixel that fails the alpha test sits between writes; every pair blends,
+    // so the stored color shows which earlier write each one was given
+    function void add_alpha_forwarding(int runs);
+      bit [31:0] fog_color;
+      add_alpha_texture(1, 0);
+      add_planes();
+      add_depth(0, 1);
+      fog_color = rng.next();
+      void'(add_packet(fog_packet(fog_color, rng.chance(50), 1)));
+      add_alpha(6, rng.range(96, 160));
+      for (int run = 0; run < runs; run++) begin
+        int px, y;
+        int pairs = rng.range(3, 5);
+        next_position(px, y);
+        for (int k = 0; k < pairs; k++) begin
+          bit [19:0] s0, t0, s1, t1;
+          bit pass0 = k == 0 || k == pairs - 1 || rng.chance(30);
+          bit pass1 = rng.chance(50);
+          if (k == 1)
+            pass0 = 0;
+          sample_by_outcome(0, 2 * px, y, pass0, s0, t0);
+          sample_by_outcome(1, 2 * px + 1, y, pass1, s1, t1);
+          if (k > 0 && rng.chance(25))
+            add_idle(rng.range(1, 3));
+          add_pair(pair_packet(px, y, 1, 1, s0, t0, s1, t1), 0);
+        end
+        if (run % 40 == 39)
+          add_checked_flush();
+      end
+      add_checked_flush();
+    endfunction
+
+    // pixels that fail the alpha test, then one that passes, at one position
+    // under a depth plane in front of the cleared tile; the test is less or
+    // not equal, which the failed pixels' own depth would make it fail
+    function void add_alpha_depth_forwarding(int runs);
+      bit [31:0] fog_color;
+      bit fog_enable;
+      add_clear();
+      add_alpha_texture(1, 0);
+      add_planes();
+      fog_color = rng.next();
+      fog_enable = rng.chance(50);
+      void'(add_packet(fog_packet(fog_color, fog_enable, rng.chance(50))));
+      add_alpha(6, rng.range(96, 160));
+      for (int run = 0; run < runs; run++) begin
+        int px, y;
+        int failing = rng.range(1, 3);
+        bit [19:0] s0, t0, s1, t1;
+        if (run % 40 == 0) begin
+          int z0 = depth_center - rng.range(1000, 2000);
+          int dzdx = rng.range(-3, 3);
+          int dzdy = rng.range(-3, 3);
+          void'(add_packet(depth_packet(z0, dzdx, dzdy, run % 80 == 0 ? 1 : 5, 1)));
+        end
+        next_position(px, y);
+        for (int k = 0; k < failing; k++) begin
+          sample_by_outcome(0, 2 * px, y, 0, s0, t0);
+          sample_by_outcome(1, 2 * px + 1, y, rng.chance(20), s1, t1);
+          add_pair(pair_packet(px, y, 1, 1, s0, t0, s1, t1), 0);
+          if (rng.chance(25))
+            add_idle(rng.range(1, 2));
+        end
+        sample_by_outcome(0, 2 * px, y, 1, s0, t0);
+        sample_by_outcome(1, 2 * px + 1, y, 1, s1, t1);
+        add_pair(pair_packet(px, y, 1, 1, s0, t0, s1, t1), 0);
+        if (run % 40 == 39) begin
+          add_checked_flush();
+          add_clear();
+        end
+      end
+      add_checked_flush();
+    endfunction
+
+    // both lanes ask the same banks for different words
+    function bit [127:0] conflicting_pair(int px, int y);
+      int first = rng.below(4);
+      int second = (first + rng.range(1, 3)) % 4;
+      int row0 = 2 * rng.below(8);
+      int row1 = 2 * rng.below(8);
+      case (rng.below(3))
+        // banks 0 and 2 twice
+        0: return pair_packet(px, y, 1, 1, coordinate(4 * first, 0, 0), coordinate(row0, 0, 0), coordinate(4 * second, 0, 0), coordinate(row1, 0, 0));
+        // every bank twice
+        1: begin
+          bit [19:0] s0 = random_coordinate(4 * first + 1);
+          bit [19:0] t0 = random_coordinate(row0);
+          bit [19:0] s1 = random_coordinate(4 * second + 1);
+          bit [19:0] t1 = random_coordinate(row1);
+          return pair_packet(px, y, 1, 1, s0, t0, s1, t1);
+        end
+        default: return window_pair(16, 16);
+      endcase
+    endfunction
+
+    // a pair that asks banks 1 and 3 twice, then two that ask banks 0 and 2
+    // once each for other words, which both read ahead while the first waits
+    function void add_read_ahead_pairs();
+      int column = 4 * rng.below(3) + 2;
+      int row = 2 * rng.below(8);
+      int px, y;
+      next_position(px, y);
+      add_pair(pair_packet(px, y, 1, 1, coordinate(column, 0, 0), coordinate(row, 0, 0), coordinate(column + 4, 0, 0), coordinate(row, 0, 0)), 0);
+      for (int k = 0; k < 2; k++) begin
+        bit [19:0] s = coordinate(4 * rng.below(4), 0, 0);
+        bit [19:0] t = coordinate(2 * rng.below(8), 0, 0);
+        next_position(px, y);
+        add_pair(pair_packet(px, y, 1, 1, s, t, s, t), 0);
+      end
+    endfunction
+
+    // bursts of such pairs wait for their grants while an alpha state packet
+    // follows them and the next pairs enter behind it; the states alternate
+    // between complementary tests, so a pair drawn with its neighbour's state
+    // is written where it should not be or the reverse
+    function void add_alpha_waiting(int bursts);
+      int reference = rng.range(96, 160);
+      int state = 0;
+      int flushed_at = next_pair;
+      bit [31:0] fog_color;
+      add_alpha_texture(1, rng.chance(50));
+      add_planes();
+      add_depth(0, 1);
+      fog_color = rng.next();
+      void'(add_packet(fog_packet(fog_color, rng.chance(50), 0)));
+      add_alpha(6, reference);
+      add_marker(ITEM_LOSS_BEGIN);
+      for (int burst = 0; burst < bursts; burst++) begin
+        int pairs = rng.range(1, 6);
+        if (rng.chance(30)) begin
+          add_read_ahead_pairs();
+          pairs = 0;
+        end
+        for (int k = 0; k < pairs; k++) begin
+          int px, y;
+          bit [127:0] packet;
+          next_position(px, y);
+          packet = conflicting_pair(px, y);
+          add_pair(packet, 0);
+          // the same words again, which the state packet makes the banks read again
+          if (k == pairs - 1 && rng.chance(20)) begin
+            state = (state + 1) % 4;
+            add_alpha(state[0] ? 1 : 6, reference);
+            next_position(px, y);
+            packet[123:120] = 4'(px);
+            packet[119:116] = 4'(y);
+            add_pair(packet, 0);
+          end
+        end
+        state = (state + 1) % 4;
+        case (state)
+          0: add_alpha(6, reference);
+          1: add_alpha(1, reference);
+          2: add_alpha(0, rng.below(256));
+          default: add_alpha(7, rng.below(256));
+        endcase
+        if (rng.chance(10))
+          add_random_alpha();
+        if (next_pair - flushed_at >= 240) begin
+          add_marker(ITEM_LOSS_END);
+          add_checked_flush();
+          add_marker(ITEM_LOSS_BEGIN);
+          flushed_at = next_pair;
+        end
+      end
+      add_marker(ITEM_LOSS_END);
+      add_checked_flush();
+    endfunction
+
+    // reset in pair traffic under an alpha state that fails the black pixels
+    // of the state of reset; the first packets after it are pairs drawn with
+    // the state of reset, which must write them
+    function void add_alpha_reset(int rounds);
+      for (int round = 0; round < rounds; round++) begin
+        add_random_state();
+        case (round % 5)
+          0: add_alpha(7, rng.below(256));
+          1: add_alpha(4, rng.below(256));
+          2: add_alpha(2, rng.range(1, 255));
+          3: add_alpha(5, 0);
+          default: add_alpha(1, 0);
+        endcase
+        add_random_primitive(rng.range(20, 60), 0, 0);
+        add_reset(rng.range(5, 12));
+        for (int k = 0; k < 4; k++)
+          add_wild_pair(1, 1);
+        add_random_state();
+        add_random_alpha();
+        add_random_primitive(10, 0, 0);
+        add_checked_flush();
+        add_clear();
+        add_random_primitive(20, 0, 0);
+        add_checked_flush();
+      end
+    endfunction
+
+    function void add_alpha_random(int rounds);
+      for (int round = 0; round < rounds; round++) begin
+        case (rng.below(10))
+          0: add_random_pressure(20);
+          1: add_random_command();
+          2: begin
+            add_random_primitive(rng.range(10, 40), 0, 20);
+            add_reset(rng.range(5, 10));
+            add_after_reset();
+            add_clear();
+          end
+          3: add_checked_flush();
+          default: ;
+        endcase
+        add_random_state();
+        add_random_alpha();
+        begin
+          int pairs = rng.range(20, 80);
+          bit conflict_free_only = rng.chance(50);
+          add_random_primitive(pairs, conflict_free_only, rng.chance(50) ? 15 : 0);
+        end
+        if (rng.chance(50)) begin
+          add_random_alpha();
+          add_random_primitive(rng.range(5, 30), 0, 0);
+        end
+        if (rng.chance(40))
+          add_random_command();
+      end
+      add_pressure(100, 100, 100, 0);
+    endfunction
+
+    function void build_alpha();
+      add_pressure(100, 100, 100, 0);
+      add_alpha_fill();
+      add_clear();
+      add_alpha_functions();
+      add_alpha_depth();
+      add_alpha_forwarding(120);
+      add_alpha_depth_forwarding(160);
+      add_alpha_waiting(200);
+      add_alpha_reset(5);
+      add_alpha_fill();
+      add_clear();
+      revisit_percent = 30;
+      add_alpha_random(20);
+    endfunction
+
   endclass
 
 endpackage
--- a/tb/zevio_tex_tb.sv
+++ b/tb/zevio_tex_tb.sv
@@ -161,6 +161,22 @@
   longint first_failure = -1;
   bit finished = 0;
 
+  // every port and macro access, cycle by cycle once the first reset has
+  // reached the logic, folded into one word for the comparison with release 1.0.1
+  bit [63:0] port_signature = 0;
+  longint access_previous[MACROS][2];
+  bit access_sampled = 0;
+
+  function automatic void sign(bit [63:0] word);
+    bit [63:0] value = port_signature ^ word;
+    value ^= value >> 33;
+    value *= 64'hff51_afd7_ed55_8ccd;
+    value ^= value >> 33;
+    value *= 64'hc4ce_b9fe_1a85_ec53;
+    value ^= value >> 33;
+    port_signature = value + 64'h9e37_79b9_7f4a_7c15;
+  endfunction
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -556,9 +572,17 @@
 
   task automatic finish_run();
     int unknown_bytes = 0;
+    bit [63:0] released;
     if (finished)
       return;
     finished = 1;
+    $display("port signature %h", port_signature);
+    if (released_signature(test_name, seed, released)) begin
+      if (port_signature != released)
+        bench_fail($sformatf("port signature %h, release 1.0.1 gives %h for this stream", port_signature, released));
+      else
+        $display("ports and macro accesses equal to release 1.0.1 in every cycle");
+    end
     if (fill_bursts.size() > 0 || load_bursts.size() > 0)
       bench_fail($sformatf("%0d fill and %0d load bursts never taken", fill_bursts.size(), load_bursts.size()));
     for (int region = 0; region < 4; region++)
@@ -605,10 +629,44 @@
       idle_from = cycle;
     end else if (idle_from >= 0 && cycle >= idle_from)
       activity.close(model);
+
+    // accesses of this cycle, four bits for each macro and kind
+    if (activity.open) begin
+      bit [63:0] word;
+      word = 0;
+      for (int macro = 0; macro < MACROS; macro++) begin
+        longint now[2];
+        now[READ] = tex_activity_pkg::reads[activity.path[macro]];
+        now[WRITE] = tex_activity_pkg::writes[activity.path[macro]];
+        for (int kind = READ; kind <= WRITE; kind++) begin
+          word[8 * macro + 4 * kind +: 4] = 4'(now[kind] - access_previous[macro][kind]);
+          access_previous[macro][kind] = now[kind];
+        end
+      end
+      if (access_sampled)
+        sign(word);
+      access_sampled = 1;
+    end
   end
 
   always @(posedge gpu_clk) begin
     cycle++;
+    if (reset_done) begin
+      sign({53'b0, rst_n === 1'b1, pkt_valid === 1'b1, pkt_ready === 1'b1, sts_valid === 1'b1, sts_ready === 1'b1,
+            fill_valid === 1'b1, fill_ready === 1'b1, tld_valid === 1'b1, tld_ready === 1'b1, tfl_valid === 1'b1, tfl_ready === 1'b1});
+      if (pkt_valid === 1'b1) begin
+        sign(pkt_data[63:0]);
+        sign(pkt_data[127:64]);
+      end
+      if (sts_valid === 1'b1)
+        sign(64'(sts_data));
+      if (tfl_valid === 1'b1)
+        sign(tfl_data);
+      if (fill_valid === 1'b1)
+        sign(fill_data);
+      if (tld_valid === 1'b1)
+        sign(tld_data);
+    end
     if (rst_n === 1'b0) begin
       low_run++;
       high_run = 0;
