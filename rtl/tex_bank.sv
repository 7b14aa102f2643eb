module tex_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        read,
  input  logic [7:0]  read_address,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic        read_pending;
  logic [63:0] ram_data;
  logic        write_clk;
  logic        read_clk;

  // macro inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      enable_q <= read || write;
      write_q <= write;
      read_pending <= enable_q && !write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read || write) begin
      address_q <= write ? write_address : read_address;
    end
  end

  tex_clock_gate u_write_gate (
    .clk(clk),
    .enable(write),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= write_data;
  end

  fakeram_256x64 u_ram (
    .clk(clk),
    .ce_in(enable_q),
    .we_in(write_q),
    .addr_in(address_q),
    .wd_in(write_data_q),
    .rd_out(ram_data)
  );

  // read data register
  tex_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= ram_data;
  end

endmodule
