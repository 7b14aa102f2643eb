module tex_staging
  import tex_pkg::*;
#(
  parameter int STAGING_DEPTH = 24
) (
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic [STAGING_DEPTH-1:0]        entry_write,
  input  logic [3:0][63:0]                bank_data,
  input  logic [1:0][3:0][ENTRY_BITS-1:0] read_entry,
  input  logic [1:0][3:0]                 read_half,
  output logic [1:0][3:0][31:0]           read_data
);

  logic [STAGING_DEPTH-1:0][63:0]  entry;
  logic [1:0][3:0][ENTRY_BITS-1:0] read_entry_q;
  logic [1:0][3:0]                 read_half_q;

  // entries, each written only from its own bank
  for (genvar index = 0; index < STAGING_DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [63:0] stored;

    tex_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[index]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= bank_data[index % 4];
    end

    assign entry[index] = stored;
  end

  // read ports
  always_ff @(posedge clk) begin
    read_entry_q <= read_entry;
    read_half_q <= read_half;
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int texel = 0; texel < 4; texel++) begin
        read_data[lane][texel] = 32'd0;
        for (int index = 0; index < STAGING_DEPTH; index++) begin
          if (read_entry_q[lane][texel] == ENTRY_BITS'(index)) begin
            read_data[lane][texel] = read_half_q[lane][texel] ? entry[index][63:32] : entry[index][31:0];
          end
        end
      end
    end
  end

endmodule
