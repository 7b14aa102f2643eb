module tex_fill_if
  import tex_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        ready_reset,
  input  logic        start,
  input  logic [7:0]  tag,
  input  logic [9:0]  count,
  input  logic [9:0]  start_address,
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [63:0] fill_data,
  output logic [3:0]  bank_write,
  output logic [7:0]  bank_address,
  output logic [63:0] bank_data,
  input  logic        status_ready,
  output logic        status_push,
  output logic [31:0] status_word
);

  logic        port_valid;
  logic        port_ready_seen;
  logic [63:0] port_data;
  logic        taken;
  logic        active;
  logic        reporting;
  logic [10:0] pending;
  logic [10:0] pending_next;
  logic [10:0] total;
  logic [9:0]  address;

  // port registers
  always_ff @(posedge clk) begin
    port_valid <= fill_valid;
    port_data <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_ready_seen <= 1'b0;
    end else begin
      port_ready_seen <= fill_ready;
    end
  end

  assign taken = port_valid && port_ready_seen;
  assign pending_next = pending - {10'd0, taken};

  // ready counts the word on the port as taken to avoid asking for more than the count
  always_ff @(posedge clk) begin
    if (ready_reset) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= active && pending_next > {10'd0, fill_ready};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      reporting <= 1'b0;
    end else begin
      active <= (active && pending_next != 11'd0) || start;
      reporting <= (reporting && !status_ready) || (active && pending_next == 11'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pending <= {count == 10'd0, count};
      total <= {count == 10'd0, count};
      address <= start_address;
    end else if (taken) begin
      pending <= pending_next;
      address <= address + 10'd1;
    end
  end

  // bank writes
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank] = taken && address[1:0] == bank[1:0];
    end
  end

  assign bank_address = address[9:2];
  assign bank_data = port_data;

  assign status_push = reporting && status_ready;
  assign status_word = {STATUS_FILL, 4'd0, tag, 5'd0, total};

endmodule
