package tex_bench_pkg;

  import tex_model_pkg::*;

  localparam int MALFORMED_TYPES[8] = '{0, 7, 10, 11, 12, 13, 14, 15};

  int failures = 0;

  function automatic void bench_fail(string message);
    failures++;
    if (failures <= 10)
      $display("BENCH FAIL %s (time %0t)", message, $time);
  endfunction

  // xorshift, so that every simulator sees the same stimulus for a seed
  class bench_random;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(unsigned'(seed)) * 64'h0000_0100_0000_01b3);
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function bit [63:0] word64();
      bit [31:0] high = next();
      return {high, next()};
    endfunction

    function bit [127:0] word128();
      bit [63:0] high = word64();
      return {high, word64()};
    endfunction

    function int below(int limit);
      return int'(next() % unsigned'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  typedef enum int {
    ITEM_PACKET,
    ITEM_IDLE,
    ITEM_WAIT,
    ITEM_RESET,
    ITEM_LOSS_BEGIN,
    ITEM_LOSS_END,
    ITEM_RATE_BEGIN,
    ITEM_RATE_END,
    ITEM_ALTERNATE_BEGIN,
    ITEM_ALTERNATE_END,
    ITEM_PRESSURE
  } item_kind_e;

  class bench_item;
    item_kind_e kind;
    bit [127:0] packet;
    bit [63:0] payload[$];
    int count;
    int reset_after = -1;
    int sts_percent;
    int tfl_percent;
    int l2_percent;
    bit eager;
    bit accepted;
    bit headed;
    bit complete;
    bit reset_drops;
    bit dropped;
    longint accepted_cycle;
    access_count_t access_least;

    function new(item_kind_e item_kind);
      kind = item_kind;
    endfunction
  endclass

  // units of the macros, in the model's order
  function automatic string macro_unit(int macro);
    case (macro)
      0: return "u_bank0";
      1: return "u_bank1";
      2: return "u_bank2";
      3: return "u_bank3";
      4: return "u_color0";
      5: return "u_depth0";
      6: return "u_color1";
      default: return "u_depth1";
    endcase
  endfunction

  function automatic string access_name(int kind);
    if (kind == READ)
      return "read";
    return "written";
  endfunction

  // a unit named in an instance path; a netlist that was flattened may join
  // it to its macro's name and put a prefix in front (u_u_bank0.u_ram)
  function automatic bit path_names(string path, string name);
    int last = path.len() - name.len();
    for (int at = 0; at <= last; at++)
      if (path.substr(at, at + name.len() - 1) == name
          && (at == 0 || path[at - 1] == "." || path[at - 1] == "_")
          && (at == last || path[at + name.len()] == "."))
        return 1;
    return 0;
  endfunction

  // enabled cycles that the macro models counted, in windows that each
  // begin and end while nothing is in flight or in reset
  class macro_activity;
    string path[MACROS];
    access_count_t seen;
    access_count_t base;
    access_count_t total_seen;
    access_count_t total_least;
    access_count_t total_most;
    bit open = 0;
    realtime window_start;
    int windows = 0;
    int exact_windows = 0;
    int idle_windows = 0;

    function bit find_macros();
      for (int macro = 0; macro < MACROS; macro++) begin
        string macro_path;
        int found = 0;
        if (tex_activity_pkg::reads.first(macro_path))
          do
            if (path_names(macro_path, macro_unit(macro))) begin
              path[macro] = macro_path;
              found++;
            end
          while (tex_activity_pkg::reads.next(macro_path));
        if (found != 1) begin
          bench_fail($sformatf("macro activity: %0d macro models count for %s, 1 expected", found, macro_unit(macro)));
          return 0;
        end
      end
      return 1;
    endfunction

    function void sample();
      for (int macro = 0; macro < MACROS; macro++) begin
        seen[macro][READ] = tex_activity_pkg::reads[path[macro]];
        seen[macro][WRITE] = tex_activity_pkg::writes[path[macro]];
      end
    endfunction

    function void start(tex_model model);
      sample();
      base = seen;
      model.clear_activity();
      window_start = $realtime;
    endfunction

    function void begin_checks(tex_model model);
      for (int macro = 0; macro < MACROS; macro++)
        for (int kind = READ; kind <= WRITE; kind++) begin
          total_seen[macro][kind] = 0;
          total_least[macro][kind] = 0;
          total_most[macro][kind] = 0;
        end
      open = find_macros();
      if (open)
        start(model);
    endfunction

    function void close(tex_model model);
      bit exact = 1;
      bit idle = 1;
      if (!open)
        return;
      sample();
      for (int macro = 0; macro < MACROS; macro++)
        for (int kind = READ; kind <= WRITE; kind++) begin
          longint observed = seen[macro][kind] - base[macro][kind];
          longint least = model.access_least[macro][kind];
          longint most = model.access_most[macro][kind];
          if (observed < least || observed > most)
            bench_fail($sformatf("macro activity: %s %s %0d times since %0t, expected %s", macro_unit(macro),
                                 access_name(kind), observed, window_start, range_text(least, most)));
          exact &= least == most;
          idle &= most == 0;
          total_seen[macro][kind] += observed;
          total_least[macro][kind] += least;
          total_most[macro][kind] += most;
        end
      windows++;
      if (exact)
        exact_windows++;
      if (idle)
        idle_windows++;
      start(model);
    endfunction

    function string range_text(longint least, longint most);
      return least == most ? $sformatf("%0d", least) : $sformatf("%0d to %0d", least, most);
    endfunction

    function longint group_total(const ref access_count_t counts, int first, int last, int kind);
      longint sum = 0;
      for (int macro = first; macro <= last; macro++)
        sum += counts[macro][kind];
      return sum;
    endfunction

    function string group_summary(string name, int first, int last, int kind);
      longint observed = group_total(total_seen, first, last, kind);
      longint least = group_total(total_least, first, last, kind);
      longint most = group_total(total_most, first, last, kind);
      if (least == most)
        return $sformatf("%s %0d", name, observed);
      return $sformatf("%s %0d (%s)", name, observed, range_text(least, most));
    endfunction

    function void report();
      if (!open || windows == 0) begin
        bench_fail("macro activity was never checked");
        return;
      end
      $display("macro activity: %0d windows, %0d exact, %0d idle; %s, %s, %s, %s", windows, exact_windows, idle_windows,
               group_summary("bank reads", 0, 3, READ), group_summary("bank writes", 0, 3, WRITE),
               group_summary("tile reads", FIRST_TILE_MACRO, MACROS - 1, READ),
               group_summary("tile writes", FIRST_TILE_MACRO, MACROS - 1, WRITE));
    endfunction
  endclass

  class stream_builder;
    bench_random rng;
    tex_model plan;
    bench_item items[$];
    int previous_words[$];
    int next_tag;
    int depth_center;
    int next_pair;
    int revisit_percent;
    int recent_positions[$];
    bit [127:0] last_pair;
    int shape_count[5];

    function new(int seed);
      rng = new(seed);
      plan = new();
      next_tag = rng.below(256);
      depth_center = rng.range(4096, 16773119);
      next_pair = 0;
      revisit_percent = 0;
      shape_count = '{0, 0, 0, 0, 0};
    endfunction

    // items

    function bench_item add_packet(bit [127:0] packet);
      bench_item item = new(ITEM_PACKET);
      item.packet = packet;
      items.push_back(item);
      if (packet_type(packet) == TYPE_PAIR) begin
        int words[$];
        plan.pair_words(packet, words);
        previous_words = words;
      end else begin
        previous_words.delete();
        if (is_state(packet))
          plan.set_state(packet);
      end
      return item;
    endfunction

    function void add_idle(int cycles);
      bench_item item = new(ITEM_IDLE);
      item.count = cycles;
      items.push_back(item);
      previous_words.delete();
    endfunction

    function void add_wait();
      bench_item item = new(ITEM_WAIT);
      items.push_back(item);
      previous_words.delete();
    endfunction

    function void add_marker(item_kind_e kind);
      bench_item item = new(kind);
      items.push_back(item);
    endfunction

    function void add_pressure(int sts_percent, int tfl_percent, int l2_percent, bit eager);
      bench_item item = new(ITEM_PRESSURE);
      item.sts_percent = sts_percent;
      item.tfl_percent = tfl_percent;
      item.l2_percent = l2_percent;
      item.eager = eager;
      items.push_back(item);
    endfunction

    // the shader core's ends are reset with rst_n: the packet that it offers is
    // dropped, and it goes on with the packets after this item once reset is over
    function void add_reset(int cycles);
      bench_item item = new(ITEM_RESET);
      item.count = cycles;
      items.push_back(item);
      previous_words.delete();
      plan.reset_state();
    endfunction

    // packets

    function int take_tag();
      int tag = next_tag;
      next_tag = (next_tag + 1) & 255;
      return tag;
    endfunction

    function bit [127:0] texture_packet(int base, int log2_width, int log2_height, int lod, bit tex_enable, bit modulate_enable);
      bit [127:0] packet = rng.word128();
      packet[127:124] = 4'(TYPE_TEXTURE);
      packet[7:0] = base[7:0];
      packet[10:8] = log2_width[2:0];
      packet[13:11] = log2_height[2:0];
      packet[15:14] = lod[1:0];
      packet[16] = tex_enable;
      packet[17] = modulate_enable;
      return packet;
    endfunction

    // channel fields are {dcdy, dcdx, c0}
    function bit [127:0] color_packet(int kind, bit [47:0] first, bit [47:0] second);
      bit [127:0] packet = rng.word128();
      packet[127:124] = kind[3:0];
      packet[47:0] = first;
      packet[95:48] = second;
      return packet;
    endfunction

    function bit [127:0] depth_packet(int z0, int dzdx, int dzdy, int depth_func, bit depth_write);
      bit [127:0] packet = rng.word128();
      packet[127:124] = 4'(TYPE_DEPTH);
      packet[23:0] = z0[23:0];
      packet[47:24] = dzdx[23:0];
      packet[71:48] = dzdy[23:0];
      packet[74:72] = depth_func[2:0];
      packet[75] = depth_write;
      return packet;
    endfunction

    function bit [127:0] fog_packet(bit [31:0] fog_color, bit fog_enable, bit blend_enable);
      bit [127:0] packet = rng.word128();
      packet[127:124] = 4'(TYPE_FOG_BLEND);
      packet[31:0] = fog_color;
      packet[32] = fog_enable;
      packet[33] = blend_enable;
      return packet;
    endfunction

    function bit [127:0] pair_packet(int px, int y, bit cover0, bit cover1, bit [19:0] s0, bit [19:0] t0, bit [19:0] s1, bit [19:0] t1);
      bit [127:0] packet = rng.word128();
      packet[127:124] = 4'(TYPE_PAIR);
      packet[123:120] = px[3:0];
      packet[119:116] = y[3:0];
      packet[115] = cover1;
      packet[114] = cover0;
      packet[79:60] = t1;
      packet[59:40] = s1;
      packet[39:20] = t0;
      packet[19:0] = s0;
      return packet;
    endfunction

    function bit [127:0] tile_packet(int op, bit [31:0] clear_color, bit [31:0] clear_depth, bit [31:0] address);
      bit [127:0] packet = rng.word128();
      int tag = take_tag();
      packet[127:124] = 4'(TYPE_TILE);
      packet[123:116] = tag[7:0];
      packet[115:114] = op[1:0];
      packet[95:64] = clear_color;
      packet[63:32] = clear_depth;
      packet[31:0] = address;
      return packet;
    endfunction

    function bit [127:0] fill_packet(int start, int count);
      bit [127:0] packet = rng.word128();
      int tag = take_tag();
      packet[127:124] = 4'(TYPE_FILL);
      packet[123:116] = tag[7:0];
      packet[19:10] = count[9:0];
      packet[9:0] = start[9:0];
      return packet;
    endfunction

    // texel index to a 10.10 coordinate that selects it as the first texel
    function bit [19:0] coordinate(int index, int fraction, int lod);
      int value = (index * 1024 + 512 + fraction) << lod;
      return value[19:0];
    endfunction

    function bit [19:0] random_coordinate(int index);
      return coordinate(index, rng.below(1024), int'(plan.lod));
    endfunction

    function void add_indexed_pair(int s0, int t0, int s1, int t1);
      int px, y;
      bit [19:0] s0_coordinate = random_coordinate(s0);
      bit [19:0] t0_coordinate = random_coordinate(t0);
      bit [19:0] s1_coordinate = random_coordinate(s1);
      bit [19:0] t1_coordinate = random_coordinate(t1);
      next_position(px, y);
      add_pair(pair_packet(px, y, 1, 1, s0_coordinate, t0_coordinate, s1_coordinate, t1_coordinate), 0);
    endfunction

    function void add_wild_pair(bit cover0, bit cover1);
      int px, y;
      bit [19:0] s0 = 20'(rng.next());
      bit [19:0] t0 = 20'(rng.next());
      bit [19:0] s1 = 20'(rng.next());
      bit [19:0] t1 = 20'(rng.next());
      next_position(px, y);
      add_pair(pair_packet(px, y, cover0, cover1, s0, t0, s1, t1), 0);
    endfunction

    // commands

    function bench_item add_fill(int start, int count, int reset_after = -1);
      bench_item item = add_packet(fill_packet(start, count & 1023));
      for (int k = 0; k < fill_count(item.packet); k++)
        item.payload.push_back(rng.word64());
      item.reset_after = reset_after;
      return item;
    endfunction

    function bit [31:0] depth_word_near();
      int depth = depth_center + rng.range(-200, 200);
      bit [31:0] word;
      word[23:0] = depth[23:0];
      word[31:24] = 8'(rng.below(256));
      return word;
    endfunction

    function bench_item add_tile_command(int op, bit [31:0] clear_depth);
      bit [31:0] clear_color = rng.next();
      bit [31:0] address = rng.next();
      return add_packet(tile_packet(op, clear_color, clear_depth, address));
    endfunction

    function bench_item add_load(int reset_after = -1);
      bench_item item = add_tile_command(OP_LOAD, rng.next());
      for (int i = 0; i < TILE_WORDS; i++)
        if (((i >> 7) & 1) != 0) begin
          bit [31:0] even = depth_word_near();
          item.payload.push_back({depth_word_near(), even});
        end else
          item.payload.push_back(rng.word64());
      item.reset_after = reset_after;
      return item;
    endfunction

    function bench_item add_flush(int reset_after = -1);
      bench_item item = add_tile_command(OP_FLUSH, rng.next());
      item.reset_after = reset_after;
      return item;
    endfunction

    function void add_clear();
      void'(add_tile_command(OP_CLEAR, depth_word_near()));
    endfunction

    function void add_checked_flush();
      add_wait();
      void'(add_flush());
      add_wait();
    endfunction

    function void add_malformed();
      bit [127:0] packet = rng.word128();
      int tag = take_tag();
      packet[127:124] = 4'(MALFORMED_TYPES[rng.below(8)]);
      packet[123:116] = tag[7:0];
      void'(add_packet(packet));
    endfunction

    function void add_malformed_tile();
      void'(add_tile_command(OP_MALFORMED, rng.next()));
    endfunction

    // state

    function bit [47:0] random_channel();
      bit [15:0] c0 = 16'(rng.next());
      int dx, dy;
      case (rng.below(4))
        0: begin
          dx = 0;
          dy = 0;
        end
        1: begin
          dx = rng.range(-32768, 32767);
          dy = rng.range(-32768, 32767);
        end
        default: begin
          dx = rng.range(-1200, 1200);
          dy = rng.range(-1200, 1200);
        end
      endcase
      return {dy[15:0], dx[15:0], c0};
    endfunction

    function void add_planes();
      bit [47:0] red = random_channel();
      bit [47:0] green = random_channel();
      bit [47:0] blue, alpha;
      void'(add_packet(color_packet(TYPE_COLOR_RG, red, green)));
      blue = random_channel();
      alpha = random_channel();
      void'(add_packet(color_packet(TYPE_COLOR_BA, blue, alpha)));
    endfunction

    function void add_depth(int depth_func, bit depth_write);
      int z0, dzdx, dzdy;
      case (rng.below(8))
        0: begin
          z0 = rng.range(0, 400);
          dzdx = rng.range(-60, 10);
          dzdy = rng.range(-60, 10);
        end
        1: begin
          z0 = 16777215 - rng.range(0, 400);
          dzdx = rng.range(-10, 60);
          dzdy = rng.range(-10, 60);
        end
        2: begin
          z0 = rng.next();
          dzdx = rng.next();
          dzdy = rng.next();
        end
        default: begin
          z0 = depth_center + rng.range(-300, 300);
          dzdx = rng.range(-20, 20);
          dzdy = rng.range(-20, 20);
        end
      endcase
      void'(add_packet(depth_packet(z0, dzdx, dzdy, depth_func, depth_write)));
    endfunction

    function void add_texture_sized(int log2_width, int log2_height, int lod, bit tex_enable);
      int base = rng.below(256);
      bit modulate_enable = rng.chance(50);
      void'(add_packet(texture_packet(base, log2_width, log2_height, lod, tex_enable, modulate_enable)));
    endfunction

    function void add_texture(bit tex_enable);
      int log2_width = rng.below(8);
      int log2_height = rng.below(8);
      add_texture_sized(log2_width, log2_height, rng.below(4), tex_enable);
    endfunction

    function void add_fog_blend();
      bit [31:0] fog_color = rng.next();
      bit fog_enable = rng.chance(40);
      void'(add_packet(fog_packet(fog_color, fog_enable, rng.chance(40))));
    endfunction

    function void add_random_depth();
      int depth_func = rng.below(8);
      add_depth(depth_func, rng.chance(70));
    endfunction

    function void add_random_state();
      add_texture(rng.chance(80));
      add_planes();
      add_random_depth();
      add_fog_blend();
    endfunction

    function void add_state_change();
      case (rng.below(5))
        0: add_texture(rng.chance(80));
        1: add_planes();
        2: add_random_depth();
        3: add_fog_blend();
        default: add_texture_sized(int'(plan.log2_width), int'(plan.log2_height), rng.below(4), 1);
      endcase
    endfunction

    // pairs

    // pixel pairs in tile order, or now and then one of the last four again
    // so that writes to one pixel are in flight together
    function void next_position(output int px, output int y);
      int position = next_pair & 255;
      if (revisit_percent > 0 && recent_positions.size() > 0 && rng.chance(revisit_percent))
        position = recent_positions[rng.below(recent_positions.size())];
      else
        next_pair++;
      recent_positions.push_back(position);
      if (recent_positions.size() > 4)
        void'(recent_positions.pop_front());
      px = position & 15;
      y = position >> 4;
    endfunction

    function void add_repeat_pair();
      int px, y;
      bit [127:0] packet = last_pair;
      next_position(px, y);
      packet[123:120] = 4'(px);
      packet[119:116] = 4'(y);
      add_pair(packet, 0);
    endfunction

    // keeps one lane where the pair would ask a bank twice
    function bit [127:0] trim(bit [127:0] packet);
      int words[$];
      plan.pair_words(packet, words);
      if (conflict_free(words, previous_words))
        return packet;
      if (rng.chance(70))
        packet[114] = 0;
      else
        packet[115] = 0;
      return packet;
    endfunction

    function void count_shape(bit [127:0] packet);
      int words[$];
      plan.pair_words(packet, words);
      shape_count[doubled_banks(words, previous_words)]++;
    endfunction

    function void add_pair(bit [127:0] packet, bit conflict_free_only);
      if (conflict_free_only)
        packet = trim(packet);
      last_pair = packet;
      count_shape(packet);
      void'(add_packet(packet));
    endfunction

    // affine map, 10.10 per pixel
    function void add_affine(int s_origin, int s_dx, int s_dy, int t_origin, int t_dx, int t_dy, int px_first, int px_last, int y_first, int y_last, int coverage_percent, bit conflict_free_only, int gap_percent);
      for (int y = y_first; y <= y_last; y++)
        for (int px = px_first; px <= px_last; px++) begin
          int x = 2 * px;
          int s0 = s_origin + s_dx * x + s_dy * y;
          int t0 = t_origin + t_dx * x + t_dy * y;
          int s1 = s0 + s_dx;
          int t1 = t0 + t_dx;
          bit cover0 = 1;
          bit cover1 = 1;
          if (!rng.chance(coverage_percent)) begin
            cover0 = rng.chance(50);
            cover1 = rng.chance(50);
          end
          if (gap_percent > 0 && rng.chance(gap_percent))
            add_idle(rng.range(1, 4));
          add_pair(pair_packet(px, y, cover0, cover1, s0[19:0], t0[19:0], s1[19:0], t1[19:0]), conflict_free_only);
        end
    endfunction

    function void add_random_primitive(int pairs, bit conflict_free_only, int gap_percent);
      int scale = 1 << rng.below(12);
      int s_dx = rng.range(-scale, scale);
      int s_dy = rng.range(-scale, scale);
      int t_dx = rng.range(-scale, scale);
      int t_dy = rng.range(-scale, scale);
      int s_origin = rng.next();
      int t_origin = rng.next();
      s_dx += rng.range(-1024, 1024);
      t_dy += rng.range(-1024, 1024);
      for (int k = 0; k < pairs; k++) begin
        int px, y, x;
        int s0, t0, s1, t1;
        bit cover0, cover1;
        next_position(px, y);
        x = 2 * px;
        s0 = s_origin + s_dx * x + s_dy * y;
        t0 = t_origin + t_dx * x + t_dy * y;
        s1 = s0 + s_dx;
        t1 = t0 + t_dx;
        cover0 = !rng.chance(10);
        cover1 = !rng.chance(10);
        if (gap_percent > 0 && rng.chance(gap_percent))
          add_idle(rng.range(1, 6));
        add_pair(pair_packet(px, y, cover0, cover1, s0[19:0], t0[19:0], s1[19:0], t1[19:0]), conflict_free_only);
      end
    endfunction

    function void add_setup();
      void'(add_fill(0, 1024));
      add_clear();
      add_random_state();
    endfunction

    function void add_end();
      add_checked_flush();
    endfunction

  endclass

endpackage
