module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] memory [0:255];
  string instance_path;

  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

  // enabled cycles for the testbench
  initial begin
    instance_path = $sformatf("%m");
    tex_activity_pkg::enrol(instance_path);
  end

  always @(posedge clk) begin
    if (ce_in && we_in)
      tex_activity_pkg::count(instance_path, 1'b1);
    if (ce_in && !we_in)
      tex_activity_pkg::count(instance_path, 1'b0);
  end

endmodule
