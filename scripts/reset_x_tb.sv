module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LOW_EDGES = 12;
  localparam int HIGH_EDGES = 32;

  logic gpu_clk = 1'b0;
  logic rst_n = 1'b0;

  // data inputs stay X, because no control output may depend on data whose
  // valid is low
  logic [127:0] pkt_data = 'x;
  logic [63:0] fill_data = 'x;
  logic [63:0] tld_data = 'x;
  wire pkt_ready;
  wire sts_valid;
  wire [31:0] sts_data;
  wire fill_ready;
  wire tld_ready;
  wire tfl_valid;
  wire [63:0] tfl_data;
  wire [7:0] scan_out;

  zevio_tex dut (
    .gpu_clk(gpu_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .pkt_valid(1'b0),
    .pkt_ready(pkt_ready),
    .pkt_data(pkt_data),
    .sts_valid(sts_valid),
    .sts_ready(1'b1),
    .sts_data(sts_data),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .tld_valid(1'b0),
    .tld_ready(tld_ready),
    .tld_data(tld_data),
    .tfl_valid(tfl_valid),
    .tfl_ready(1'b1),
    .tfl_data(tfl_data)
  );

  always #0.5 gpu_clk = !gpu_clk;

  int failures = 0;
  int unknown_at_start = 0;
  int unknown[string];
  int wrong[string];

  function automatic void expect_value(input string name, input logic [7:0] value, input logic [7:0] expected,
                                       input string phase, input int edge_count);
    if ($isunknown(value)) begin
      failures++;
      unknown[name]++;
      if (failures <= 20)
        $display("reset_x: %s is %0b after %s edge %0d", name, value, phase, edge_count);
    end else if (value !== expected) begin
      failures++;
      wrong[name]++;
      if (failures <= 20)
        $display("reset_x: %s is %0b after %s edge %0d, expected %0b", name, value, phase, edge_count, expected);
    end
  endfunction

  // the readies are low after edge 3 of the reset and the valids after
  // edge 4, and after release the readies rise at edge 4
  task automatic check_outputs(input string phase, input int edge_count);
    logic ready_expected;
    ready_expected = phase == "release" && edge_count >= 4;
    if (phase == "release" || edge_count >= 3) begin
      expect_value("pkt_ready", pkt_ready, ready_expected, phase, edge_count);
      expect_value("fill_ready", fill_ready, 0, phase, edge_count);
      expect_value("tld_ready", tld_ready, 0, phase, edge_count);
    end
    if (phase == "release" || edge_count >= 4) begin
      expect_value("sts_valid", sts_valid, 0, phase, edge_count);
      expect_value("tfl_valid", tfl_valid, 0, phase, edge_count);
      expect_value("scan_out", scan_out, 0, phase, edge_count);
    end
  endtask

  // inputs change and outputs are sampled at the falling edge
  initial begin
    for (int edge_count = 1; edge_count <= LOW_EDGES; edge_count++) begin
      @(negedge gpu_clk);
      if (edge_count == 1)
        unknown_at_start = $countbits({pkt_ready, fill_ready, tld_ready, sts_valid, tfl_valid, scan_out}, 1'bx, 1'bz);
      check_outputs("reset", edge_count);
    end
    rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= HIGH_EDGES; edge_count++) begin
      @(negedge gpu_clk);
      check_outputs("release", edge_count);
    end

    $display("reset_x control bits unknown after edge 1: %0d of 13", unknown_at_start);
    $display("reset_x sts_data %s tfl_data %s", $isunknown(sts_data) ? "unknown" : "known",
             $isunknown(tfl_data) ? "unknown" : "known");
    foreach (unknown[name]) $display("reset_x unknown %s in %0d samples", name, unknown[name]);
    foreach (wrong[name]) $display("reset_x wrong %s in %0d samples", name, wrong[name]);
    if (failures != 0)
      $error("reset_x FAIL %0d control output samples unknown or wrong", failures);
    else
      $display("reset_x PASS %0d edges in reset, %0d after", LOW_EDGES, HIGH_EDGES);
    $finish;
  end

endmodule
