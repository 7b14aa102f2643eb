module tex_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset,
  output logic ready_reset
);

  logic [1:0] sync_n;
  logic       logic_n;

  // two-flop synchronizer
  always_ff @(posedge clk) begin
    sync_n <= {sync_n[0], rst_n};
  end

  // the logic follows the synchronizer a cycle later, so that the ready flops fall a cycle
  // before the logic enters reset and load again only after it has left
  always_ff @(posedge clk) begin
    logic_n <= sync_n[1];
  end

  assign reset = test_mode ? !rst_n : !logic_n;
  assign ready_reset = test_mode ? !rst_n : !(sync_n[1] && logic_n);

endmodule
