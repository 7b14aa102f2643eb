package tex_model_pkg;

  localparam int TILE_WORDS = 512;
  localparam int TEXEL_WORDS = 1024;

  // macros: texel banks 0 to 3, then the tile macros in tile image order
  localparam int MACROS = 8;
  localparam int FIRST_TILE_MACRO = 4;
  localparam int READ = 0;
  localparam int WRITE = 1;

  typedef longint access_count_t[MACROS][2];

  // packet types
  localparam int TYPE_PAIR = 1;
  localparam int TYPE_TEXTURE = 2;
  localparam int TYPE_COLOR_RG = 3;
  localparam int TYPE_COLOR_BA = 4;
  localparam int TYPE_DEPTH = 5;
  localparam int TYPE_FOG_BLEND = 6;
  localparam int TYPE_TILE = 8;
  localparam int TYPE_FILL = 9;

  // tile command operations
  localparam int OP_LOAD = 0;
  localparam int OP_FLUSH = 1;
  localparam int OP_CLEAR = 2;
  localparam int OP_MALFORMED = 3;

  // status codes
  localparam int CODE_FILL = 1;
  localparam int CODE_LOAD = 2;
  localparam int CODE_FLUSH = 3;
  localparam int CODE_CLEAR = 4;
  localparam int CODE_MALFORMED = 15;

  function automatic int packet_type(bit [127:0] packet);
    return int'(packet[127:124]);
  endfunction

  function automatic bit is_state(bit [127:0] packet);
    int kind = packet_type(packet);
    return kind >= TYPE_TEXTURE && kind <= TYPE_FOG_BLEND;
  endfunction

  function automatic bit holds_stream(bit [127:0] packet);
    int kind = packet_type(packet);
    return kind < TYPE_PAIR || kind > TYPE_FOG_BLEND;
  endfunction

  function automatic int lerp(int a, int b, int w);
    return (a * (256 - w) + b * w + 128) >> 8;
  endfunction

  function automatic int modulate(int texel, int color);
    return (texel * color + 128) >> 8;
  endfunction

  function automatic bit [31:0] status_word(int code, int kind, int tag, int words);
    bit [31:0] word;
    word[31:28] = code[3:0];
    word[27:24] = kind[3:0];
    word[23:16] = tag[7:0];
    word[15:0] = words[15:0];
    return word;
  endfunction

  function automatic int fill_count(bit [127:0] packet);
    return packet[19:10] == 0 ? 1024 : int'(packet[19:10]);
  endfunction

  function automatic bit [31:0] command_status(bit [127:0] packet);
    int kind = packet_type(packet);
    int tag = int'(packet[123:116]);
    if (kind == TYPE_FILL)
      return status_word(CODE_FILL, 0, tag, fill_count(packet));
    if (kind == TYPE_TILE) begin
      case (int'(packet[115:114]))
        OP_LOAD: return status_word(CODE_LOAD, 0, tag, TILE_WORDS);
        OP_FLUSH: return status_word(CODE_FLUSH, 0, tag, TILE_WORDS);
        OP_CLEAR: return status_word(CODE_CLEAR, 0, tag, 0);
        default: return status_word(CODE_MALFORMED, kind, tag, 0);
      endcase
    end
    return status_word(CODE_MALFORMED, kind, tag, 0);
  endfunction

  function automatic bit contains(const ref int words[$], input int value);
    foreach (words[i])
      if (words[i] == value)
        return 1;
    return 0;
  endfunction

  // new words asked of each bank
  function automatic void bank_counts(const ref int words[$], const ref int previous[$], output int count[4]);
    count = '{0, 0, 0, 0};
    foreach (words[i])
      if (!contains(previous, words[i]))
        count[words[i] & 3]++;
  endfunction

  function automatic int bank_demand(const ref int words[$], const ref int previous[$]);
    int count[4];
    int most = 0;
    bank_counts(words, previous, count);
    foreach (count[bank])
      if (count[bank] > most)
        most = count[bank];
    return most;
  endfunction

  function automatic int doubled_banks(const ref int words[$], const ref int previous[$]);
    int count[4];
    int doubled = 0;
    bank_counts(words, previous, count);
    foreach (count[bank])
      if (count[bank] > 1)
        doubled++;
    return doubled;
  endfunction

  function automatic bit conflict_free(const ref int words[$], const ref int previous[$]);
    return bank_demand(words, previous) <= 1;
  endfunction

  // the most cycles that a pair's conflicts may cost the packet stream when every
  // new word is counted; words that the block reads for the pair ahead of time,
  // while the pairs before it leave banks idle, only lower the loss, so the sum
  // over a stream bounds its loss from above (interface specification, Where
  // requests meet and Throughput)
  function automatic int allowed_loss(const ref int words[$], const ref int previous[$]);
    int demand = bank_demand(words, previous);
    return demand > 1 ? demand - 1 : 0;
  endfunction

  class tex_model;

    // texture state
    bit [7:0] base;
    bit [2:0] log2_width;
    bit [2:0] log2_height;
    bit [1:0] lod;
    bit tex_enable;
    bit modulate_enable;

    // color planes, channels R, G, B, A
    bit [15:0] plane_c0[4];
    bit [15:0] plane_dcdx[4];
    bit [15:0] plane_dcdy[4];

    // depth state
    bit [23:0] z0;
    bit [23:0] dzdx;
    bit [23:0] dzdy;
    bit [2:0] depth_func;
    bit depth_write;

    // fog and blend state
    bit [31:0] fog_color;
    bit fog_enable;
    bit blend_enable;

    // texel buffer and tile, with what is known of them
    bit [63:0] texel_word[TEXEL_WORDS];
    bit texel_known[TEXEL_WORDS];
    bit [63:0] tile_word[4][128];
    bit [7:0] tile_known[4][128];

    // expected outputs in order
    bit [31:0] status_out[$];
    bit [63:0] tfl_out[$];
    bit [7:0] tfl_known_out[$];

    // macro accesses since clear_activity(), the fewest and the most allowed
    access_count_t access_least;
    access_count_t access_most;
    int sharing_words[$];

    function new();
      reset_state();
      forget_all();
      clear_activity();
    endfunction

    function void reset_state();
      base = 0;
      log2_width = 0;
      log2_height = 0;
      lod = 0;
      tex_enable = 0;
      modulate_enable = 0;
      for (int channel = 0; channel < 4; channel++) begin
        plane_c0[channel] = 0;
        plane_dcdx[channel] = 0;
        plane_dcdy[channel] = 0;
      end
      z0 = 0;
      dzdx = 0;
      dzdy = 0;
      depth_func = 0;
      depth_write = 0;
      fog_color = 0;
      fog_enable = 0;
      blend_enable = 0;
      sharing_words.delete();
    endfunction

    function void forget_all();
      for (int address = 0; address < TEXEL_WORDS; address++) begin
        texel_word[address] = 0;
        texel_known[address] = 0;
      end
      for (int region = 0; region < 4; region++)
        for (int word = 0; word < 128; word++) begin
          tile_word[region][word] = 0;
          tile_known[region][word] = 0;
        end
    endfunction

    function void forget_tile();
      for (int region = 0; region < 4; region++)
        for (int word = 0; word < 128; word++)
          tile_known[region][word] = 0;
    endfunction

    function void forget_fill(bit [127:0] packet);
      int count = fill_count(packet);
      for (int k = 0; k < count; k++)
        texel_known[(int'(packet[9:0]) + k) & 1023] = 0;
    endfunction

    // a pair cut off by reset may or may not have written its pixels
    function void forget_pair(bit [127:0] packet);
      int px = int'(packet[123:120]);
      int y = int'(packet[119:116]);
      for (int lane = 0; lane < 2; lane++)
        if (packet[114 + lane]) begin
          int x = 2 * px + lane;
          int word = y * 8 + (x >> 2);
          int byte_shift = ((x >> 1) & 1) * 4;
          tile_known[2 * lane][word][byte_shift +: 4] = 4'h0;
          tile_known[2 * lane + 1][word][byte_shift +: 3] = 3'h0;
        end
    endfunction

    // macro activity

    function void clear_activity();
      for (int macro = 0; macro < MACROS; macro++)
        for (int kind = READ; kind <= WRITE; kind++) begin
          access_least[macro][kind] = 0;
          access_most[macro][kind] = 0;
        end
    endfunction

    function void add_access(int macro, int kind, int least, int most);
      access_least[macro][kind] += least;
      access_most[macro][kind] += most;
    endfunction

    // a packet cut off by reset may have made any part of its accesses
    function void forget_access(const ref access_count_t least);
      for (int macro = 0; macro < MACROS; macro++)
        for (int kind = READ; kind <= WRITE; kind++)
          access_least[macro][kind] -= least[macro][kind];
    endfunction

    // a pair shares the words of the pair before it for certain only when the
    // two were accepted in consecutive cycles; further apart, it may share them
    // or read them again, unless a state packet, fill or tile command came between
    function void texel_reads(bit [127:0] packet, bit back_to_back);
      int words[$];
      int none[$];
      int least[4];
      int most[4];
      pair_words(packet, words);
      bank_counts(words, sharing_words, least);
      if (back_to_back)
        most = least;
      else
        bank_counts(words, none, most);
      for (int bank = 0; bank < 4; bank++)
        add_access(bank, READ, least[bank], most[bank]);
      sharing_words = words;
    endfunction

    // texture addressing

    function int texture_width();
      return 1 << (log2_width < 2 ? 2 : int'(log2_width));
    endfunction

    function int texture_height();
      return 1 << (log2_height < 1 ? 1 : int'(log2_height));
    endfunction

    function void texel_indices(bit [19:0] coordinate, int size, output int index0, output int index1, output int weight);
      int u;
      u = (int'(coordinate) >> lod) - 512;
      index0 = u >>> 10;
      weight = (u >> 2) & 255;
      index1 = (index0 + 1) & (size - 1);
      index0 = index0 & (size - 1);
    endfunction

    function int texel_address(int s, int t);
      int bank = ((t & 1) << 1) | ((s >> 1) & 1);
      int word = (int'(base) + (t >> 1) * (texture_width() >> 2) + (s >> 2)) & 255;
      return word * 4 + bank;
    endfunction

    function void fetch(int s, int t, output bit [31:0] value, output bit known);
      int address = texel_address(s, t);
      value = (s & 1) != 0 ? texel_word[address][63:32] : texel_word[address][31:0];
      known = texel_known[address];
    endfunction

    function void filter(bit [19:0] s, bit [19:0] t, output bit [31:0] value, output bit known);
      int s0, s1, ws, t0, t1, wt;
      bit [31:0] texel[4];
      bit texel_ok[4];
      texel_indices(s, texture_width(), s0, s1, ws);
      texel_indices(t, texture_height(), t0, t1, wt);
      fetch(s0, t0, texel[0], texel_ok[0]);
      fetch(s1, t0, texel[1], texel_ok[1]);
      fetch(s0, t1, texel[2], texel_ok[2]);
      fetch(s1, t1, texel[3], texel_ok[3]);
      for (int channel = 0; channel < 4; channel++) begin
        int top, bottom, result;
        top = lerp(int'(texel[0][8 * channel +: 8]), int'(texel[1][8 * channel +: 8]), ws);
        bottom = lerp(int'(texel[2][8 * channel +: 8]), int'(texel[3][8 * channel +: 8]), ws);
        result = lerp(top, bottom, wt);
        value[8 * channel +: 8] = result[7:0];
      end
      known = texel_ok[0] && texel_ok[1] && texel_ok[2] && texel_ok[3];
    endfunction

    function void pair_words(bit [127:0] packet, ref int words[$]);
      words.delete();
      if (!tex_enable)
        return;
      for (int lane = 0; lane < 2; lane++)
        if (packet[114 + lane]) begin
          int s0, s1, ws, t0, t1, wt;
          int address[4];
          texel_indices(packet[40 * lane +: 20], texture_width(), s0, s1, ws);
          texel_indices(packet[40 * lane + 20 +: 20], texture_height(), t0, t1, wt);
          address[0] = texel_address(s0, t0);
          address[1] = texel_address(s1, t0);
          address[2] = texel_address(s0, t1);
          address[3] = texel_address(s1, t1);
          foreach (address[i])
            if (!contains(words, address[i]))
              words.push_back(address[i]);
        end
    endfunction

    // planes

    function bit [7:0] plane_channel(int channel, int x, int y);
      longint v;
      v = longint'(plane_c0[channel]) + longint'($signed(plane_dcdx[channel])) * x + longint'($signed(plane_dcdy[channel])) * y;
      if (v < 0)
        return 8'd0;
      if (v >= 65536)
        return 8'd255;
      return v[15:8];
    endfunction

    function bit [23:0] plane_depth(int x, int y);
      longint d;
      d = longint'(z0) + longint'($signed(dzdx)) * x + longint'($signed(dzdy)) * y;
      if (d < 0)
        return 24'd0;
      if (d > 16777215)
        return 24'hffffff;
      return d[23:0];
    endfunction

    function bit depth_pass(bit [23:0] z, bit [23:0] stored);
      case (depth_func)
        3'd0: return 1'b1;
        3'd1: return z < stored;
        3'd2: return z == stored;
        3'd3: return z <= stored;
        3'd4: return z > stored;
        3'd5: return z != stored;
        3'd6: return z >= stored;
        default: return 1'b0;
      endcase
    endfunction

    // pixel operations

    function void pixel(int lane, int x, int y, bit [19:0] s, bit [19:0] t);
      int word = y * 8 + (x >> 2);
      int bit_shift = ((x >> 1) & 1) * 32;
      int byte_shift = ((x >> 1) & 1) * 4;
      int color_region = 2 * lane;
      int depth_region = 2 * lane + 1;
      bit [23:0] z;
      bit [31:0] color, source, destination, stored_depth, result;
      bit source_known, destination_known, pass_known, pass, result_known;

      z = plane_depth(x, y);
      for (int channel = 0; channel < 4; channel++)
        color[8 * channel +: 8] = plane_channel(channel, x, y);

      // source color
      if (tex_enable) begin
        bit [31:0] texel;
        filter(s, t, texel, source_known);
        if (modulate_enable)
          for (int channel = 0; channel < 4; channel++) begin
            int product = modulate(int'(texel[8 * channel +: 8]), int'(color[8 * channel +: 8]));
            source[8 * channel +: 8] = product[7:0];
          end
        else
          source = texel;
      end else begin
        source = color;
        source_known = 1;
      end

      // fog on R, G and B
      if (fog_enable)
        for (int channel = 0; channel < 3; channel++) begin
          int fogged = lerp(int'(source[8 * channel +: 8]), int'(fog_color[8 * channel +: 8]), int'(z[23:16]));
          source[8 * channel +: 8] = fogged[7:0];
        end

      // depth test
      destination = tile_word[color_region][word][bit_shift +: 32];
      destination_known = tile_known[color_region][word][byte_shift +: 4] == 4'hf;
      stored_depth = tile_word[depth_region][word][bit_shift +: 32];
      pass_known = tile_known[depth_region][word][byte_shift +: 3] == 3'h7 || depth_func == 0 || depth_func == 7;
      pass = depth_pass(z, stored_depth[23:0]);
      add_access(FIRST_TILE_MACRO + color_region, READ, 1, 1);
      add_access(FIRST_TILE_MACRO + depth_region, READ, 1, 1);
      if (pass_known && !pass)
        return;
      add_access(FIRST_TILE_MACRO + color_region, WRITE, int'(pass_known), 1);
      if (depth_write)
        add_access(FIRST_TILE_MACRO + depth_region, WRITE, int'(pass_known), 1);

      // blend and write
      if (blend_enable) begin
        for (int channel = 0; channel < 4; channel++) begin
          int blended = lerp(int'(destination[8 * channel +: 8]), int'(source[8 * channel +: 8]), int'(source[31:24]));
          result[8 * channel +: 8] = blended[7:0];
        end
        result_known = source_known && destination_known;
      end else begin
        result = source;
        result_known = source_known;
      end
      tile_word[color_region][word][bit_shift +: 32] = result;
      tile_known[color_region][word][byte_shift +: 4] = (pass_known && result_known) ? 4'hf : 4'h0;
      if (depth_write) begin
        tile_word[depth_region][word][bit_shift +: 24] = z;
        tile_known[depth_region][word][byte_shift +: 3] = pass_known ? 3'h7 : 3'h0;
      end
    endfunction

    function void pair(bit [127:0] packet, bit back_to_back);
      int px = int'(packet[123:120]);
      int y = int'(packet[119:116]);
      texel_reads(packet, back_to_back);
      if (packet[114])
        pixel(0, 2 * px, y, packet[19:0], packet[39:20]);
      if (packet[115])
        pixel(1, 2 * px + 1, y, packet[59:40], packet[79:60]);
    endfunction

    // state packets

    function void set_state(bit [127:0] packet);
      sharing_words.delete();
      case (packet_type(packet))
        TYPE_TEXTURE: begin
          base = packet[7:0];
          log2_width = packet[10:8];
          log2_height = packet[13:11];
          lod = packet[15:14];
          tex_enable = packet[16];
          modulate_enable = packet[17];
        end
        TYPE_COLOR_RG, TYPE_COLOR_BA: begin
          int first = packet_type(packet) == TYPE_COLOR_RG ? 0 : 2;
          for (int half = 0; half < 2; half++) begin
            plane_c0[first + half] = packet[48 * half +: 16];
            plane_dcdx[first + half] = packet[48 * half + 16 +: 16];
            plane_dcdy[first + half] = packet[48 * half + 32 +: 16];
          end
        end
        TYPE_DEPTH: begin
          z0 = packet[23:0];
          dzdx = packet[47:24];
          dzdy = packet[71:48];
          depth_func = packet[74:72];
          depth_write = packet[75];
        end
        TYPE_FOG_BLEND: begin
          fog_color = packet[31:0];
          fog_enable = packet[32];
          blend_enable = packet[33];
        end
        default: ;
      endcase
    endfunction

    // commands

    function void push_tfl(bit [63:0] word, bit [7:0] known);
      tfl_out.push_back(word);
      tfl_known_out.push_back(known);
    endfunction

    function void tile_command(bit [127:0] packet, const ref bit [63:0] payload[$]);
      bit [31:0] address = packet[31:0];
      int op = int'(packet[115:114]);
      if (op != OP_MALFORMED) begin
        sharing_words.delete();
        for (int region = 0; region < 4; region++)
          add_access(FIRST_TILE_MACRO + region, op == OP_FLUSH ? READ : WRITE, 128, 128);
      end
      case (op)
        OP_LOAD: begin
          push_tfl({2'b01, 30'b0, address}, 8'hff);
          for (int i = 0; i < TILE_WORDS; i++) begin
            tile_word[i >> 7][i & 127] = payload[i];
            tile_known[i >> 7][i & 127] = 8'hff;
          end
        end
        OP_FLUSH: begin
          push_tfl({2'b10, 30'b0, address}, 8'hff);
          for (int i = 0; i < TILE_WORDS; i++)
            push_tfl(tile_word[i >> 7][i & 127], tile_known[i >> 7][i & 127]);
        end
        OP_CLEAR:
          for (int region = 0; region < 4; region++)
            for (int word = 0; word < 128; word++) begin
              tile_word[region][word] = region[0] ? {2{packet[63:32]}} : {2{packet[95:64]}};
              tile_known[region][word] = 8'hff;
            end
        default: ;
      endcase
      status_out.push_back(command_status(packet));
    endfunction

    function void fill(bit [127:0] packet, const ref bit [63:0] payload[$]);
      int count = fill_count(packet);
      sharing_words.delete();
      for (int k = 0; k < count; k++) begin
        int address = (int'(packet[9:0]) + k) & 1023;
        texel_word[address] = payload[k];
        texel_known[address] = 1;
        add_access(address & 3, WRITE, 1, 1);
      end
      status_out.push_back(command_status(packet));
    endfunction

    // payload holds the fill words or the tile image of a load; back_to_back
    // tells that a pair was accepted in the cycle after the pair before it
    function void apply(bit [127:0] packet, const ref bit [63:0] payload[$], input bit back_to_back = 0);
      int kind = packet_type(packet);
      if (kind == TYPE_PAIR)
        pair(packet, back_to_back);
      else if (is_state(packet))
        set_state(packet);
      else if (kind == TYPE_TILE)
        tile_command(packet, payload);
      else if (kind == TYPE_FILL)
        fill(packet, payload);
      else
        status_out.push_back(command_status(packet));
    endfunction

  endclass

endpackage
