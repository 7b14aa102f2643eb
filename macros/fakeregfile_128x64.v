module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:127];
  string instance_path;

  // a read and a write of one word at the same edge return the old word
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  // enabled cycles for the testbench
  initial begin
    instance_path = $sformatf("%m");
    tex_activity_pkg::enrol(instance_path);
  end

  always @(posedge wclk) begin
    if (wen_in)
      tex_activity_pkg::count(instance_path, 1'b1);
  end

  always @(posedge rclk) begin
    if (ren_in)
      tex_activity_pkg::count(instance_path, 1'b0);
  end

endmodule
