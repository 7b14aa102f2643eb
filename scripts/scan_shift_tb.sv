module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;

  logic gpu_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire pkt_ready;
  wire sts_valid;
  wire [31:0] sts_data;
  wire fill_ready;
  wire tld_ready;
  wire tfl_valid;
  wire [63:0] tfl_data;

  zevio_tex dut (
    .gpu_clk(gpu_clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pkt_valid(1'b0),
    .pkt_ready(pkt_ready),
    .pkt_data(128'd0),
    .sts_valid(sts_valid),
    .sts_ready(1'b0),
    .sts_data(sts_data),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .fill_data(64'd0),
    .tld_valid(1'b0),
    .tld_ready(tld_ready),
    .tld_data(64'd0),
    .tfl_valid(tfl_valid),
    .tfl_ready(1'b0),
    .tfl_data(tfl_data)
  );

  // shift clock, 100 MHz
  always #5 gpu_clk = !gpu_clk;

  int length[CHAINS];
  int invert[CHAINS];
  int longest = 0;
  int segment;
  int total;
  bit stream[CHAINS][];

  // zeros, a walking one, alternating bits, a pseudo-random run and ones,
  // each longer than the longest chain and offset by the chain number, so
  // that two crossed chains cannot pass
  task automatic build_streams();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[total];
      lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
      for (int cycle = 0; cycle < total; cycle++) begin
        int offset;
        offset = cycle % segment;
        case (cycle / segment)
          0: stream[chain][cycle] = 1'b0;
          1: stream[chain][cycle] = offset == chain;
          2: stream[chain][cycle] = (offset + chain) % 2;
          3: begin
            stream[chain][cycle] = lfsr[0];
            lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
          end
          4: stream[chain][cycle] = 1'b1;
          default: stream[chain][cycle] = 1'b0;
        endcase
      end
    end
  endtask

  int first_known[CHAINS];
  int seen_invert[CHAINS];
  int walking_seen[CHAINS];
  int compared[CHAINS];
  int mismatches[CHAINS];
  int failures = 0;

  initial begin
    int traced;
    if (!$value$plusargs("chains=%d", traced) || traced != CHAINS)
      $fatal(1, "scan_shift: the netlist trace gives no +chains=%0d", CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        $fatal(1, "scan_shift: no +length%0d or +invert%0d from the netlist trace", chain, chain);
      if (length[chain] > longest) longest = length[chain];
      first_known[chain] = -1;
      walking_seen[chain] = -1;
    end
    segment = longest + 16;
    total = 6 * segment;
    build_streams();

    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][0];

    // edge e loads bit e-1 into the first flop, so after e edges the last of
    // L flops holds bit e-L, inverted as often as the chain inverts
    for (int edge_count = 1; edge_count < total; edge_count++) begin
      @(negedge gpu_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic observed;
        observed = scan_out[chain];

        if (first_known[chain] < 0) begin
          if (!$isunknown(observed)) begin
            first_known[chain] = edge_count;
            seen_invert[chain] = observed;
          end
        end else if (walking_seen[chain] < 0 && edge_count >= segment + chain && observed !== 1'(seen_invert[chain])) begin
          walking_seen[chain] = edge_count - segment - chain;
        end

        if (edge_count >= length[chain]) begin
          compared[chain]++;
          if (observed !== (stream[chain][edge_count - length[chain]] ^ 1'(invert[chain]))) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4)
              $display("scan_shift: chain %0d edge %0d scan_out %b, expected %b", chain, edge_count, observed,
                       stream[chain][edge_count - length[chain]] ^ 1'(invert[chain]));
          end
        end

        scan_in[chain] = stream[chain][edge_count];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_chain %0d netlist %0d known_after %0d walking_one %0d inversions %s compared %0d mismatches %0d",
               chain, length[chain], first_known[chain], walking_seen[chain], invert[chain] ? "odd" : "even",
               compared[chain], mismatches[chain]);
      if (first_known[chain] != length[chain] || walking_seen[chain] != length[chain] ||
          seen_invert[chain] != invert[chain] || mismatches[chain] != 0 || compared[chain] < 5 * segment)
        failures++;
    end

    if (failures != 0)
      $error("scan_shift FAIL %0d of %0d chains", failures, CHAINS);
    else
      $display("scan_shift PASS %0d chains, %0d edges", CHAINS, total - 1);
    $finish;
  end

endmodule
