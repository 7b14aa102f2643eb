module tex_aligner
  import tex_pkg::*;
#(
  parameter int STAGING_DEPTH = 16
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
  output logic                            pair_issue,
  output logic [3:0]                      bank_read,
  output logic [3:0][7:0]                 bank_address,
  output logic [STAGING_DEPTH-1:0]        entry_write,
  output logic [1:0][3:0][ENTRY_BITS-1:0] read_entry,
  output logic [1:0][3:0]                 read_half
);

  localparam int GROUP_MAX = (STAGING_DEPTH + 3) / 4;

  // two word slots per bank, one per footprint
  typedef struct packed {
    logic [3:0][1:0]      slot_valid;
    logic [3:0][1:0]      inherit;
    logic [3:0][1:0]      source;
    logic [1:0][3:0][1:0] request_bank;
    logic [3:0]           second_slot;
    logic [1:0][3:0]      request_half;
  } pair_info_t;

  typedef struct packed {
    logic       first;
    logic       last;
    logic [3:0] grant;
    logic [3:0] pick;
    pair_info_t info;
  } slot_t;

  typedef logic [3:0][1:0][GROUP_BITS-1:0] table_t;

  function automatic int group_size(int bank);
    return (STAGING_DEPTH - bank + 3) / 4;
  endfunction

  logic [1:0][3:0]        lane_wants;
  logic [1:0][3:0][7:0]   lane_word;
  logic [3:0]             same_word;
  pair_info_t             next_info;
  logic [3:0][1:0][7:0]   next_word;

  logic                   s4_valid;
  logic                   s4_first;
  pair_info_t             s4_info;
  logic [3:0][1:0][7:0]   s4_word;
  logic [3:0][1:0]        s4_granted;

  logic [3:0][1:0]        need;
  logic [3:0][1:0]        left;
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
  logic                   s8_valid;
  logic [3:0][1:0]        s8_slot_valid;
  table_t                 s8_table;

  logic [STAGING_DEPTH-1:0] busy;
  logic [STAGING_DEPTH-1:0] release_mask;
  logic [STAGING_DEPTH-1:0] next_entry_write;
  logic [3:0][1:0]          release_now;
  logic [3:0][1:0]          release_next;
  logic [3:0][GROUP_BITS-1:0] allocated;
  table_t                   next_table;

  logic s4_clk;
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
      next_info.slot_valid[bank][0] = lane_wants[0][bank] || lane_wants[1][bank];
      next_info.slot_valid[bank][1] = lane_wants[0][bank] && lane_wants[1][bank] && !same_word[bank];
      next_word[bank][0] = lane_wants[0][bank] ? lane_word[0][bank] : lane_word[1][bank];
      next_word[bank][1] = lane_word[1][bank];
    end

    // temporal compare with the pair in the grant stage
    for (int bank = 0; bank < 4; bank++) begin
      for (int slot = 0; slot < 2; slot++) begin
        logic hit_first;
        logic hit_second;
        hit_first = s4_valid && s4_info.slot_valid[bank][0] && next_word[bank][slot] == s4_word[bank][0];
        hit_second = s4_valid && s4_info.slot_valid[bank][1] && next_word[bank][slot] == s4_word[bank][1];
        next_info.inherit[bank][slot] = next_info.slot_valid[bank][slot] && (hit_first || hit_second);
        next_info.source[bank][slot] = hit_second;
      end
    end

    next_info.request_bank = texel_bank;
    next_info.request_half = texel_half;
    // lane 1 slots
    for (int texel = 0; texel < 4; texel++) begin
      next_info.second_slot[texel] = next_info.slot_valid[texel_bank[1][texel]][1];
    end
  end

  // free entries at allocation, two cycles ahead
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [3:0] busy_count;
      logic [3:0] committed;
      logic [3:0] available;
      busy_count = 4'd0;
      for (int index = 0; index < GROUP_MAX; index++) begin
        if (4 * index + bank < STAGING_DEPTH) begin
          busy_count = busy_count + {3'd0, busy[4 * index + bank]};
        end
      end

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

      committed = busy_count + {3'd0, s6_valid && s6.grant[bank]} + {3'd0, s5_valid && s5.grant[bank]};
      available = 4'(group_size(bank)) + {3'd0, release_now[bank][0]} + {3'd0, release_now[bank][1]}
                  + {3'd0, release_next[bank][0]} + {3'd0, release_next[bank][1]};
      bank_free[bank] = committed < available;
    end
  end

  // grant, one word per bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int slot = 0; slot < 2; slot++) begin
        need[bank][slot] = s4_valid && s4_info.slot_valid[bank][slot] && !s4_info.inherit[bank][slot] && !s4_granted[bank][slot];
      end
      pick[bank] = !need[bank][0];
      grant[bank] = (need[bank][0] || need[bank][1]) && bank_free[bank];
      for (int slot = 0; slot < 2; slot++) begin
        left[bank][slot] = need[bank][slot] && !(grant[bank] && pick[bank] == slot[0]);
      end
      bank_address[bank] = s4_word[bank][pick[bank]];
    end
  end

  assign hold = |left;
  assign front_advance = !hold;
  assign pair_issue = s4_valid && !hold;
  assign bank_read = grant;

  // grant stage
  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
    end else if (front_advance) begin
      s4_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (front_advance) begin
      s4_first <= 1'b1;
      s4_granted <= '0;
    end else begin
      s4_first <= 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (grant[bank] && pick[bank] == slot[0]) begin
            s4_granted[bank][slot] <= 1'b1;
          end
        end
      end
    end
  end

  tex_clock_gate u_s4_gate (
    .clk(clk),
    .enable(front_advance && pair_valid),
    .scan_en(scan_en),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_info <= next_info;
    s4_word <= next_word;
  end

  // issued slots
  always_ff @(posedge clk) begin
    if (reset) begin
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid && s7.last;
    end
  end

  tex_clock_gate u_s5_gate (
    .clk(clk),
    .enable(s4_valid),
    .scan_en(scan_en),
    .gated_clk(s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5.first <= s4_first;
    s5.last <= !hold;
    s5.grant <= grant;
    s5.pick <= pick;
    s5.info <= s4_info;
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

    // a first slot copies inherited entries from the previous pair, whose last slot is one stage ahead
    for (int bank = 0; bank < 4; bank++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (s6.first) begin
          next_table[bank][slot] = s6.info.inherit[bank][slot] ? s7_table[bank][s6.info.source[bank][slot]] : allocated[bank];
        end else if (s6.grant[bank] && s6.pick[bank] == slot[0]) begin
          next_table[bank][slot] = allocated[bank];
        end else begin
          next_table[bank][slot] = s7_table[bank][slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      entry_write <= '0;
    end else begin
      busy <= (busy & ~release_mask) | next_entry_write;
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
