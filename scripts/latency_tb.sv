module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PAIRS = 600;
  localparam int PACKET_LIMIT = 4000;

  logic gpu_clk = 1'b0;
  logic rst_n = 1'b0;
  logic pkt_valid = 1'b0;
  logic [127:0] pkt_data = '0;
  wire pkt_ready;
  wire sts_valid;
  wire [31:0] sts_data;
  wire fill_ready;
  wire tld_ready;
  wire tfl_valid;
  wire [63:0] tfl_data;
  wire [7:0] scan_out;
  logic fill_valid = 1'b0;
  logic [63:0] fill_data = '0;

  zevio_tex dut (
    .gpu_clk(gpu_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .pkt_valid(pkt_valid),
    .pkt_ready(pkt_ready),
    .pkt_data(pkt_data),
    .sts_valid(sts_valid),
    .sts_ready(1'b1),
    .sts_data(sts_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .tld_valid(1'b0),
    .tld_ready(tld_ready),
    .tld_data(64'd0),
    .tfl_valid(tfl_valid),
    .tfl_ready(1'b1),
    .tfl_data(tfl_data)
  );

  always #0.5 gpu_clk = !gpu_clk;

  // packets
  function automatic logic [127:0] fill_command(input int count);
    logic [127:0] packet;
    packet = '0;
    packet[127:124] = 4'd9;
    packet[19:10] = 10'(count);
    return packet;
  endfunction

  function automatic logic [127:0] texture_state();
    logic [127:0] packet;
    packet = '0;
    packet[127:124] = 4'd2;
    packet[10:8] = 3'd6;
    packet[13:11] = 3'd5;
    packet[16] = 1'b1;
    return packet;
  endfunction

  // 2:1 minification, from even base columns alone or from odd ones right
  // behind a pair, the densest conflict-free stream
  function automatic logic [127:0] pair(input int index, input int odd);
    logic [127:0] packet;
    int column;
    column = index % 16;
    packet = '0;
    packet[127:124] = 4'd1;
    packet[123:120] = 4'(column);
    packet[119:116] = 4'd3;
    packet[115:114] = 2'b11;
    packet[19:0] = 20'((4 * index + odd) * 1024 + 512);
    packet[39:20] = 20'(6 * 1024 + 512);
    packet[59:40] = 20'((4 * index + 2 + odd) * 1024 + 512);
    packet[79:60] = 20'(6 * 1024 + 512);
    return packet;
  endfunction

  function automatic logic [127:0] conflict_pair(input int index);
    logic [127:0] packet;
    packet = pair(index, 0);
    packet[59:40] = 20'((4 * index + 16) * 1024 + 512);
    return packet;
  endfunction

  // accept and write times, sampled at the falling edge ahead of the
  // rising edge that transfers, to stay clear of races with the design
  longint cycle = 0;
  longint accepted[2][$];
  longint held_at_accept[2][$];
  longint held = 0;
  longint worst_unheld = 0;
  longint worst = 0;
  longint worst_conflict = 0;
  bit conflicts = 1'b0;
  int written = 0;
  int limit = 22;

  function automatic void note(input longint latency, input longint held_since);
    if (latency - held_since > worst_unheld) worst_unheld = latency - held_since;
    if (conflicts) begin
      if (latency > worst_conflict) worst_conflict = latency;
    end else if (latency > worst) begin
      worst = latency;
    end
  endfunction

  always @(negedge gpu_clk) begin
    cycle++;
    if (!pkt_ready) held++;
    if (pkt_valid && pkt_ready && pkt_data[127:124] == 4'd1) begin
      accepted[0].push_back(cycle);
      accepted[1].push_back(cycle);
      held_at_accept[0].push_back(held);
      held_at_accept[1].push_back(held);
    end
    if (dut.u_color0.u_ram.wen_in && accepted[0].size() > 0) begin
      note(cycle - accepted[0][0], held - held_at_accept[0][0]);
      void'(accepted[0].pop_front());
      void'(held_at_accept[0].pop_front());
      written++;
    end
    if (dut.u_color1.u_ram.wen_in && accepted[1].size() > 0) begin
      note(cycle - accepted[1][0], held - held_at_accept[1][0]);
      void'(accepted[1].pop_front());
      void'(held_at_accept[1].pop_front());
      written++;
    end
  end

  task automatic send(input logic [127:0] packet);
    @(negedge gpu_clk);
    pkt_data = packet;
    pkt_valid = 1'b1;
    while (!pkt_ready) @(negedge gpu_clk);
    @(posedge gpu_clk);
  endtask

  task automatic idle(input int cycles);
    @(negedge gpu_clk);
    pkt_valid = 1'b0;
    fill_valid = 1'b0;
    repeat (cycles) @(negedge gpu_clk);
  endtask

  initial begin
    void'($value$plusargs("limit=%d", limit));
    repeat (8) @(negedge gpu_clk);
    rst_n = 1'b1;
    idle(8);

    // texture
    send(fill_command(256));
    idle(1);
    for (int word = 0; word < 256; word++) begin
      fill_data = {32'(word * 2 + 1), 32'(word * 2)};
      fill_valid = 1'b1;
      while (!fill_ready) @(negedge gpu_clk);
      @(negedge gpu_clk);
    end
    fill_valid = 1'b0;
    send(texture_state());

    // isolated pairs, then a stream held back to back
    for (int index = 0; index < 16; index++) begin
      send(pair(index, 0));
      idle(30);
    end
    send(pair(0, 0));
    for (int index = 0; index < PAIRS; index++) begin
      send(pair(index, 1));
    end
    idle(60);

    // the odd pixel 16 texels on asks the same banks for other words, so
    // every pair holds the stream; the latency here is only recorded
    conflicts = 1'b1;
    for (int index = 0; index < 64; index++) begin
      send(conflict_pair(index));
    end
    idle(60);

    $display("FIGURE latency_cycles %0d", worst);
    $display("FIGURE latency_conflict_cycles %0d", worst_conflict);
    $display("FIGURE latency_less_held_cycles %0d", worst_unheld);
    $display("pixels written %0d of %0d", written, 2 * (PAIRS + 17 + 64));
    if (written != 2 * (PAIRS + 17 + 64)) begin
      $display("LATENCY FAIL: pixels missing");
      $fatal(1);
    end
    if (worst > limit) begin
      $display("LATENCY FAIL: %0d cycles from accept to tile write, limit %0d", worst, limit);
      $fatal(1);
    end
    $display("LATENCY PASS");
    $finish;
  end

  initial begin
    #(PACKET_LIMIT * 10);
    $display("LATENCY FAIL: watchdog");
    $fatal(1);
  end

endmodule
