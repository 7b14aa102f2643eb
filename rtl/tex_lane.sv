module tex_lane
  import tex_pkg::*;
#(
  parameter logic LANE = 1'b0
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   front_advance,
  input  logic [GRANT_PAIRS-1:0] queue_load,
  input  logic [GRANT_PAIRS-2:0] queue_from_behind,
  input  logic                   pair_issue,
  input  logic                   pair_valid,
  input  logic                   covered,
  input  logic [3:0]             column,
  input  logic [3:0]             row,
  input  logic [19:0]            coord_s,
  input  logic [19:0]            coord_t,
  input  texture_state_t         texture,
  input  color_plane_t [3:0]     color_plane,
  input  depth_plane_t           depth_plane,
  output logic                   pair_valid_s3,
  output logic                   request_valid_s3,
  output logic [3:0][1:0]        texel_bank_s3,
  output logic [3:0][7:0]        texel_word_s3,
  output logic [3:0]             texel_half_s3,
  output logic                   filter_valid_s8,
  output logic [7:0]             weight_s_s8,
  output logic [7:0]             weight_t_s8,
  output logic                   pixel_valid_s10,
  output logic [31:0]            color_s10,
  output logic [23:0]            depth_s10
);

  typedef struct packed {
    logic        covered;
    logic        textured;
    logic [15:0] weights;
    logic [55:0] pixel;
  } queued_t;

  // a channel's plane sum; the sums of the four channels form one packed array,
  // so that every reading of the RTL names its registers bit by bit, as synthesis does
  typedef logic signed [22:0] color_sum_t;

  logic [4:0]  pixel_x;
  logic [19:0] shifted_s;
  logic [19:0] shifted_t;
  logic [6:0]  width_mask;
  logic [6:0]  height_mask;
  logic [6:0]  column_first;
  logic [6:0]  column_second;
  logic [6:0]  row_first;
  logic [6:0]  row_second;
  color_sum_t [3:0] color_sum;
  logic signed [30:0] depth_sum;

  logic        valid_s2;
  logic        covered_s2;
  logic        textured_s2;
  logic [6:0]  column_first_s2;
  logic [6:0]  column_second_s2;
  logic [6:0]  row_first_s2;
  logic [6:0]  row_second_s2;
  logic [7:0]  weight_s_s2;
  logic [7:0]  weight_t_s2;
  color_sum_t [3:0] color_sum_s2;
  logic signed [30:0] depth_sum_s2;

  logic [3:0][7:0] texel_word_next;
  logic [3:0][1:0] texel_bank_next;
  logic [3:0]      texel_half_next;
  logic [31:0] color;
  logic [23:0] depth;
  logic [7:0]  row_offset [2];
  logic [4:0]  column_offset [2];

  logic        valid_s3;
  logic        covered_s3;
  logic        textured_s3;
  logic [7:0]  weight_s_s3;
  logic [7:0]  weight_t_s3;
  logic [31:0] color_s3;
  logic [23:0] depth_s3;

  logic        valid_s5;
  logic        valid_s6;
  logic        valid_s7;
  logic        valid_s8;
  logic        valid_s9;
  logic        valid_s10;
  logic        covered_s5;
  logic        covered_s6;
  logic        covered_s7;
  logic        covered_s8;
  logic        covered_s9;
  logic        covered_s10;
  logic        textured_s5;
  logic        textured_s6;
  logic        textured_s7;
  logic        textured_s8;
  logic [15:0] weights_s5;
  logic [15:0] weights_s6;
  logic [15:0] weights_s7;
  logic [15:0] weights_s8;
  queued_t     arriving;
  queued_t     queued [GRANT_PAIRS];
  logic [55:0] pixel_s5;
  logic [55:0] pixel_s6;
  logic [55:0] pixel_s7;
  logic [55:0] pixel_s8;
  logic [55:0] pixel_s9;
  logic [55:0] pixel_s10;

  logic s2_clk;
  logic s3_clk;
  logic s5_clk;
  logic s6_clk;
  logic s7_clk;
  logic s8_clk;
  logic s9_clk;
  logic s10_clk;

  // texel indices and weights
  assign pixel_x = {column, LANE};
  assign shifted_s = coord_s >> texture.lod;
  assign shifted_t = coord_t >> texture.lod;
  assign width_mask = 7'h7f >> (3'd7 - texture.log2_width);
  assign height_mask = 7'h7f >> (3'd7 - texture.log2_height);

  // the half-texel offset of 512 flips bit 9 and borrows from the integer part when bit 9 is clear
  assign column_first = (shifted_s[9] ? shifted_s[16:10] : shifted_s[16:10] - 7'd1) & width_mask;
  assign column_second = (shifted_s[9] ? shifted_s[16:10] + 7'd1 : shifted_s[16:10]) & width_mask;
  assign row_first = (shifted_t[9] ? shifted_t[16:10] : shifted_t[16:10] - 7'd1) & height_mask;
  assign row_second = (shifted_t[9] ? shifted_t[16:10] + 7'd1 : shifted_t[16:10]) & height_mask;

  // planes
  always_comb begin
    logic signed [5:0]  x_term;
    logic signed [4:0]  y_term;
    x_term = {1'b0, pixel_x};
    y_term = {1'b0, row};
    for (int channel = 0; channel < 4; channel++) begin
      logic signed [22:0] c0_term;
      logic signed [15:0] dx_term;
      logic signed [15:0] dy_term;
      c0_term = {7'd0, color_plane[channel].c0};
      dx_term = color_plane[channel].dx;
      dy_term = color_plane[channel].dy;
      color_sum[channel] = c0_term + dx_term * x_term + dy_term * y_term;
    end
    begin
      logic signed [30:0] z0_term;
      logic signed [23:0] dzdx_term;
      logic signed [23:0] dzdy_term;
      z0_term = {7'd0, depth_plane.z0};
      dzdx_term = depth_plane.dx;
      dzdy_term = depth_plane.dy;
      depth_sum = z0_term + dzdx_term * x_term + dzdy_term * y_term;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
    end else if (front_advance) begin
      valid_s2 <= pair_valid;
      valid_s3 <= valid_s2;
    end
  end

  tex_clock_gate u_s2_gate (
    .clk(clk),
    .enable(front_advance && pair_valid),
    .scan_en(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    covered_s2 <= covered;
    textured_s2 <= covered && texture.enable;
    column_first_s2 <= column_first;
    column_second_s2 <= column_second;
    row_first_s2 <= row_first;
    row_second_s2 <= row_second;
    weight_s_s2 <= {!shifted_s[9], shifted_s[8:2]};
    weight_t_s2 <= {!shifted_t[9], shifted_t[8:2]};
    color_sum_s2 <= color_sum;
    depth_sum_s2 <= depth_sum;
  end

  // word addresses and plane clamps
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      logic [6:0]  row_index;
      logic [6:0]  column_index;
      logic [10:0] row_shifted;
      row_index = index == 0 ? row_first_s2 : row_second_s2;
      column_index = index == 0 ? column_first_s2 : column_second_s2;
      row_shifted = {5'd0, row_index[6:1]} << (texture.log2_width - 3'd2);
      row_offset[index] = row_shifted[7:0];
      column_offset[index] = column_index[6:2];
    end

    for (int texel = 0; texel < 4; texel++) begin
      logic [6:0] column_index;
      logic [6:0] row_index;
      column_index = texel[0] ? column_second_s2 : column_first_s2;
      row_index = texel[1] ? row_second_s2 : row_first_s2;
      texel_word_next[texel] = texture.base + (row_offset[texel[1]] | {3'd0, column_offset[texel[0]]});
      texel_bank_next[texel] = {row_index[0], column_index[1]};
      texel_half_next[texel] = column_index[0];
    end

    for (int channel = 0; channel < 4; channel++) begin
      if (color_sum_s2[channel][22]) begin
        color[8 * channel +: 8] = 8'd0;
      end else if (|color_sum_s2[channel][21:16]) begin
        color[8 * channel +: 8] = 8'd255;
      end else begin
        color[8 * channel +: 8] = color_sum_s2[channel][15:8];
      end
    end

    if (depth_sum_s2[30]) begin
      depth = 24'd0;
    end else if (|depth_sum_s2[29:24]) begin
      depth = 24'hff_ffff;
    end else begin
      depth = depth_sum_s2[23:0];
    end
  end

  tex_clock_gate u_s3_gate (
    .clk(clk),
    .enable(front_advance && valid_s2),
    .scan_en(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    covered_s3 <= covered_s2;
    textured_s3 <= textured_s2;
    texel_word_s3 <= texel_word_next;
    texel_bank_s3 <= texel_bank_next;
    texel_half_s3 <= texel_half_next;
    weight_s_s3 <= weight_s_s2;
    weight_t_s3 <= weight_t_s2;
    color_s3 <= color;
    depth_s3 <= depth;
  end

  assign pair_valid_s3 = valid_s3;
  assign request_valid_s3 = valid_s3 && textured_s3;

  // pairs of the grant stage, the head at place 0
  assign arriving = '{covered: covered_s3, textured: textured_s3, weights: {weight_t_s3, weight_s_s3}, pixel: {depth_s3, color_s3}};

  for (genvar position = 0; position < GRANT_PAIRS; position++) begin : g_queue
    logic    queue_clk;
    queued_t stored;

    tex_clock_gate u_gate (
      .clk(clk),
      .enable(queue_load[position]),
      .scan_en(scan_en),
      .gated_clk(queue_clk)
    );

    if (position == GRANT_PAIRS - 1) begin : g_last
      always_ff @(posedge queue_clk) begin
        stored <= arriving;
      end
    end else begin : g_inner
      always_ff @(posedge queue_clk) begin
        stored <= queue_from_behind[position] ? queued[position + 1] : arriving;
      end
    end

    assign queued[position] = stored;
  end

  tex_clock_gate u_s5_gate (
    .clk(clk),
    .enable(pair_issue),
    .scan_en(scan_en),
    .gated_clk(s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    covered_s5 <= queued[0].covered;
    textured_s5 <= queued[0].textured;
    weights_s5 <= queued[0].weights;
    pixel_s5 <= queued[0].pixel;
  end

  // cycles 6 to 10
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_s5 <= 1'b0;
      valid_s6 <= 1'b0;
      valid_s7 <= 1'b0;
      valid_s8 <= 1'b0;
      valid_s9 <= 1'b0;
      valid_s10 <= 1'b0;
    end else begin
      valid_s5 <= pair_issue;
      valid_s6 <= valid_s5;
      valid_s7 <= valid_s6;
      valid_s8 <= valid_s7;
      valid_s9 <= valid_s8;
      valid_s10 <= valid_s9;
    end
  end

  tex_clock_gate u_s6_gate (
    .clk(clk),
    .enable(valid_s5),
    .scan_en(scan_en),
    .gated_clk(s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    covered_s6 <= covered_s5;
    textured_s6 <= textured_s5;
    weights_s6 <= weights_s5;
    pixel_s6 <= pixel_s5;
  end

  tex_clock_gate u_s7_gate (
    .clk(clk),
    .enable(valid_s6),
    .scan_en(scan_en),
    .gated_clk(s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    covered_s7 <= covered_s6;
    textured_s7 <= textured_s6;
    weights_s7 <= weights_s6;
    pixel_s7 <= pixel_s6;
  end

  tex_clock_gate u_s8_gate (
    .clk(clk),
    .enable(valid_s7),
    .scan_en(scan_en),
    .gated_clk(s8_clk)
  );

  always_ff @(posedge s8_clk) begin
    covered_s8 <= covered_s7;
    textured_s8 <= textured_s7;
    weights_s8 <= weights_s7;
    pixel_s8 <= pixel_s7;
  end

  assign filter_valid_s8 = valid_s8 && textured_s8;
  assign weight_s_s8 = weights_s8[7:0];
  assign weight_t_s8 = weights_s8[15:8];

  tex_clock_gate u_s9_gate (
    .clk(clk),
    .enable(valid_s8),
    .scan_en(scan_en),
    .gated_clk(s9_clk)
  );

  always_ff @(posedge s9_clk) begin
    covered_s9 <= covered_s8;
    pixel_s9 <= pixel_s8;
  end

  tex_clock_gate u_s10_gate (
    .clk(clk),
    .enable(valid_s9),
    .scan_en(scan_en),
    .gated_clk(s10_clk)
  );

  always_ff @(posedge s10_clk) begin
    covered_s10 <= covered_s9;
    pixel_s10 <= pixel_s9;
  end

  assign pixel_valid_s10 = valid_s10 && covered_s10;

  assign color_s10 = pixel_s10[31:0];
  assign depth_s10 = pixel_s10[55:32];

endmodule
