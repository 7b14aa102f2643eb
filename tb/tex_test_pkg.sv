package tex_test_pkg;

  import tex_model_pkg::*;
  import tex_bench_pkg::*;

  // the alternating stream of the throughput section, in pairs a cycle times 1000
  localparam int ALTERNATE_LEAST_MILLI = 1000;

  class bench_tests extends stream_builder;

    bit test_mode = 0;

    function new(int seed);
      super.new(seed);
    endfunction

    function bit build(string name);
      case (name)
        "workload": build_workload();
        "conflicts": build_conflicts();
        "gaps": build_gaps();
        "commands": build_commands();
        "backpressure": build_backpressure();
        "reset_traffic": build_reset_traffic();
        "reset_l2": build_reset_l2();
        "pixels": build_pixels();
        "random": build_random();
        "test_mode": build_test_mode();
        default: return 0;
      endcase
      add_end();
      return 1;
    endfunction

    // texture state, planes, depth and fog for one worst-case stream
    function void add_stream_state(int log2_width, int log2_height, int depth_func);
      add_texture_sized(log2_width, log2_height, 0, 1);
      add_planes();
      add_depth(depth_func, 1);
      add_fog_blend();
    endfunction

    // 2:1 minification from odd base columns, 2:1 in t as well
    function void add_minify_odd();
      int s_offset = 2 * rng.below(16) + 1;
      int t_offset = rng.below(64);
      int s_fraction = rng.below(1024);
      int t_fraction = rng.below(1024);
      add_stream_state(7, 7, 0);
      for (int y = 0; y < 16; y++)
        for (int px = 0; px < 16; px++) begin
          bit [19:0] t = coordinate(2 * y + t_offset, t_fraction, 0);
          bit [19:0] s0 = coordinate(4 * px + s_offset, s_fraction, 0);
          bit [19:0] s1 = coordinate(4 * px + 2 + s_offset, s_fraction, 0);
          add_pair(pair_packet(px, y, 1, 1, s0, t, s1, t), 1);
        end
    endfunction

    // texture turned 90 degrees at 1:1, x runs along t
    function void add_rotated();
      int s_offset = 2 * rng.below(32) + 1;
      int t_offset = rng.below(64);
      int s_fraction = rng.below(1024);
      int t_fraction = rng.below(1024);
      add_stream_state(6, 6, 3);
      for (int y = 0; y < 16; y++)
        for (int px = 0; px < 16; px++) begin
          bit [19:0] s = coordinate(y + s_offset, s_fraction, 0);
          bit [19:0] t0 = coordinate(2 * px + t_offset, t_fraction, 0);
          bit [19:0] t1 = coordinate(2 * px + 1 + t_offset, t_fraction, 0);
          add_pair(pair_packet(px, y, 1, 1, s, t0, s, t1), 1);
        end
    endfunction

    // 2:1 copy from even columns, texel centres exactly
    function void add_copy_even();
      int s_offset = 2 * rng.below(32);
      int t_offset = rng.below(32);
      add_stream_state(7, 5, 0);
      for (int y = 0; y < 16; y++)
        for (int px = 0; px < 16; px++) begin
          bit [19:0] t = coordinate(y + t_offset, 0, 0);
          bit [19:0] s0 = coordinate(4 * px + s_offset, 0, 0);
          bit [19:0] s1 = coordinate(4 * px + 2 + s_offset, 0, 0);
          add_pair(pair_packet(px, y, 1, 1, s0, t, s1, t), 1);
        end
    endfunction

    // the odd pixel of each pair samples where the even pixel of the next
    // pair does, so every pair reads eight words and four of them are new
    function void add_shared_chain();
      int s_offset = 4 * rng.below(8) + 1;
      int t_offset = rng.below(64);
      int s_fraction = rng.below(1024);
      int t_fraction = rng.below(1024);
      add_stream_state(7, 6, 0);
      for (int y = 0; y < 16; y++)
        for (int px = 0; px < 16; px++) begin
          bit [19:0] t = coordinate(y + t_offset, t_fraction, 0);
          bit [19:0] s0 = coordinate(4 * px + s_offset, s_fraction, 0);
          bit [19:0] s1 = coordinate(4 * px + 4 + s_offset, s_fraction, 0);
          add_pair(pair_packet(px, y, 1, 1, s0, t, s1, t), 1);
        end
    endfunction

    function void build_workload();
      add_pressure(100, 100, 100, 0);
      add_setup();
      add_wait();
      add_marker(ITEM_RATE_BEGIN);
      add_minify_odd();
      add_rotated();
      add_copy_even();
      add_checked_flush();
      add_shared_chain();
      void'(add_fill(rng.below(1024), 256));
      add_wait();
      for (int k = 0; k < 6; k++) begin
        add_random_state();
        if (k == 3)
          add_checked_flush();
        add_random_primitive(rng.range(120, 220), 1, 0);
      end
      add_marker(ITEM_RATE_END);
    endfunction

    // small window, so that footprints meet
    function bit [127:0] window_pair(int s_span, int t_span);
      int px, y;
      bit [19:0] s0, t0, s1, t1;
      bit cover0, cover1;
      next_position(px, y);
      s0 = random_coordinate(rng.below(s_span));
      t0 = random_coordinate(rng.below(t_span));
      s1 = random_coordinate(rng.below(s_span));
      t1 = random_coordinate(rng.below(t_span));
      cover0 = !rng.chance(10);
      cover1 = !rng.chance(10);
      return pair_packet(px, y, cover0, cover1, s0, t0, s1, t1);
    endfunction

    // exactly this many banks asked twice
    function void add_shape(int doubled);
      for (int attempt = 0; attempt < 400; attempt++) begin
        bit [127:0] packet = window_pair(1 << plan.log2_width, 1 << plan.log2_height);
        int words[$];
        plan.pair_words(packet, words);
        if (doubled_banks(words, previous_words) == doubled) begin
          add_pair(packet, 0);
          return;
        end
        next_pair--;
      end
    endfunction

    function void add_all_banks_twice(int row);
      int s = 4 * rng.below(2) + 1;
      add_indexed_pair(s, row, s + 8, row);
    endfunction

    // full footprints anywhere in a large texture keep the staging file near
    // its limit, and each batch is flushed before its pixels are written again
    function void add_staging_pressure(int batches);
      void'(add_packet(texture_packet(rng.below(256), 7, 7, 0, 1, 0)));
      void'(add_packet(fog_packet(rng.next(), 0, 0)));
      add_depth(0, 1);
      for (int batch = 0; batch < batches; batch++) begin
        add_marker(ITEM_LOSS_BEGIN);
        for (int k = 0; k < 64; k++)
          add_indexed_pair(rng.below(128), rng.below(128), rng.below(128), rng.below(128));
        add_marker(ITEM_LOSS_END);
        add_checked_flush();
      end
    endfunction

    // pairs on one even row alternate between base columns 0 and 4, which ask
    // banks 0 and 2 for two words each, and base columns 2 and 6, which ask
    // banks 1 and 3 for two words each; no word repeats from a pair to the next
    function void add_alternating(int pairs, int least_milli);
      int row = 2 * rng.below(8);
      bench_item marker = new(ITEM_ALTERNATE_BEGIN);
      void'(add_packet(texture_packet(rng.below(256), 4, 4, 0, 1, 0)));
      marker.count = least_milli;
      items.push_back(marker);
      for (int k = 0; k < pairs; k++)
        if (k % 2 == 0)
          add_indexed_pair(0, row, 4, row);
        else
          add_indexed_pair(2, row, 6, row);
      add_marker(ITEM_ALTERNATE_END);
      add_idle(30);
    endfunction

    function void build_conflicts();
      add_pressure(100, 100, 100, 0);
      add_setup();
      add_wait();
      for (int round = 0; round < 10; round++) begin
        int log2_width = rng.range(2, 5);
        int log2_height = rng.range(1, 4);
        add_texture_sized(log2_width, log2_height, rng.below(2), 1);
        add_marker(ITEM_LOSS_BEGIN);
        for (int k = 0; k < 30; k++) begin
          if (rng.chance(50))
            add_shape(rng.range(0, 4));
          else
            add_pair(window_pair(1 << plan.log2_width, 1 << plan.log2_height), 0);
          if (rng.chance(8))
            add_state_change();
          if (rng.chance(8))
            add_idle(rng.range(1, 3));
        end
        add_marker(ITEM_LOSS_END);
        add_idle(30);
        if (round % 4 == 3)
          add_checked_flush();
      end

      // every bank twice, back to back, rows alternating so that no word repeats
      void'(add_packet(texture_packet(rng.below(256), 4, 4, 0, 1, 0)));
      add_marker(ITEM_LOSS_BEGIN);
      for (int k = 0; k < 40; k++)
        add_all_banks_twice(4 * (k % 4));
      add_marker(ITEM_LOSS_END);
      add_idle(30);

      // each shape in a stream of its own
      for (int doubled = 1; doubled <= 4; doubled++) begin
        void'(add_packet(texture_packet(rng.below(256), 3, 2, 0, 1, 1)));
        add_marker(ITEM_LOSS_BEGIN);
        for (int k = 0; k < 12; k++)
          add_shape(doubled);
        add_marker(ITEM_LOSS_END);
        add_idle(30);
      end

      add_alternating(200, ALTERNATE_LEAST_MILLI);

      add_staging_pressure(4);
      $display("conflict shapes: %0d %0d %0d %0d %0d pairs with 0 to 4 banks asked twice", shape_count[0], shape_count[1], shape_count[2], shape_count[3], shape_count[4]);
    endfunction

    // a gap of one to eight cycles between pairs that read the same words
    function void build_gaps();
      add_pressure(100, 100, 100, 0);
      add_setup();
      revisit_percent = 10;
      void'(add_packet(texture_packet(rng.below(256), 5, 4, 0, 1, 0)));
      void'(add_packet(fog_packet(rng.next(), 0, 0)));
      add_depth(0, 1);
      for (int round = 0; round < 2; round++)
        for (int gap = 1; gap <= 8; gap++)
          for (int variant = 0; variant < 4; variant++) begin
            int px, y;
            int s = rng.below(32);
            int t = rng.below(16);
            bit [19:0] sa0 = coordinate(s, rng.below(1024), 0);
            bit [19:0] ta0 = coordinate(t, rng.below(1024), 0);
            bit [19:0] sa1 = coordinate(s + 1, rng.below(1024), 0);
            bit [19:0] ta1 = coordinate(t, rng.below(1024), 0);
            next_position(px, y);
            add_pair(pair_packet(px, y, 1, 1, sa0, ta0, sa1, ta1), 0);
            case (variant)
              0: add_idle(gap);
              1:
                for (int k = 0; k < gap; k++)
                  void'(add_packet(fog_packet(plan.fog_color, 0, 0)));
              2:
                for (int k = 0; k < gap; k++) begin
                  next_position(px, y);
                  add_indexed_pair(s + 16 + 2 * k, t + 8, s + 17 + 2 * k, t + 9);
                end
              default:
                for (int k = 0; k < gap; k++)
                  add_wild_pair(0, 0);
            endcase
            next_position(px, y);
            begin
              int s_near = s + rng.range(-1, 2);
              int t_near = t + rng.range(-1, 1);
              bit [19:0] s_new = random_coordinate(s_near);
              bit [19:0] t_new = random_coordinate(t_near);
              add_pair(pair_packet(px, y, 1, 1, sa1, ta1, s_new, t_new), 0);
            end
            next_position(px, y);
            add_pair(pair_packet(px, y, 1, 1, sa0, coordinate(t + 1, rng.below(1024), 0), sa1, ta0), 0);
            if (rng.chance(30))
              add_idle(rng.range(1, 8));
            if ((gap * 4 + variant) % 16 == 15)
              add_checked_flush();
          end
    endfunction

    function void add_around_command(int kind);
      add_random_state();
      add_random_primitive(rng.range(2, 6), 0, 0);
      case (kind)
        0: add_clear();
        1: void'(add_load());
        2: void'(add_flush());
        3: void'(add_fill(rng.below(1024), 0));
        4: add_random_fill(1, 40);
        5: add_malformed();
        default: add_malformed_tile();
      endcase
      add_repeat_pair();
      add_random_primitive(1, 0, 0);
      add_state_change();
      add_random_primitive(2, 0, 0);
      add_state_change();
      add_random_primitive(1, 0, 0);
    endfunction

    function void build_commands();
      add_pressure(100, 100, 100, 1);
      add_setup();
      for (int round = 0; round < 2; round++)
        for (int kind = 0; kind < 7; kind++) begin
          add_around_command(kind);
          if (kind == 3 || kind == 6)
            add_checked_flush();
        end

      // fill sizes and the wrap of the texel buffer
      void'(add_fill(0, 1));
      void'(add_fill(1023, 2));
      void'(add_fill(1020, 10));
      void'(add_fill(rng.below(1024), 1023));
      void'(add_fill(rng.below(1024), 3));
      add_random_state();
      add_random_primitive(40, 0, 10);

      // commands back to back
      add_clear();
      void'(add_flush());
      add_malformed();
      add_malformed();
      void'(add_fill(rng.below(1024), 5));
      void'(add_load());
      add_malformed_tile();
      void'(add_flush());
      void'(add_load());
      add_clear();

      // every malformed type
      foreach (MALFORMED_TYPES[i]) begin
        bit [127:0] packet = rng.word128();
        int tag = take_tag();
        packet[127:124] = 4'(MALFORMED_TYPES[i]);
        packet[123:116] = tag[7:0];
        void'(add_packet(packet));
      end
      add_random_state();
      add_random_primitive(30, 0, 0);
      add_checked_flush();
    endfunction

    function void add_random_fill(int fewest, int most);
      int start = rng.below(1024);
      void'(add_fill(start, rng.range(fewest, most)));
    endfunction

    function void add_random_pressure(int lowest);
      int sts = rng.range(lowest, 100);
      int tfl = rng.range(lowest, 100);
      int l2 = rng.range(lowest, 100);
      add_pressure(sts, tfl, l2, rng.chance(50));
    endfunction

    function void add_random_command();
      case (rng.below(7))
        0: add_clear();
        1: void'(add_load());
        2: void'(add_flush());
        3: add_random_fill(1, 64);
        4: add_malformed();
        5: add_malformed_tile();
        default: void'(add_fill(rng.below(1024), 0));
      endcase
    endfunction

    function void build_backpressure();
      add_pressure(40, 50, 60, 0);
      add_setup();
      revisit_percent = 15;
      for (int round = 0; round < 9; round++) begin
        if (round == 5)
          add_pressure(70, 20, 80, 1);
        add_random_state();
        add_random_primitive(rng.range(20, 60), 0, 20);
        add_random_command();
        add_random_command();
        if (rng.chance(30))
          void'(add_flush());
      end

      // status words pile up behind a slow shader core
      add_pressure(3, 100, 100, 0);
      for (int k = 0; k < 6; k++)
        add_malformed();
      void'(add_flush());
      add_clear();
      add_pressure(100, 100, 100, 0);
      add_random_state();
      add_random_primitive(60, 0, 0);
      add_checked_flush();
      add_pressure(50, 50, 50, 1);
      add_random_primitive(60, 0, 30);
    endfunction

    // the first few packets may be taken before the logic is reset, so they
    // repeat the reset values of fog and blend
    // pairs sent before the state see the primitive state of reset
    function void add_after_reset(int bare_pairs = 0);
      bit [31:0] fog_color = rng.next();
      for (int k = 0; k < 4; k++)
        void'(add_packet(fog_packet(fog_color, 0, 0)));
      plan.reset_state();
      for (int k = 0; k < bare_pairs; k++)
        add_wild_pair(1, 1);
      add_random_state();
    endfunction

    // the last packet before the reset sets a far depth plane and nothing follows
    // it until the reset is over, so the fog after it must see the plane of reset
    function void add_reset_behind_state(int cycles);
      int z0 = rng.range(8388608, 16777215);
      bit [31:0] fog_color = rng.next() | 32'h0080_8080;
      void'(add_packet(depth_packet(z0, 0, 0, rng.below(8), 1)));
      add_idle(8);
      add_reset(cycles);
      add_idle(cycles + 8);
      void'(add_packet(fog_packet(fog_color, 1, 0)));
      for (int k = 0; k < 8; k++)
        add_wild_pair(1, 1);
      add_random_state();
    endfunction

    function void build_reset_traffic();
      add_pressure(100, 100, 100, 1);
      add_setup();
      for (int round = 0; round < 6; round++) begin
        add_random_state();
        if (round == 2)
          add_pressure(0, 100, 100, 1);
        if (round == 2 || round == 4) begin
          add_malformed();
          add_malformed();
        end
        add_random_primitive(rng.range(20, 80), 0, 0);
        add_reset(rng.range(5, 12));
        if (round == 3) begin
          // an access in the first cycle after reset may be a command
          add_clear();
          add_reset(rng.range(5, 8));
        end
        add_after_reset(round == 1 || round == 4 ? 8 : 0);
        if (round == 5)
          void'(add_fill(rng.below(1024), 64));
        add_pressure(100, 100, 100, 1);
        add_random_primitive(10, 0, 0);
        add_checked_flush();
        add_clear();
        add_random_primitive(30, 0, 0);
        add_checked_flush();
      end

      add_reset_behind_state(rng.range(5, 12));
      add_random_primitive(20, 0, 0);
    endfunction

    // a pair that the shader core offers behind a command that the reset
    // interrupts; the reset of the shader core's end drops it
    function void add_pair_dropped_by_reset();
      int px, y;
      bench_item item;
      next_position(px, y);
      item = add_packet(pair_packet(px, y, 1, 1, random_coordinate(rng.below(16)), random_coordinate(rng.below(16)),
                                    random_coordinate(rng.below(16)), random_coordinate(rng.below(16))));
      item.reset_drops = 1;
    endfunction

    function void build_reset_l2();
      add_pressure(100, 100, 100, 0);
      add_setup();
      for (int round = 0; round < 2; round++) begin
        int start = rng.below(1024);
        if (round == 1)
          add_pressure(60, 60, 60, 1);

        // mid-fill
        add_random_state();
        add_random_primitive(20, 0, 0);
        void'(add_fill(start, 300, rng.range(1, 299)));
        add_pair_dropped_by_reset();
        add_after_reset();
        add_checked_flush();
        void'(add_fill(start, 300));
        add_random_primitive(30, 0, 0);
        add_checked_flush();

        // mid-load, once right after the header
        add_random_primitive(10, 0, 0);
        void'(add_load(round == 0 ? rng.range(1, 511) : 0));
        add_pair_dropped_by_reset();
        add_after_reset();
        add_checked_flush();
        add_clear();
        add_random_primitive(30, 0, 0);

        // mid-flush; the tile must be intact afterwards
        void'(add_flush(rng.range(1, 511)));
        add_pair_dropped_by_reset();
        add_after_reset();
        add_checked_flush();
        void'(add_load());
        add_random_primitive(30, 0, 0);
        add_checked_flush();
      end
    endfunction

    function void build_pixels();
      add_pressure(100, 100, 100, 0);
      add_setup();

      // every texture size, lod and coverage pattern
      for (int log2_width = 0; log2_width < 8; log2_width++)
        for (int log2_height = 0; log2_height < 8; log2_height++) begin
          add_texture_sized(log2_width, log2_height, rng.below(4), 1);
          if (rng.chance(50))
            add_planes();
          if (rng.chance(30))
            add_fog_blend();
          if (rng.chance(30))
            add_random_depth();
          for (int k = 0; k < 6; k++)
            add_wild_pair(k[0] | k[2], k[1] | k[2]);
          if ((log2_width * 8 + log2_height) % 32 == 31)
            add_checked_flush();
        end

      // each depth function against the plane that was just written
      for (int depth_func = 0; depth_func < 8; depth_func++) begin
        int z0 = depth_center + rng.range(-100, 100);
        int dzdx = rng.range(-3, 3);
        int dzdy = rng.range(-3, 3);
        add_clear();
        add_random_state();
        void'(add_packet(depth_packet(z0, dzdx, dzdy, 0, 1)));
        next_pair = 0;
        add_random_primitive(24, 0, 0);
        add_random_state();
        z0 += rng.range(-1, 1);
        dzdy += rng.range(-1, 1);
        void'(add_packet(depth_packet(z0, dzdx, dzdy, depth_func, 1)));
        next_pair = 0;
        add_random_primitive(48, 0, 0);
        add_checked_flush();
      end

      // one pixel written by several pairs in flight, blended and depth tested
      revisit_percent = 60;
      for (int k = 0; k < 6; k++) begin
        add_random_state();
        void'(add_packet(fog_packet(rng.next(), k[0], 1)));
        add_depth(k % 4 == 0 ? 0 : rng.range(1, 6), 1);
        add_random_primitive(60, 0, k > 3 ? 20 : 0);
        add_checked_flush();
      end
      revisit_percent = 0;

      // fog, blend and modulate together, with saturated planes
      for (int k = 0; k < 4; k++) begin
        int log2_width = rng.below(8);
        int log2_height = rng.below(8);
        void'(add_packet(texture_packet(rng.below(256), log2_width, log2_height, k, k < 2, k[0])));
        add_planes();
        add_depth(0, 1);
        void'(add_packet(fog_packet(rng.next(), 1, 1)));
        add_random_primitive(40, 0, 0);
      end
    endfunction

    // with the synchronizer bypassed, the first edge that samples rst_n low resets the logic
    function void build_test_mode();
      int start;
      test_mode = 1;
      add_pressure(100, 100, 100, 1);
      add_setup();
      add_random_state();
      add_random_primitive(40, 0, 0);
      add_checked_flush();

      // resets of one to three cycles in pair traffic
      for (int cycles = 1; cycles <= 3; cycles++) begin
        add_random_state();
        add_random_primitive(rng.range(20, 50), 0, 0);
        add_reset(cycles);
        add_after_reset(cycles == 2 ? 8 : 0);
        add_random_primitive(20, 0, 0);
        add_checked_flush();
      end

      // mid-fill, mid-load and mid-flush
      start = rng.below(1024);
      void'(add_fill(start, 100, rng.range(1, 99)));
      add_after_reset();
      void'(add_fill(start, 100));
      add_checked_flush();
      void'(add_load(rng.range(0, 511)));
      add_after_reset();
      add_checked_flush();
      add_clear();
      void'(add_flush(rng.range(1, 511)));
      add_after_reset();
      add_checked_flush();

      add_reset_behind_state(rng.range(1, 3));
      add_random_primitive(30, 0, 0);
      add_checked_flush();

      // every command after the resets
      add_clear();
      add_malformed();
      add_malformed_tile();
      void'(add_fill(rng.below(1024), 16));
      add_random_state();
      add_random_primitive(40, 0, 0);
      void'(add_load());
      add_random_primitive(40, 0, 0);
    endfunction

    function void build_random();
      add_random_pressure(30);
      add_setup();
      revisit_percent = 20;
      for (int round = 0; round < 20; round++) begin
        case (rng.below(10))
          0: add_random_pressure(20);
          1: add_random_command();
          2: begin
            add_random_primitive(rng.range(10, 40), 0, 20);
            add_reset(rng.range(5, 10));
            add_after_reset();
            add_clear();
          end
          3: add_checked_flush();
          default: ;
        endcase
        add_random_state();
        begin
          int pairs = rng.range(20, 120);
          bit conflict_free_only = rng.chance(50);
          add_random_primitive(pairs, conflict_free_only, rng.chance(50) ? 15 : 0);
        end
        if (rng.chance(40))
          add_random_command();
      end
    endfunction

  endclass

endpackage
