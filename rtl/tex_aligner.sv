module tex_aligner
  import tex_pkg::*;
#(
  parameter int STAGING_DEPTH = 24
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic                            pair_valid,
  input  logic [1:0]                      request_valid,
  input  logic [1:0][3:0][1:0]            texel_bank,
  input  logic [1:0][3:0][7:0]            texel_word,
  input  logic [1:0][3:0]                 texel_half,
  output logic                            front_advance,
  output logic [GRANT_PAIRS-1:0]          queue_load,
  output logic [GRANT_PAIRS-2:0]          queue_from_behind,
  output logic                            pair_issue,
  output logic                            grant_busy,
  output logic [3:0]                      bank_read,
  output logic [3:0][7:0]                 bank_address,
  output logic [STAGING_DEPTH-1:0]        entry_write,
  output logic [1:0][3:0][ENTRY_BITS-1:0] read_entry,
  output logic [1:0][3:0]                 read_half
);

  localparam int GROUP_MAX = (STAGING_DEPTH + 3) / 4;
  localparam int OWNER_BITS = $clog2(GRANT_PAIRS);

  // two word slots per bank, one per footprint
  typedef struct packed {
    logic [3:0][1:0]      slot_valid;
    logic [3:0][1:0]      inherit;
    logic [3:0][1:0]      source;
    logic [1:0][3:0][1:0] request_bank;
    logic [3:0]           second_slot;
    logic [1:0][3:0]      request_half;
  } pair_info_t;

  // one cycle of bank reads, each for the pair at its owner's place in the grant stage
  typedef struct packed {
    logic                       first;
    logic                       last;
    logic [3:0]                 grant;
    logic [3:0][OWNER_BITS-1:0] owner;
    logic [3:0]                 pick;
    pair_info_t                 info;
  } slot_t;

  typedef logic [3:0][1:0][GROUP_BITS-1:0] table_t;
  typedef logic [3:0][1:0][7:0] words_t;

  function automatic int group_size(int bank);
    return (STAGING_DEPTH - bank + 3) / 4;
  endfunction

  logic [1:0][3:0]        lane_wants;
  logic [1:0][3:0][7:0]   lane_word;
  logic [3:0]             same_word;
  pair_info_t             arriving_info;
  words_t                 arriving_word;
  logic                   history_valid;
  logic [3:0][1:0]        tail_slot_valid;
  words_t                 tail_word;

  logic [GRANT_PAIRS-1:0] queue_valid;
  logic [GRANT_PAIRS:0]   behind_valid;
  logic [GRANT_PAIRS-1:0] stays;
  logic [GRANT_PAIRS-1:0] front_stays;
  logic [GRANT_PAIRS-1:0] arrive;
  pair_info_t             queue_info [GRANT_PAIRS];
  words_t                 queue_word [GRANT_PAIRS];
  logic [3:0][1:0]        queue_granted [GRANT_PAIRS];
  logic                   head_first;
  logic                   head_open;

  logic [3:0][1:0]        need [GRANT_PAIRS];
  logic [3:0][1:0]        taken [GRANT_PAIRS];
  logic [3:0][1:0]        left;
  logic [3:0][OWNER_BITS-1:0] owner;
  logic [3:0]             pick;
  logic [3:0]             grant;
  logic [3:0]             bank_free;
  logic                   hold;

  logic                   s5_valid;
  slot_t                  s5;
  logic                   s6_valid;
  slot_t                  s6;
  logic                   s7_valid;
  slot_t                  s7;
  table_t                 s7_table;
  // the tables of the pairs behind the head, one packed array so that every
  // reading of the RTL names its registers bit by bit, as synthesis does
  table_t [GRANT_PAIRS-1:1] s7_ahead_table;
  logic                   s8_valid;
  logic [3:0][1:0]        s8_slot_valid;
  table_t                 s8_table;

  logic [STAGING_DEPTH-1:0] busy;
  logic [3:0][3:0]          busy_count;
  logic [STAGING_DEPTH-1:0] release_mask;
  logic [STAGING_DEPTH-1:0] next_entry_write;
  logic [3:0][1:0]          release_now;
  logic [3:0][1:0]          release_next;
  logic [3:0][GROUP_BITS-1:0] allocated;
  table_t                   next_table;
  table_t [GRANT_PAIRS-1:1] next_ahead_table;

  logic s5_clk;
  logic s6_clk;
  logic s7_clk;
  logic s8_clk;

  // spatial compare
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        lane_wants[lane][bank] = 1'b0;
        lane_word[lane][bank] = 8'd0;
        for (int texel = 0; texel < 4; texel++) begin
          if (request_valid[lane] && texel_bank[lane][texel] == 2'(bank)) begin
            lane_wants[lane][bank] = 1'b1;
            lane_word[lane][bank] = lane_word[lane][bank] | texel_word[lane][texel];
          end
        end
      end
    end

    for (int bank = 0; bank < 4; bank++) begin
      same_word[bank] = lane_wants[0][bank] && lane_wants[1][bank] && lane_word[0][bank] == lane_word[1][bank];
      arriving_info.slot_valid[bank][0] = lane_wants[0][bank] || lane_wants[1][bank];
      arriving_info.slot_valid[bank][1] = lane_wants[0][bank] && lane_wants[1][bank] && !same_word[bank];
      arriving_word[bank][0] = lane_wants[0][bank] ? lane_word[0][bank] : lane_word[1][bank];
      arriving_word[bank][1] = lane_word[1][bank];
    end

    // temporal compare with the newest pair of the grant stage
    for (int bank = 0; bank < 4; bank++) begin
      for (int slot = 0; slot < 2; slot++) begin
        logic hit_first;
        logic hit_second;
        hit_first = history_valid && tail_slot_valid[bank][0] && arriving_word[bank][slot] == tail_word[bank][0];
        hit_second = history_valid && tail_slot_valid[bank][1] && arriving_word[bank][slot] == tail_word[bank][1];
        arriving_info.inherit[bank][slot] = arriving_info.slot_valid[bank][slot] && (hit_first || hit_second);
        arriving_info.source[bank][slot] = hit_second;
      end
    end

    arriving_info.request_bank = texel_bank;
    arriving_info.request_half = texel_half;
    // lane 1 slots
    for (int texel = 0; texel < 4; texel++) begin
      arriving_info.second_slot[texel] = arriving_info.slot_valid[texel_bank[1][texel]][1];
    end
  end

  // newest pair of the grant stage
  always_comb begin
    tail_slot_valid = queue_info[0].slot_valid;
    tail_word = queue_word[0];
    for (int position = 1; position < GRANT_PAIRS; position++) begin
      if (queue_valid[position]) begin
        tail_slot_valid = queue_info[position].slot_valid;
        tail_word = queue_word[position];
      end
    end
  end

  // a bubble in the compare stage empties the history, so that a match always names a held entry
  always_ff @(posedge clk) begin
    if (reset) begin
      history_valid <= 1'b0;
    end else begin
      history_valid <= pair_valid && (front_advance || history_valid);
    end
  end

  // free entries at allocation, two cycles ahead
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [3:0] committed;
      logic [3:0] available;
      for (int slot = 0; slot < 2; slot++) begin
        logic kept_now;
        logic kept_next;
        kept_now = s7_valid && s7.first
                   && ((s7.info.inherit[bank][0] && s7.info.source[bank][0] == slot[0])
                       || (s7.info.inherit[bank][1] && s7.info.source[bank][1] == slot[0]));
        kept_next = s6_valid && s6.first
                    && ((s6.info.inherit[bank][0] && s6.info.source[bank][0] == slot[0])
                        || (s6.info.inherit[bank][1] && s6.info.source[bank][1] == slot[0]));
        release_now[bank][slot] = s8_valid && s8_slot_valid[bank][slot] && !kept_now;
        release_next[bank][slot] = s7_valid && s7.last && s7.info.slot_valid[bank][slot] && !kept_next;
      end

      committed = busy_count[bank] + {3'd0, s6_valid && s6.grant[bank]} + {3'd0, s5_valid && s5.grant[bank]};
      available = 4'(group_size(bank)) + {3'd0, release_now[bank][0]} + {3'd0, release_now[bank][1]}
                  + {3'd0, release_next[bank][0]} + {3'd0, release_next[bank][1]};
      bank_free[bank] = committed < available;
    end
  end

  // grant, one word per bank, to the oldest pair that wants the bank
  always_comb begin
    for (int position = 0; position < GRANT_PAIRS; position++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int slot = 0; slot < 2; slot++) begin
          need[position][bank][slot] = queue_valid[position] && queue_info[position].slot_valid[bank][slot]
                                       && !queue_info[position].inherit[bank][slot] && !queue_granted[position][bank][slot];
        end
      end
    end

    for (int bank = 0; bank < 4; bank++) begin
      logic found;
      found = 1'b0;
      owner[bank] = '0;
      for (int position = 0; position < GRANT_PAIRS; position++) begin
        if (!found && need[position][bank] != 2'b00) begin
          owner[bank] = OWNER_BITS'(position);
          found = 1'b1;
        end
      end
      pick[bank] = !need[owner[bank]][bank][0];
      grant[bank] = found && bank_free[bank];
      bank_address[bank] = queue_word[owner[bank]][bank][pick[bank]];

      // the head pair owns every bank it wants
      left[bank][0] = need[0][bank][0] && !bank_free[bank];
      left[bank][1] = need[0][bank][1] && (need[0][bank][0] || !bank_free[bank]);
    end

    for (int position = 0; position < GRANT_PAIRS; position++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int slot = 0; slot < 2; slot++) begin
          taken[position][bank][slot] = grant[bank] && owner[bank] == OWNER_BITS'(position) && pick[bank] == slot[0];
        end
      end
    end
  end

  assign hold = |left;
  assign pair_issue = queue_valid[0] && !hold;
  assign bank_read = grant;
  assign grant_busy = queue_valid[0];

  // the grant stage moves up when its head leaves, and the stream stops only when every place is held
  assign head_open = !queue_valid[0] || !hold;
  assign front_advance = !queue_valid[GRANT_PAIRS - 1] || pair_issue;
  assign behind_valid = {1'b0, queue_valid};

  always_comb begin
    for (int position = 0; position < GRANT_PAIRS; position++) begin
      stays[position] = head_open ? behind_valid[position + 1] : queue_valid[position];
    end
    front_stays = {stays[GRANT_PAIRS-2:0], 1'b1};
    for (int position = 0; position < GRANT_PAIRS; position++) begin
      arrive[position] = pair_valid && front_advance && !stays[position] && front_stays[position];
      queue_load[position] = (head_open && behind_valid[position + 1]) || arrive[position];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= stays | arrive;
    end
  end

  always_ff @(posedge clk) begin
    head_first <= queue_load[0];
  end

  // the last place takes only arriving pairs, the others also the pair behind them
  for (genvar position = 0; position < GRANT_PAIRS; position++) begin : g_queue
    logic            queue_clk;
    pair_info_t      stored_info;
    words_t          stored_word;
    logic [3:0][1:0] stored_granted;

    tex_clock_gate u_gate (
      .clk(clk),
      .enable(queue_load[position]),
      .scan_en(scan_en),
      .gated_clk(queue_clk)
    );

    if (position == GRANT_PAIRS - 1) begin : g_last
      always_ff @(posedge queue_clk) begin
        stored_info <= arriving_info;
        stored_word <= arriving_word;
      end

      always_ff @(posedge clk) begin
        stored_granted <= queue_load[position] ? '0 : stored_granted | taken[position];
      end
    end else begin : g_inner
      logic from_behind;

      assign from_behind = queue_valid[position + 1];
      assign queue_from_behind[position] = from_behind;

      always_ff @(posedge queue_clk) begin
        stored_info <= from_behind ? queue_info[position + 1] : arriving_info;
        stored_word <= from_behind ? queue_word[position + 1] : arriving_word;
      end

      // a pair that moves up keeps the words it read ahead
      always_ff @(posedge clk) begin
        if (!queue_load[position]) begin
          stored_granted <= stored_granted | taken[position];
        end else if (from_behind) begin
          stored_granted <= queue_granted[position + 1] | taken[position + 1];
        end else begin
          stored_granted <= '0;
        end
      end
    end

    assign queue_info[position] = stored_info;
    assign queue_word[position] = stored_word;
    assign queue_granted[position] = stored_granted;
  end

  // issued slots
  always_ff @(posedge clk) begin
    if (reset) begin
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
    end else begin
      s5_valid <= queue_valid[0];
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid && s7.last;
    end
  end

  tex_clock_gate u_s5_gate (
    .clk(clk),
    .enable(queue_valid[0]),
    .scan_en(scan_en),
    .gated_clk(s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5.first <= head_first;
    s5.last <= !hold;
    s5.grant <= grant;
    s5.owner <= owner;
    s5.pick <= pick;
    s5.info <= queue_info[0];
  end

  tex_clock_gate u_s6_gate (
    .clk(clk),
    .enable(s5_valid),
    .scan_en(scan_en),
    .gated_clk(s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6 <= s5;
  end

  // allocation, lowest free entry first
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic found;
      found = 1'b0;
      allocated[bank] = '0;
      for (int index = 0; index < GROUP_MAX; index++) begin
        if (4 * index + bank < STAGING_DEPTH && !found && !busy[4 * index + bank]) begin
          allocated[bank] = GROUP_BITS'(index);
          found = 1'b1;
        end
      end
    end

    for (int entry = 0; entry < STAGING_DEPTH; entry++) begin
      next_entry_write[entry] = s6_valid && s6.grant[entry % 4] && allocated[entry % 4] == GROUP_BITS'(entry / 4);
      release_mask[entry] = (release_now[entry % 4][0] && s8_table[entry % 4][0] == GROUP_BITS'(entry / 4))
                            || (release_now[entry % 4][1] && s8_table[entry % 4][1] == GROUP_BITS'(entry / 4));
    end

    // a first slot copies inherited entries from the previous pair, whose last slot is one stage ahead,
    // and the entries read ahead for it; the tables of the pairs behind move up with it
    for (int bank = 0; bank < 4; bank++) begin
      for (int slot = 0; slot < 2; slot++) begin
        logic own;
        own = s6.grant[bank] && s6.owner[bank] == '0 && s6.pick[bank] == slot[0];
        if (s6.first && s6.info.inherit[bank][slot]) begin
          next_table[bank][slot] = s7_table[bank][s6.info.source[bank][slot]];
        end else if (own) begin
          next_table[bank][slot] = allocated[bank];
        end else if (s6.first) begin
          next_table[bank][slot] = s7_ahead_table[1][bank][slot];
        end else begin
          next_table[bank][slot] = s7_table[bank][slot];
        end

        for (int position = 1; position < GRANT_PAIRS; position++) begin
          logic early;
          int   behind;
          early = s6.grant[bank] && s6.owner[bank] == OWNER_BITS'(position) && s6.pick[bank] == slot[0];
          behind = s6.first && position < GRANT_PAIRS - 1 ? position + 1 : position;
          next_ahead_table[position][bank][slot] = early ? allocated[bank] : s7_ahead_table[behind][bank][slot];
        end
      end
    end
  end

  // busy entries of each bank, also counted so that no adder tree sits in front of the grant
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      busy_count <= '0;
      entry_write <= '0;
    end else begin
      busy <= (busy & ~release_mask) | next_entry_write;
      for (int bank = 0; bank < 4; bank++) begin
        busy_count[bank] <= busy_count[bank] + {3'd0, s6_valid && s6.grant[bank]}
                            - {3'd0, release_now[bank][0]} - {3'd0, release_now[bank][1]};
      end
      entry_write <= next_entry_write;
    end
  end

  tex_clock_gate u_s7_gate (
    .clk(clk),
    .enable(s6_valid),
    .scan_en(scan_en),
    .gated_clk(s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7 <= s6;
    s7_table <= next_table;
    s7_ahead_table <= next_ahead_table;
  end

  // read indices
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int texel = 0; texel < 4; texel++) begin
        logic [1:0] bank;
        logic       slot;
        bank = s7.info.request_bank[lane][texel];
        slot = lane == 1 && s7.info.second_slot[texel];
        read_entry[lane][texel] = {s7_table[bank][slot], bank};
        read_half[lane][texel] = s7.info.request_half[lane][texel];
      end
    end
  end

  // pair reading in cycle 9
  tex_clock_gate u_s8_gate (
    .clk(clk),
    .enable(s7_valid && s7.last),
    .scan_en(scan_en),
    .gated_clk(s8_clk)
  );

  always_ff @(posedge s8_clk) begin
    s8_slot_valid <= s7.info.slot_valid;
    s8_table <= s7_table;
  end

endmodule
