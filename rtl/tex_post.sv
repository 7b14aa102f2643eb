module tex_post
  import tex_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        pixel_valid,
  input  logic [31:0] color,
  input  logic [23:0] depth,
  input  logic [6:0]  tile_word,
  input  logic        tile_half,
  input  post_state_t state,
  input  logic [31:0] texel,
  input  logic [63:0] color_read_data,
  input  logic [63:0] depth_read_data,
  output logic        tile_read,
  output logic [6:0]  tile_read_address,
  output logic        color_write,
  output logic        depth_write,
  output logic [6:0]  write_address,
  output logic        write_half,
  output logic [31:0] color_write_data,
  output logic [31:0] depth_write_data,
  output logic        busy
);

  logic        valid_s11;
  logic [31:0] color_s11;
  logic [23:0] depth_s11;
  logic [7:0]  pixel_s11;
  post_state_t state_s11;

  logic [31:0] source;
  logic        valid_s12;
  logic [31:0] source_s12;
  logic [23:0] depth_s12;
  logic [7:0]  pixel_s12;
  logic [31:0] fog_color_s12;
  logic        fog_enable_s12;
  logic        blend_enable_s12;
  logic [2:0]  depth_func_s12;
  logic        depth_write_s12;

  logic [31:0] fogged;
  logic        valid_s13;
  logic [31:0] source_s13;
  logic [8:0]  alpha_inverse_s13;
  logic [23:0] depth_s13;
  logic [7:0]  pixel_s13;
  logic        blend_enable_s13;
  logic [2:0]  depth_func_s13;
  logic        depth_write_s13;
  logic [2:0]  match_s13;

  logic [31:0] tile_color;
  logic [23:0] tile_depth;
  logic [31:0] destination;
  logic [23:0] stored_depth;
  logic [31:0] blended;
  logic        pass;

  logic        color_written_s14;
  logic        depth_written_s14;
  logic [7:0]  pixel_s14;
  logic [31:0] color_s14;
  logic [23:0] depth_s14;
  logic        color_written_s15;
  logic        depth_written_s15;
  logic [7:0]  pixel_s15;
  logic [31:0] color_s15;
  logic [23:0] depth_s15;
  logic        color_written_s16;
  logic        depth_written_s16;
  logic [31:0] color_s16;
  logic [23:0] depth_s16;

  logic s11_clk;
  logic s12_clk;
  logic s13_clk;
  logic s14_clk;
  logic s15_clk;
  logic s16_clk;

  function automatic logic [7:0] modulate(input logic [7:0] texel_channel, input logic [7:0] color_channel);
    logic [15:0] product;
    product = texel_channel * color_channel + 16'd128;
    return product[15:8];
  endfunction

  // the stored color arrives late through the forwarding mux, so it is multiplied directly, not differenced first
  function automatic logic [7:0] blend(input logic [7:0] stored, input logic [7:0] incoming, input logic [7:0] alpha,
                                       input logic [8:0] alpha_inverse);
    logic [16:0] sum;
    sum = stored * alpha_inverse + incoming * alpha + 17'd128;
    return sum[15:8];
  endfunction

  function automatic logic depth_test(input logic [2:0] func, input logic [23:0] incoming, input logic [23:0] stored);
    logic result;
    case (func)
      DEPTH_ALWAYS:        result = 1'b1;
      DEPTH_LESS:          result = incoming < stored;
      DEPTH_EQUAL:         result = incoming == stored;
      DEPTH_LESS_EQUAL:    result = incoming <= stored;
      DEPTH_GREATER:       result = incoming > stored;
      DEPTH_NOT_EQUAL:     result = incoming != stored;
      DEPTH_GREATER_EQUAL: result = incoming >= stored;
      DEPTH_NEVER:         result = 1'b0;
    endcase
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_s11 <= 1'b0;
      valid_s12 <= 1'b0;
      valid_s13 <= 1'b0;
      color_written_s14 <= 1'b0;
      depth_written_s14 <= 1'b0;
      color_written_s15 <= 1'b0;
      depth_written_s15 <= 1'b0;
      color_written_s16 <= 1'b0;
      depth_written_s16 <= 1'b0;
    end else begin
      valid_s11 <= pixel_valid;
      valid_s12 <= valid_s11;
      valid_s13 <= valid_s12;
      color_written_s14 <= color_write;
      depth_written_s14 <= depth_write;
      color_written_s15 <= color_written_s14;
      depth_written_s15 <= depth_written_s14;
      color_written_s16 <= color_written_s15;
      depth_written_s16 <= depth_written_s15;
    end
  end

  assign busy = valid_s11 || valid_s12 || valid_s13 || color_written_s14 || depth_written_s14;

  // tile read
  assign tile_read = pixel_valid;
  assign tile_read_address = tile_word;

  tex_clock_gate u_s11_gate (
    .clk(clk),
    .enable(pixel_valid),
    .scan_en(scan_en),
    .gated_clk(s11_clk)
  );

  always_ff @(posedge s11_clk) begin
    color_s11 <= color;
    depth_s11 <= depth;
    pixel_s11 <= {tile_word, tile_half};
    state_s11 <= state;
  end

  // modulate
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      if (!state_s11.tex_enable) begin
        source[8 * channel +: 8] = color_s11[8 * channel +: 8];
      end else if (state_s11.modulate) begin
        source[8 * channel +: 8] = modulate(texel[8 * channel +: 8], color_s11[8 * channel +: 8]);
      end else begin
        source[8 * channel +: 8] = texel[8 * channel +: 8];
      end
    end
  end

  tex_clock_gate u_s12_gate (
    .clk(clk),
    .enable(valid_s11),
    .scan_en(scan_en),
    .gated_clk(s12_clk)
  );

  always_ff @(posedge s12_clk) begin
    source_s12 <= source;
    depth_s12 <= depth_s11;
    pixel_s12 <= pixel_s11;
    fog_color_s12 <= state_s11.fog_color;
    fog_enable_s12 <= state_s11.fog_enable;
    blend_enable_s12 <= state_s11.blend_enable;
    depth_func_s12 <= state_s11.depth_func;
    depth_write_s12 <= state_s11.depth_write;
  end

  // fog and forwarding compares
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      fogged[8 * channel +: 8] = fog_enable_s12 ? lerp(source_s12[8 * channel +: 8], fog_color_s12[8 * channel +: 8], depth_s12[23:16])
                                                : source_s12[8 * channel +: 8];
    end
    fogged[31:24] = source_s12[31:24];
  end

  tex_clock_gate u_s13_gate (
    .clk(clk),
    .enable(valid_s12),
    .scan_en(scan_en),
    .gated_clk(s13_clk)
  );

  always_ff @(posedge s13_clk) begin
    source_s13 <= fogged;
    alpha_inverse_s13 <= 9'd256 - {1'b0, source_s12[31:24]};
    depth_s13 <= depth_s12;
    pixel_s13 <= pixel_s12;
    blend_enable_s13 <= blend_enable_s12;
    depth_func_s13 <= depth_func_s12;
    depth_write_s13 <= depth_write_s12;
    match_s13 <= {pixel_s12 == pixel_s15, pixel_s12 == pixel_s14, pixel_s12 == pixel_s13};
  end

  // the newest pending write to the pixel replaces the tile data
  assign tile_color = pixel_s13[0] ? color_read_data[63:32] : color_read_data[31:0];
  assign tile_depth = pixel_s13[0] ? depth_read_data[55:32] : depth_read_data[23:0];

  always_comb begin
    if (match_s13[0] && color_written_s14) begin
      destination = color_s14;
    end else if (match_s13[1] && color_written_s15) begin
      destination = color_s15;
    end else if (match_s13[2] && color_written_s16) begin
      destination = color_s16;
    end else begin
      destination = tile_color;
    end

    if (match_s13[0] && depth_written_s14) begin
      stored_depth = depth_s14;
    end else if (match_s13[1] && depth_written_s15) begin
      stored_depth = depth_s15;
    end else if (match_s13[2] && depth_written_s16) begin
      stored_depth = depth_s16;
    end else begin
      stored_depth = tile_depth;
    end

    for (int channel = 0; channel < 4; channel++) begin
      blended[8 * channel +: 8] = blend(destination[8 * channel +: 8], source_s13[8 * channel +: 8], source_s13[31:24], alpha_inverse_s13);
    end

    pass = depth_test(depth_func_s13, depth_s13, stored_depth);
  end

  assign color_write = valid_s13 && pass;
  assign depth_write = valid_s13 && pass && depth_write_s13;
  assign write_address = pixel_s13[7:1];
  assign write_half = pixel_s13[0];
  assign color_write_data = blend_enable_s13 ? blended : source_s13;
  assign depth_write_data = {8'd0, depth_s13};

  // pending writes for forwarding
  tex_clock_gate u_s14_gate (
    .clk(clk),
    .enable(valid_s13),
    .scan_en(scan_en),
    .gated_clk(s14_clk)
  );

  always_ff @(posedge s14_clk) begin
    pixel_s14 <= pixel_s13;
    color_s14 <= color_write_data;
    depth_s14 <= depth_s13;
  end

  tex_clock_gate u_s15_gate (
    .clk(clk),
    .enable(color_written_s14 || depth_written_s14),
    .scan_en(scan_en),
    .gated_clk(s15_clk)
  );

  always_ff @(posedge s15_clk) begin
    pixel_s15 <= pixel_s14;
    color_s15 <= color_s14;
    depth_s15 <= depth_s14;
  end

  tex_clock_gate u_s16_gate (
    .clk(clk),
    .enable(color_written_s15 || depth_written_s15),
    .scan_en(scan_en),
    .gated_clk(s16_clk)
  );

  always_ff @(posedge s16_clk) begin
    color_s16 <= color_s15;
    depth_s16 <= depth_s15;
  end

endmodule
