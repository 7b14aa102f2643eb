module tex_pkt_in
  import tex_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   ready_reset,
  input  logic                   scan_en,
  input  logic                   pkt_valid,
  output logic                   pkt_ready,
  input  logic [127:0]           pkt_data,
  input  logic                   front_advance,
  input  logic [GRANT_PAIRS-1:0] queue_load,
  input  logic [GRANT_PAIRS-2:0] queue_from_behind,
  input  logic                   pair_issue,
  input  logic                   grant_busy,
  output logic                   pair_valid,
  output logic [3:0]             pair_column,
  output logic [3:0]             pair_row,
  output logic [1:0]             pair_covered,
  output logic [1:0][19:0]       coord_s,
  output logic [1:0][19:0]       coord_t,
  output texture_state_t         texture,
  output color_plane_t [3:0]     color_plane,
  output depth_plane_t           depth_plane,
  output logic [6:0]             tile_word_s10,
  output logic                   tile_half_s10,
  output post_state_t            post_state_s10,
  input  logic [1:0]             post_busy,
  output logic                   fill_start,
  output logic                   tile_start,
  output logic [7:0]             command_tag,
  output logic [1:0]             tile_op,
  output logic [31:0]            tile_address,
  output logic [31:0]            clear_color,
  output logic [31:0]            clear_depth,
  output logic [9:0]             fill_count,
  output logic [9:0]             fill_address,
  input  logic                   status_ready,
  input  logic                   command_done,
  output logic                   malformed_push,
  output logic [31:0]            malformed_word
);

  // packet bits 127:114 and 95:0
  typedef struct packed {
    logic [3:0]  kind;
    logic [9:0]  head;
    logic [95:0] body;
  } packet_t;

  typedef struct packed {
    logic [3:0]  column;
    logic [3:0]  row;
    post_state_t state;
  } pair_info_t;

  function automatic logic is_command(input logic [3:0] kind);
    return kind == 4'd0 || kind > PACKET_FOG;
  endfunction

  logic        port_valid;
  logic        port_ready_seen;
  packet_t     port_packet;
  logic        port_accept;
  logic        port_command;
  logic        arrived;

  // two packets, one packed array so that every reading names its registers alike
  packet_t [1:0] skid;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_slot;
  logic        skid_push;
  logic        skid_pop;

  logic        s1_valid;
  packet_t     s1_packet;
  logic        s1_pair;
  logic        s1_state;
  logic        s1_fill;
  logic        s1_tile;
  logic        s1_malformed;
  logic        s1_open;
  logic        take_skid;
  logic        take_port;

  logic        command_pending;
  logic        command_pending_next;
  logic        command_started;
  logic        command_release;
  logic        pipe_busy;

  post_state_t post_state;
  pair_info_t  info [2:10];
  logic [3:2]  valid_front;
  logic [10:5] valid_chain;
  pair_info_t  queued [GRANT_PAIRS];

  // port registers
  always_ff @(posedge clk) begin
    port_valid <= pkt_valid;
    port_packet <= {pkt_data[127:114], pkt_data[95:0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_ready_seen <= 1'b0;
    end else begin
      port_ready_seen <= pkt_ready;
    end
  end

  assign arrived = port_valid && port_ready_seen;

  // decode
  assign s1_pair = s1_valid && s1_packet.kind == PACKET_PAIR;
  assign s1_state = s1_valid && !is_command(s1_packet.kind) && s1_packet.kind != PACKET_PAIR;
  assign s1_fill = s1_valid && s1_packet.kind == PACKET_FILL;
  assign s1_tile = s1_valid && s1_packet.kind == PACKET_TILE && s1_packet.head[1:0] != 2'd3;
  assign s1_malformed = s1_valid && is_command(s1_packet.kind) && !s1_fill && !s1_tile;

  // commands wait in stage 1 until the pipeline is empty and their status word is queued
  assign pipe_busy = |valid_front || grant_busy || |valid_chain || |post_busy;
  assign fill_start = s1_fill && !command_started && !pipe_busy;
  assign tile_start = s1_tile && !command_started && !pipe_busy;
  assign malformed_push = s1_malformed && status_ready;
  assign command_release = malformed_push || (command_started && command_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      command_started <= 1'b0;
      command_pending <= 1'b0;
    end else begin
      command_started <= (command_started || fill_start || tile_start) && !command_release;
      command_pending <= command_pending_next;
    end
  end

  assign command_pending_next = (command_pending && !command_release) || (arrived && is_command(port_packet.kind));

  // stage 1 and the skid buffer behind it
  assign s1_open = !s1_valid || ((s1_pair || s1_state) && front_advance) || command_release;
  assign take_skid = s1_open && skid_count != 2'd0;
  assign take_port = s1_open && skid_count == 2'd0 && arrived;
  assign skid_push = arrived && !take_port;
  assign skid_pop = take_skid;
  assign skid_slot = skid_count[1] || (skid_count[0] && !skid_pop);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      s1_valid <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (s1_open) begin
        s1_valid <= take_skid || take_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      skid[0] <= skid[1];
    end
    if (skid_push) begin
      skid[skid_slot] <= port_packet;
    end
    if (take_skid || take_port) begin
      s1_packet <= take_skid ? skid[0] : port_packet;
    end
  end

  // ready keeps room for the packet accepted now and one more, as if stage 1 took neither
  assign port_accept = pkt_valid && pkt_ready;
  assign port_command = port_accept && is_command(pkt_data[127:124]);

  always_ff @(posedge clk) begin
    if (ready_reset) begin
      pkt_ready <= 1'b0;
    end else begin
      pkt_ready <= !port_command && !command_pending_next && {1'b0, skid_count_next} + {2'd0, port_accept} <= 3'd1;
    end
  end

  // primitive state
  always_ff @(posedge clk) begin
    if (reset) begin
      texture <= '0;
      color_plane <= '0;
      depth_plane <= '0;
      post_state <= '0;
    end else if (s1_state && front_advance) begin
      case (s1_packet.kind)
        PACKET_TEXTURE: begin
          texture.base <= s1_packet.body[7:0];
          texture.log2_width <= s1_packet.body[10:8] < 3'd2 ? 3'd2 : s1_packet.body[10:8];
          texture.log2_height <= s1_packet.body[13:11] == 3'd0 ? 3'd1 : s1_packet.body[13:11];
          texture.lod <= s1_packet.body[15:14];
          texture.enable <= s1_packet.body[16];
          post_state.tex_enable <= s1_packet.body[16];
          post_state.modulate <= s1_packet.body[17];
        end
        PACKET_PLANE_RG: begin
          color_plane[0] <= s1_packet.body[47:0];
          color_plane[1] <= s1_packet.body[95:48];
        end
        PACKET_PLANE_BA: begin
          color_plane[2] <= s1_packet.body[47:0];
          color_plane[3] <= s1_packet.body[95:48];
        end
        PACKET_DEPTH: begin
          depth_plane <= s1_packet.body[71:0];
          post_state.depth_func <= s1_packet.body[74:72];
          post_state.depth_write <= s1_packet.body[75];
        end
        PACKET_FOG: begin
          post_state.fog_color <= s1_packet.body[31:0];
          post_state.fog_enable <= s1_packet.body[32];
          post_state.blend_enable <= s1_packet.body[33];
        end
        default: begin
        end
      endcase
    end
  end

  // fields for the lanes
  assign pair_valid = s1_pair;
  assign pair_column = s1_packet.head[9:6];
  assign pair_row = s1_packet.head[5:2];
  assign pair_covered = s1_packet.head[1:0];
  assign coord_s[0] = s1_packet.body[19:0];
  assign coord_t[0] = s1_packet.body[39:20];
  assign coord_s[1] = s1_packet.body[59:40];
  assign coord_t[1] = s1_packet.body[79:60];

  // fields for the command units
  assign command_tag = s1_packet.head[9:2];
  assign tile_op = s1_packet.head[1:0];
  assign clear_color = s1_packet.body[95:64];
  assign clear_depth = s1_packet.body[63:32];
  assign tile_address = s1_packet.body[31:0];
  assign fill_count = s1_packet.body[19:10];
  assign fill_address = s1_packet.body[9:0];
  assign malformed_word = {STATUS_MALFORMED, s1_packet.kind, s1_packet.head[9:2], 16'd0};

  // pair position and post state
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_front <= '0;
      valid_chain <= '0;
    end else begin
      if (front_advance) begin
        valid_front <= {valid_front[2], s1_pair};
      end
      valid_chain[10:5] <= {valid_chain[9:5], pair_issue};
    end
  end

  for (genvar stage = 2; stage <= 10; stage++) begin : g_chain
    if (stage == 4) begin : g_grant
      for (genvar position = 0; position < GRANT_PAIRS; position++) begin : g_queue
        logic       queue_clk;
        pair_info_t stored;

        tex_clock_gate u_gate (
          .clk(clk),
          .enable(queue_load[position]),
          .scan_en(scan_en),
          .gated_clk(queue_clk)
        );

        if (position == GRANT_PAIRS - 1) begin : g_last
          always_ff @(posedge queue_clk) begin
            stored <= info[3];
          end
        end else begin : g_inner
          always_ff @(posedge queue_clk) begin
            stored <= queue_from_behind[position] ? queued[position + 1] : info[3];
          end
        end

        assign queued[position] = stored;
      end

      assign info[stage] = queued[0];
    end else begin : g_stage
      logic       stage_load;
      logic       stage_clk;
      pair_info_t stored;

      if (stage == 2) begin : g_first
        assign stage_load = front_advance && s1_pair;
        always_ff @(posedge stage_clk) begin
          stored <= {pair_column, pair_row, post_state};
        end
      end else begin : g_next
        if (stage == 3) begin : g_front
          assign stage_load = front_advance && valid_front[2];
        end else if (stage == 5) begin : g_issue
          assign stage_load = pair_issue;
        end else begin : g_back
          assign stage_load = valid_chain[stage - 1];
        end
        always_ff @(posedge stage_clk) begin
          stored <= info[stage - 1];
        end
      end

      tex_clock_gate u_gate (
        .clk(clk),
        .enable(stage_load),
        .scan_en(scan_en),
        .gated_clk(stage_clk)
      );

      assign info[stage] = stored;
    end
  end

  assign tile_word_s10 = {info[10].row, info[10].column[3:1]};
  assign tile_half_s10 = info[10].column[0];
  assign post_state_s10 = info[10].state;

endmodule
