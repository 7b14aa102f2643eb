module zevio_tex
  import tex_pkg::*;
#(
  parameter int STAGING_DEPTH = 24
) (
  input  logic         gpu_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         pkt_valid,
  output logic         pkt_ready,
  input  logic [127:0] pkt_data,
  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [31:0]  sts_data,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [63:0]  fill_data,
  input  logic         tld_valid,
  output logic         tld_ready,
  input  logic [63:0]  tld_data,
  output logic         tfl_valid,
  input  logic         tfl_ready,
  output logic [63:0]  tfl_data
);

  logic reset;
  logic ready_reset;

  logic                   front_advance;
  logic [GRANT_PAIRS-1:0] queue_load;
  logic [GRANT_PAIRS-2:0] queue_from_behind;
  logic                   pair_issue;
  logic                   grant_busy;
  logic                   pair_valid;
  logic [3:0]             pair_column;
  logic [3:0]             pair_row;
  logic [1:0]             pair_covered;
  logic [1:0][19:0]       coord_s;
  logic [1:0][19:0]       coord_t;
  texture_state_t         texture;
  color_plane_t [3:0]     color_plane;
  depth_plane_t           depth_plane;
  logic [6:0]             tile_word_s10;
  logic                   tile_half_s10;
  post_state_t            post_state_s10;

  logic [1:0]           pair_valid_s3;
  logic [1:0]           request_valid_s3;
  logic [1:0][3:0][1:0] texel_bank_s3;
  logic [1:0][3:0][7:0] texel_word_s3;
  logic [1:0][3:0]      texel_half_s3;
  logic [1:0]           filter_valid_s8;
  logic [1:0][7:0]      weight_s_s8;
  logic [1:0][7:0]      weight_t_s8;
  logic [1:0]           pixel_valid_s10;
  logic [1:0][31:0]     color_s10;
  logic [1:0][23:0]     depth_s10;

  logic [3:0]                      bank_read;
  logic [3:0][7:0]                 bank_read_address;
  logic [3:0][63:0]                bank_data;
  logic [STAGING_DEPTH-1:0]        entry_write;
  logic [1:0][3:0][ENTRY_BITS-1:0] read_entry;
  logic [1:0][3:0]                 read_half;
  logic [1:0][3:0][31:0]           staging_data;
  logic [1:0][31:0]                filtered;

  logic [1:0]       tile_read;
  logic [1:0][6:0]  tile_read_address;
  logic [1:0]       color_write;
  logic [1:0]       depth_write;
  logic [1:0][6:0]  pixel_write_address;
  logic [1:0]       pixel_write_half;
  logic [1:0][31:0] color_write_data;
  logic [1:0][31:0] depth_write_data;
  logic [1:0]       post_busy;
  logic [3:0][63:0] tile_data;

  logic        fill_start;
  logic        tile_start;
  logic [7:0]  command_tag;
  logic [1:0]  tile_op;
  logic [31:0] tile_address;
  logic [31:0] clear_color;
  logic [31:0] clear_depth;
  logic [9:0]  fill_count;
  logic [9:0]  fill_address;
  logic [3:0]  fill_write;
  logic [7:0]  fill_write_address;
  logic [63:0] fill_write_data;
  logic [3:0]  command_read;
  logic [6:0]  command_read_address;
  logic [3:0]  command_write;
  logic [6:0]  command_write_address;
  logic [63:0] command_color_data;
  logic [63:0] command_depth_data;

  logic        status_ready;
  logic        command_done;
  logic        malformed_push;
  logic [31:0] malformed_word;
  logic        fill_status_push;
  logic [31:0] fill_status_word;
  logic        tile_status_push;
  logic [31:0] tile_status_word;

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

  tex_reset_sync u_reset_sync (
    .clk(gpu_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset(reset),
    .ready_reset(ready_reset)
  );

  tex_pkt_in u_pkt_in (
    .clk(gpu_clk),
    .reset(reset),
    .ready_reset(ready_reset),
    .scan_en(scan_en),
    .pkt_valid(pkt_valid),
    .pkt_ready(pkt_ready),
    .pkt_data(pkt_data),
    .front_advance(front_advance),
    .queue_load(queue_load),
    .queue_from_behind(queue_from_behind),
    .pair_issue(pair_issue),
    .grant_busy(grant_busy),
    .pair_valid(pair_valid),
    .pair_column(pair_column),
    .pair_row(pair_row),
    .pair_covered(pair_covered),
    .coord_s(coord_s),
    .coord_t(coord_t),
    .texture(texture),
    .color_plane(color_plane),
    .depth_plane(depth_plane),
    .tile_word_s10(tile_word_s10),
    .tile_half_s10(tile_half_s10),
    .post_state_s10(post_state_s10),
    .post_busy(post_busy),
    .fill_start(fill_start),
    .tile_start(tile_start),
    .command_tag(command_tag),
    .tile_op(tile_op),
    .tile_address(tile_address),
    .clear_color(clear_color),
    .clear_depth(clear_depth),
    .fill_count(fill_count),
    .fill_address(fill_address),
    .status_ready(status_ready),
    .command_done(command_done),
    .malformed_push(malformed_push),
    .malformed_word(malformed_word)
  );

  // lanes
  tex_lane #(
    .LANE(1'b0)
  ) u_lane0 (
    .clk(gpu_clk),
    .reset(reset),
    .scan_en(scan_en),
    .front_advance(front_advance),
    .queue_load(queue_load),
    .queue_from_behind(queue_from_behind),
    .pair_issue(pair_issue),
    .pair_valid(pair_valid),
    .covered(pair_covered[0]),
    .column(pair_column),
    .row(pair_row),
    .coord_s(coord_s[0]),
    .coord_t(coord_t[0]),
    .texture(texture),
    .color_plane(color_plane),
    .depth_plane(depth_plane),
    .pair_valid_s3(pair_valid_s3[0]),
    .request_valid_s3(request_valid_s3[0]),
    .texel_bank_s3(texel_bank_s3[0]),
    .texel_word_s3(texel_word_s3[0]),
    .texel_half_s3(texel_half_s3[0]),
    .filter_valid_s8(filter_valid_s8[0]),
    .weight_s_s8(weight_s_s8[0]),
    .weight_t_s8(weight_t_s8[0]),
    .pixel_valid_s10(pixel_valid_s10[0]),
    .color_s10(color_s10[0]),
    .depth_s10(depth_s10[0])
  );

  tex_lane #(
    .LANE(1'b1)
  ) u_lane1 (
    .clk(gpu_clk),
    .reset(reset),
    .scan_en(scan_en),
    .front_advance(front_advance),
    .queue_load(queue_load),
    .queue_from_behind(queue_from_behind),
    .pair_issue(pair_issue),
    .pair_valid(pair_valid),
    .covered(pair_covered[1]),
    .column(pair_column),
    .row(pair_row),
    .coord_s(coord_s[1]),
    .coord_t(coord_t[1]),
    .texture(texture),
    .color_plane(color_plane),
    .depth_plane(depth_plane),
    .pair_valid_s3(pair_valid_s3[1]),
    .request_valid_s3(request_valid_s3[1]),
    .texel_bank_s3(texel_bank_s3[1]),
    .texel_word_s3(texel_word_s3[1]),
    .texel_half_s3(texel_half_s3[1]),
    .filter_valid_s8(filter_valid_s8[1]),
    .weight_s_s8(weight_s_s8[1]),
    .weight_t_s8(weight_t_s8[1]),
    .pixel_valid_s10(pixel_valid_s10[1]),
    .color_s10(color_s10[1]),
    .depth_s10(depth_s10[1])
  );

  tex_aligner #(
    .STAGING_DEPTH(STAGING_DEPTH)
  ) u_aligner (
    .clk(gpu_clk),
    .reset(reset),
    .scan_en(scan_en),
    .pair_valid(pair_valid_s3[0]),
    .request_valid(request_valid_s3),
    .texel_bank(texel_bank_s3),
    .texel_word(texel_word_s3),
    .texel_half(texel_half_s3),
    .front_advance(front_advance),
    .queue_load(queue_load),
    .queue_from_behind(queue_from_behind),
    .pair_issue(pair_issue),
    .grant_busy(grant_busy),
    .bank_read(bank_read),
    .bank_address(bank_read_address),
    .entry_write(entry_write),
    .read_entry(read_entry),
    .read_half(read_half)
  );

  // texel banks
  tex_bank u_bank0 (
    .clk(gpu_clk),
    .reset(reset),
    .scan_en(scan_en),
    .read(bank_read[0]),
    .read_address(bank_read_address[0]),
    .write(fill_write[0]),
    .write_address(fill_write_address),
    .write_data(fill_write_data),
    .read_data(bank_data[0])
  );

  tex_bank u_bank1 (
    .clk(gpu_clk),
    .reset(reset),
    .scan_en(scan_en),
    .read(bank_read[1]),
    .read_address(bank_read_address[1]),
    .write(fill_write[1]),
    .write_address(fill_write_address),
    .write_data(fill_write_data),
    .read_data(bank_data[1])
  );

  tex_bank u_bank2 (
    .clk(gpu_clk),
    .reset(reset),
    .scan_en(scan_en),
    .read(bank_read[2]),
    .read_address(bank_read_address[2]),
    .write(fill_write[2]),
    .write_address(fill_write_address),
    .write_data(fill_write_data),
    .read_data(bank_data[2])
  );

  tex_bank u_bank3 (
    .clk(gpu_clk),
    .reset(reset),
    .scan_en(scan_en),
    .read(bank_read[3]),
    .read_address(bank_read_address[3]),
    .write(fill_write[3]),
    .write_address(fill_write_address),
    .write_data(fill_write_data),
    .read_data(bank_data[3])
  );

  tex_staging #(
    .STAGING_DEPTH(STAGING_DEPTH)
  ) u_staging (
    .clk(gpu_clk),
    .scan_en(scan_en),
    .entry_write(entry_write),
    .bank_data(bank_data),
    .read_entry(read_entry),
    .read_half(read_half),
    .read_data(staging_data)
  );

  // filters
  tex_filter u_filter0 (
    .clk(gpu_clk),
    .reset(reset),
    .scan_en(scan_en),
    .valid(filter_valid_s8[0]),
    .weight_s(weight_s_s8[0]),
    .weight_t(weight_t_s8[0]),
    .texel(staging_data[0]),
    .filtered(filtered[0])
  );

  tex_filter u_filter1 (
    .clk(gpu_clk),
    .reset(reset),
    .scan_en(scan_en),
    .valid(filter_valid_s8[1]),
    .weight_s(weight_s_s8[1]),
    .weight_t(weight_t_s8[1]),
    .texel(staging_data[1]),
    .filtered(filtered[1])
  );

  // post units
  tex_post u_post0 (
    .clk(gpu_clk),
    .reset(reset),
    .scan_en(scan_en),
    .pixel_valid(pixel_valid_s10[0]),
    .color(color_s10[0]),
    .depth(depth_s10[0]),
    .tile_word(tile_word_s10),
    .tile_half(tile_half_s10),
    .state(post_state_s10),
    .texel(filtered[0]),
    .color_read_data(tile_data[0]),
    .depth_read_data(tile_data[1]),
    .tile_read(tile_read[0]),
    .tile_read_address(tile_read_address[0]),
    .color_write(color_write[0]),
    .depth_write(depth_write[0]),
    .write_address(pixel_write_address[0]),
    .write_half(pixel_write_half[0]),
    .color_write_data(color_write_data[0]),
    .depth_write_data(depth_write_data[0]),
    .busy(post_busy[0])
  );

  tex_post u_post1 (
    .clk(gpu_clk),
    .reset(reset),
    .scan_en(scan_en),
    .pixel_valid(pixel_valid_s10[1]),
    .color(color_s10[1]),
    .depth(depth_s10[1]),
    .tile_word(tile_word_s10),
    .tile_half(tile_half_s10),
    .state(post_state_s10),
    .texel(filtered[1]),
    .color_read_data(tile_data[2]),
    .depth_read_data(tile_data[3]),
    .tile_read(tile_read[1]),
    .tile_read_address(tile_read_address[1]),
    .color_write(color_write[1]),
    .depth_write(depth_write[1]),
    .write_address(pixel_write_address[1]),
    .write_half(pixel_write_half[1]),
    .color_write_data(color_write_data[1]),
    .depth_write_data(depth_write_data[1]),
    .busy(post_busy[1])
  );

  // tile macros, in tile image order
  tex_tile_ram #(
    .WRITE_TOP_BYTE(1'b1)
  ) u_color0 (
    .clk(gpu_clk),
    .reset(reset),
    .scan_en(scan_en),
    .pixel_read(tile_read[0]),
    .pixel_read_address(tile_read_address[0]),
    .command_read(command_read[0]),
    .command_read_address(command_read_address),
    .read_data(tile_data[0]),
    .pixel_write(color_write[0]),
    .pixel_write_address(pixel_write_address[0]),
    .pixel_write_half(pixel_write_half[0]),
    .pixel_write_data(color_write_data[0]),
    .command_write(command_write[0]),
    .command_write_address(command_write_address),
    .command_write_data(command_color_data)
  );

  tex_tile_ram #(
    .WRITE_TOP_BYTE(1'b0)
  ) u_depth0 (
    .clk(gpu_clk),
    .reset(reset),
    .scan_en(scan_en),
    .pixel_read(tile_read[0]),
    .pixel_read_address(tile_read_address[0]),
    .command_read(command_read[1]),
    .command_read_address(command_read_address),
    .read_data(tile_data[1]),
    .pixel_write(depth_write[0]),
    .pixel_write_address(pixel_write_address[0]),
    .pixel_write_half(pixel_write_half[0]),
    .pixel_write_data(depth_write_data[0]),
    .command_write(command_write[1]),
    .command_write_address(command_write_address),
    .command_write_data(command_depth_data)
  );

  tex_tile_ram #(
    .WRITE_TOP_BYTE(1'b1)
  ) u_color1 (
    .clk(gpu_clk),
    .reset(reset),
    .scan_en(scan_en),
    .pixel_read(tile_read[1]),
    .pixel_read_address(tile_read_address[1]),
    .command_read(command_read[2]),
    .command_read_address(command_read_address),
    .read_data(tile_data[2]),
    .pixel_write(color_write[1]),
    .pixel_write_address(pixel_write_address[1]),
    .pixel_write_half(pixel_write_half[1]),
    .pixel_write_data(color_write_data[1]),
    .command_write(command_write[2]),
    .command_write_address(command_write_address),
    .command_write_data(command_color_data)
  );

  tex_tile_ram #(
    .WRITE_TOP_BYTE(1'b0)
  ) u_depth1 (
    .clk(gpu_clk),
    .reset(reset),
    .scan_en(scan_en),
    .pixel_read(tile_read[1]),
    .pixel_read_address(tile_read_address[1]),
    .command_read(command_read[3]),
    .command_read_address(command_read_address),
    .read_data(tile_data[3]),
    .pixel_write(depth_write[1]),
    .pixel_write_address(pixel_write_address[1]),
    .pixel_write_half(pixel_write_half[1]),
    .pixel_write_data(depth_write_data[1]),
    .command_write(command_write[3]),
    .command_write_address(command_write_address),
    .command_write_data(command_depth_data)
  );

  tex_tile_if u_tile_if (
    .clk(gpu_clk),
    .reset(reset),
    .ready_reset(ready_reset),
    .scan_en(scan_en),
    .start(tile_start),
    .op(tile_op),
    .tag(command_tag),
    .tile_address(tile_address),
    .clear_color(clear_color),
    .clear_depth(clear_depth),
    .tld_valid(tld_valid),
    .tld_ready(tld_ready),
    .tld_data(tld_data),
    .tfl_valid(tfl_valid),
    .tfl_ready(tfl_ready),
    .tfl_data(tfl_data),
    .read_enable(command_read),
    .read_address(command_read_address),
    .read_data(tile_data),
    .write_enable(command_write),
    .write_address(command_write_address),
    .color_write_data(command_color_data),
    .depth_write_data(command_depth_data),
    .status_ready(status_ready),
    .status_push(tile_status_push),
    .status_word(tile_status_word)
  );

  tex_fill_if u_fill_if (
    .clk(gpu_clk),
    .reset(reset),
    .ready_reset(ready_reset),
    .start(fill_start),
    .tag(command_tag),
    .count(fill_count),
    .start_address(fill_address),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .bank_write(fill_write),
    .bank_address(fill_write_address),
    .bank_data(fill_write_data),
    .status_ready(status_ready),
    .status_push(fill_status_push),
    .status_word(fill_status_word)
  );

  tex_status u_status (
    .clk(gpu_clk),
    .ready_reset(ready_reset),
    .malformed_push(malformed_push),
    .malformed_word(malformed_word),
    .fill_push(fill_status_push),
    .fill_word(fill_status_word),
    .tile_push(tile_status_push),
    .tile_word(tile_status_word),
    .push_ready(status_ready),
    .command_done(command_done),
    .sts_valid(sts_valid),
    .sts_ready(sts_ready),
    .sts_data(sts_data)
  );

endmodule
