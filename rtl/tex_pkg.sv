package tex_pkg;

  // packet types, bits 127:124
  localparam logic [3:0] PACKET_PAIR = 4'd1;
  localparam logic [3:0] PACKET_TEXTURE = 4'd2;
  localparam logic [3:0] PACKET_PLANE_RG = 4'd3;
  localparam logic [3:0] PACKET_PLANE_BA = 4'd4;
  localparam logic [3:0] PACKET_DEPTH = 4'd5;
  localparam logic [3:0] PACKET_FOG = 4'd6;
  localparam logic [3:0] PACKET_TILE = 4'd8;
  localparam logic [3:0] PACKET_FILL = 4'd9;

  // tile command operations
  localparam logic [1:0] TILE_LOAD = 2'd0;
  localparam logic [1:0] TILE_FLUSH = 2'd1;
  localparam logic [1:0] TILE_CLEAR = 2'd2;

  // status codes
  localparam logic [3:0] STATUS_FILL = 4'd1;
  localparam logic [3:0] STATUS_LOAD = 4'd2;
  localparam logic [3:0] STATUS_FLUSH = 4'd3;
  localparam logic [3:0] STATUS_CLEAR = 4'd4;
  localparam logic [3:0] STATUS_MALFORMED = 4'd15;

  // depth functions
  localparam logic [2:0] DEPTH_ALWAYS = 3'd0;
  localparam logic [2:0] DEPTH_LESS = 3'd1;
  localparam logic [2:0] DEPTH_EQUAL = 3'd2;
  localparam logic [2:0] DEPTH_LESS_EQUAL = 3'd3;
  localparam logic [2:0] DEPTH_GREATER = 3'd4;
  localparam logic [2:0] DEPTH_NOT_EQUAL = 3'd5;
  localparam logic [2:0] DEPTH_GREATER_EQUAL = 3'd6;
  localparam logic [2:0] DEPTH_NEVER = 3'd7;

  // staging entry e is written from bank e % 4 only
  localparam int GROUP_BITS = 3;
  localparam int ENTRY_BITS = GROUP_BITS + 2;

  // pairs held in the grant stage, the head pair and those that read ahead behind it
  localparam int GRANT_PAIRS = 3;

  typedef struct packed {
    logic [7:0] base;
    logic [2:0] log2_width;
    logic [2:0] log2_height;
    logic [1:0] lod;
    logic       enable;
  } texture_state_t;

  typedef struct packed {
    logic [15:0] dy;
    logic [15:0] dx;
    logic [15:0] c0;
  } color_plane_t;

  typedef struct packed {
    logic [23:0] dy;
    logic [23:0] dx;
    logic [23:0] z0;
  } depth_plane_t;

  typedef struct packed {
    logic        tex_enable;
    logic        modulate;
    logic [31:0] fog_color;
    logic        fog_enable;
    logic        blend_enable;
    logic [2:0]  depth_func;
    logic        depth_write;
  } post_state_t;

  // (a * (256 - w) + b * w + 128) >> 8, computed as (a * 256 + (b - a) * w + 128) >> 8
  function automatic logic [7:0] lerp(input logic [7:0] a, input logic [7:0] b, input logic [7:0] w);
    logic signed [8:0]  delta;
    logic signed [8:0]  weight;
    logic signed [17:0] step;
    logic [17:0]        sum;
    delta = {1'b0, b} - {1'b0, a};
    weight = {1'b0, w};
    step = delta * weight;
    sum = step + {2'b00, a, 8'h80};
    return sum[15:8];
  endfunction

  function automatic logic [31:0] lerp_color(input logic [31:0] a, input logic [31:0] b, input logic [7:0] w);
    logic [31:0] result;
    for (int channel = 0; channel < 4; channel++) begin
      result[8 * channel +: 8] = lerp(a[8 * channel +: 8], b[8 * channel +: 8], w);
    end
    return result;
  endfunction

endpackage
