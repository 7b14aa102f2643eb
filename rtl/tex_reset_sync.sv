module tex_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset,
  output logic ready_reset
);

  logic [2:0] stage_n;

  always_ff @(posedge clk) begin
    stage_n <= {stage_n[1:0], rst_n};
  end

  // ready flops are cleared from the second stage on, a cycle before the logic enters reset,
  // and load again only once the third stage releases it
  assign reset = test_mode ? !rst_n : !stage_n[2];
  assign ready_reset = test_mode ? !rst_n : !(stage_n[1] && stage_n[2]);

endmodule
