module tex_filter
  import tex_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            valid,
  input  logic [7:0]      weight_s,
  input  logic [7:0]      weight_t,
  input  logic [3:0][31:0] texel,
  output logic [31:0]     filtered
);

  logic            valid_s9;
  logic            valid_s10;
  logic [3:0][31:0] texel_s9;
  logic [7:0]      weight_s_s9;
  logic [7:0]      weight_t_s9;
  logic [31:0]     top_s10;
  logic [31:0]     bottom_s10;
  logic [7:0]      weight_t_s10;
  logic            s9_clk;
  logic            s10_clk;
  logic            s11_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_s9 <= 1'b0;
      valid_s10 <= 1'b0;
    end else begin
      valid_s9 <= valid;
      valid_s10 <= valid_s9;
    end
  end

  // filter input registers, the end of the staging read
  tex_clock_gate u_s9_gate (
    .clk(clk),
    .enable(valid),
    .scan_en(scan_en),
    .gated_clk(s9_clk)
  );

  always_ff @(posedge s9_clk) begin
    texel_s9 <= texel;
    weight_s_s9 <= weight_s;
    weight_t_s9 <= weight_t;
  end

  // horizontal lerps
  tex_clock_gate u_s10_gate (
    .clk(clk),
    .enable(valid_s9),
    .scan_en(scan_en),
    .gated_clk(s10_clk)
  );

  always_ff @(posedge s10_clk) begin
    top_s10 <= lerp_color(texel_s9[0], texel_s9[1], weight_s_s9);
    bottom_s10 <= lerp_color(texel_s9[2], texel_s9[3], weight_s_s9);
    weight_t_s10 <= weight_t_s9;
  end

  // vertical lerp
  tex_clock_gate u_s11_gate (
    .clk(clk),
    .enable(valid_s10),
    .scan_en(scan_en),
    .gated_clk(s11_clk)
  );

  always_ff @(posedge s11_clk) begin
    filtered <= lerp_color(top_s10, bottom_s10, weight_t_s10);
  end

endmodule
