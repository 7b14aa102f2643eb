module tex_tile_ram #(
  parameter logic WRITE_TOP_BYTE = 1'b1
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        pixel_read,
  input  logic [6:0]  pixel_read_address,
  input  logic        command_read,
  input  logic [6:0]  command_read_address,
  output logic [63:0] read_data,
  input  logic        pixel_write,
  input  logic [6:0]  pixel_write_address,
  input  logic        pixel_write_half,
  input  logic [31:0] pixel_write_data,
  input  logic        command_write,
  input  logic [6:0]  command_write_address,
  input  logic [63:0] command_write_data
);

  logic        read_q;
  logic [6:0]  read_address_q;
  logic        read_pending;
  logic        write_q;
  logic [6:0]  write_address_q;
  logic [63:0] write_data_q;
  logic [3:0]  write_groups_q;
  logic [3:0]  pixel_groups;
  logic [63:0] write_mask;
  logic [63:0] ram_data;
  logic        write_clk;
  logic        read_clk;

  // mask groups, bits 23:0 and 31:24 of each half
  assign pixel_groups = pixel_write_half ? {WRITE_TOP_BYTE, 1'b1, 2'b00} : {2'b00, WRITE_TOP_BYTE, 1'b1};
  assign write_mask = {{8{write_groups_q[3]}}, {24{write_groups_q[2]}}, {8{write_groups_q[1]}}, {24{write_groups_q[0]}}};

  // macro inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
      read_pending <= 1'b0;
      write_q <= 1'b0;
    end else begin
      read_q <= pixel_read || command_read;
      read_pending <= read_q;
      write_q <= pixel_write || command_write;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_read || command_read) begin
      read_address_q <= command_read ? command_read_address : pixel_read_address;
    end
  end

  tex_clock_gate u_write_gate (
    .clk(clk),
    .enable(pixel_write || command_write),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address_q <= command_write ? command_write_address : pixel_write_address;
    write_data_q <= command_write ? command_write_data : {pixel_write_data, pixel_write_data};
    write_groups_q <= command_write ? 4'b1111 : pixel_groups;
  end

  fakeregfile_128x64 u_ram (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read_q),
    .wen_in(write_q),
    .raddr_in(read_address_q),
    .waddr_in(write_address_q),
    .wdata_in(write_data_q),
    .wmask_in(write_mask),
    .rdata_out(ram_data)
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
