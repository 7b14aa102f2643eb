module tex_port_checker (
  input logic gpu_clk,
  input logic rst_n,
  input logic test_mode,
  input logic [7:0] scan_out,
  input logic pkt_valid,
  input logic pkt_ready,
  input logic [127:0] pkt_data,
  input logic sts_valid,
  input logic sts_ready,
  input logic [31:0] sts_data,
  input logic fill_valid,
  input logic fill_ready,
  input logic tld_valid,
  input logic tld_ready,
  input logic tfl_valid,
  input logic tfl_ready,
  input logic [63:0] tfl_data
);

  import tex_model_pkg::*;
  import tex_bench_pkg::*;

  // reset window, counted in rising edges
  int low_run = 0;
  int high_run = 0;
  int reset_edge = 4;
  bit reset_seen = 0;
  bit reset_last = 0;

  // output streams
  bit sts_hold = 0;
  bit [31:0] sts_hold_data = 0;
  bit sts_last_known = 0;
  bit [31:0] sts_last = 0;
  bit tfl_hold = 0;
  bit [63:0] tfl_hold_data = 0;
  bit tfl_last_known = 0;
  bit [63:0] tfl_last = 0;

  // the command that holds the packet stream
  bit command_active = 0;
  bit [127:0] command_packet = 0;
  int fill_left = 0;
  int load_left = 0;
  bit header_pending = 0;
  int flush_left = 0;
  bit ready_low_next = 0;
  bit ready_held = 0;

  function automatic bit words_pending();
    return command_active && (fill_left > 0 || load_left > 0 || header_pending || flush_left > 0);
  endfunction

  always @(posedge gpu_clk) begin
    bit in_window;
    bit protocol;

    reset_edge = test_mode === 1'b1 ? 1 : 4;
    if (rst_n === 1'b0) begin
      low_run++;
      high_run = 0;
    end else begin
      if (low_run > 0 || high_run > 0)
        high_run++;
      low_run = 0;
    end
    if (low_run == reset_edge) begin
      reset_seen = 1;
      reset_last = 1;
    end
    if (low_run > 0 && low_run < reset_edge)
      reset_last = 0;

    // the synchronizer delays the reset by three edges, and the readies fall one
    // edge before the logic enters reset and rise one edge after it leaves, while
    // in test mode both follow rst_n at once
    if (test_mode === 1'b1)
      in_window = low_run >= 2 || (reset_seen && high_run == 1);
    else
      in_window = low_run >= 4 || (reset_seen && high_run >= 1 && high_run <= 4);
    protocol = reset_seen && low_run == 0 && high_run > (test_mode === 1'b1 ? 1 : 2);

    if (in_window) begin
      if (pkt_ready !== 1'b0 || fill_ready !== 1'b0 || tld_ready !== 1'b0)
        bench_fail($sformatf("ready output not low in reset: pkt %b fill %b tld %b", pkt_ready, fill_ready, tld_ready));
      if (low_run != reset_edge && (sts_valid !== 1'b0 || tfl_valid !== 1'b0))
        bench_fail($sformatf("valid output not low in reset: sts %b tfl %b", sts_valid, tfl_valid));
    end
    if (reset_last && high_run == reset_edge + 1 && pkt_ready !== 1'b1)
      bench_fail($sformatf("pkt_ready not high at edge %0d after rst_n rose", high_run));

    if (reset_seen && !in_window && low_run != reset_edge) begin
      if ($isunknown({pkt_ready, sts_valid, fill_ready, tld_ready, tfl_valid}))
        bench_fail($sformatf("control output unknown: pkt_ready %b sts_valid %b fill_ready %b tld_ready %b tfl_valid %b", pkt_ready, sts_valid, fill_ready, tld_ready, tfl_valid));
    end

    // the shader core's packet and status ends are reset with rst_n, as are the L2 ends
    if (rst_n === 1'b0 && (pkt_valid !== 1'b0 || sts_ready !== 1'b0 || fill_valid !== 1'b0 || tld_valid !== 1'b0 || tfl_ready !== 1'b0))
      bench_fail($sformatf("environment not in reset while rst_n is low: pkt_valid %b sts_ready %b fill_valid %b tld_valid %b tfl_ready %b",
                           pkt_valid, sts_ready, fill_valid, tld_valid, tfl_ready));

    if (reset_seen && test_mode === 1'b0 && scan_out !== 8'h00)
      bench_fail($sformatf("scan_out %h in functional mode", scan_out));

    // logic reset: all in flight is lost
    if (low_run == reset_edge) begin
      command_active = 0;
      fill_left = 0;
      load_left = 0;
      header_pending = 0;
      flush_left = 0;
      ready_low_next = 0;
      sts_last_known = 0;
      tfl_last_known = 0;
    end
    if (low_run > 0) begin
      sts_hold = 0;
      tfl_hold = 0;
    end

    if (protocol) begin
      // status stream
      if (sts_hold && (sts_valid !== 1'b1 || sts_data !== sts_hold_data))
        bench_fail($sformatf("status word %h changed or withdrawn before it was taken (now valid %b data %h)", sts_hold_data, sts_valid, sts_data));
      if (sts_valid === 1'b0 && sts_last_known && sts_data !== sts_last)
        bench_fail($sformatf("sts_data %h not kept at the last word %h while sts_valid is low", sts_data, sts_last));

      // flush stream
      if (tfl_hold && (tfl_valid !== 1'b1 || tfl_data !== tfl_hold_data))
        bench_fail($sformatf("tfl word %h changed or withdrawn before it was taken (now valid %b data %h)", tfl_hold_data, tfl_valid, tfl_data));
      if (tfl_valid === 1'b0 && tfl_last_known && tfl_data !== tfl_last)
        bench_fail($sformatf("tfl_data %h not kept at the last word %h while tfl_valid is low", tfl_data, tfl_last));

      // packet stream held behind commands
      if (ready_low_next && pkt_ready !== 1'b0)
        bench_fail("pkt_ready high in the cycle after a command was accepted");
      if (words_pending() && pkt_ready !== 1'b0)
        bench_fail($sformatf("pkt_ready high while the command %h still moves words", command_packet));

      // south ports take words only for a command
      if (fill_ready === 1'b1 && !(command_active && fill_left > 0))
        bench_fail("fill_ready high with no fill taking words");
      if (tld_ready === 1'b1 && !(command_active && load_left > 0 && !header_pending))
        bench_fail("tld_ready high with no load taking words after its header");
      if (tfl_valid === 1'b1 && !(command_active && (header_pending || flush_left > 0)))
        bench_fail($sformatf("tfl word %h with no load or flush to send", tfl_data));

      // a status word follows the last word of its command
      if (sts_valid === 1'b1 && words_pending() && sts_data === command_status(command_packet))
        bench_fail($sformatf("status word %h before the last word of its command", sts_data));

      // one flush word a cycle while both readies stay high
      if (command_active && flush_left > 0 && flush_left < TILE_WORDS && ready_held && tfl_valid !== 1'b1)
        bench_fail($sformatf("flush word %0d not sent with tfl_ready and sts_ready held high", TILE_WORDS - flush_left));
    end

    // transfers at this edge
    ready_low_next = 0;
    if (reset_seen && low_run < reset_edge) begin
      if (command_active && !(sts_ready === 1'b1 && tfl_ready === 1'b1))
        ready_held = 0;

      if (tfl_valid === 1'b1 && tfl_ready === 1'b1) begin
        if (header_pending) begin
          header_pending = 0;
          if (int'(command_packet[115:114]) == OP_FLUSH)
            flush_left = TILE_WORDS;
        end else if (flush_left > 0)
          flush_left--;
      end
      if (fill_valid === 1'b1 && fill_ready === 1'b1 && fill_left > 0)
        fill_left--;
      if (tld_valid === 1'b1 && tld_ready === 1'b1 && load_left > 0)
        load_left--;

      if (pkt_valid === 1'b1 && pkt_ready === 1'b1 && holds_stream(pkt_data)) begin
        command_active = 1;
        command_packet = pkt_data;
        ready_low_next = 1;
        ready_held = sts_ready === 1'b1 && tfl_ready === 1'b1;
        fill_left = 0;
        load_left = 0;
        header_pending = 0;
        flush_left = 0;
        if (packet_type(pkt_data) == TYPE_FILL)
          fill_left = fill_count(pkt_data);
        if (packet_type(pkt_data) == TYPE_TILE && int'(pkt_data[115:114]) == OP_LOAD) begin
          header_pending = 1;
          load_left = TILE_WORDS;
        end
        if (packet_type(pkt_data) == TYPE_TILE && int'(pkt_data[115:114]) == OP_FLUSH)
          header_pending = 1;
      end

      if (sts_valid === 1'b1 && sts_ready === 1'b1) begin
        sts_last = sts_data;
        sts_last_known = 1;
      end
      if (tfl_valid === 1'b1 && tfl_ready === 1'b1) begin
        tfl_last = tfl_data;
        tfl_last_known = 1;
      end
      sts_hold = sts_valid === 1'b1 && sts_ready !== 1'b1;
      sts_hold_data = sts_data;
      tfl_hold = tfl_valid === 1'b1 && tfl_ready !== 1'b1;
      tfl_hold_data = tfl_data;
    end
  end

endmodule
