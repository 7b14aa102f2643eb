module zevio_tex_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tex_model_pkg::*;
  import tex_bench_pkg::*;
  import tex_test_pkg::*;

  // the pairs of the last this many cycles may still be in flight at a reset
  localparam longint FLIGHT_CYCLES = 160;
  localparam longint PROGRESS_CYCLES = 5000;
  // readies may stay low this long after reset, and pkt_ready this long after a status word
  localparam int RESET_SLACK = 8;
  localparam longint STATUS_SLACK = 2;
  localparam longint CYCLE_LIMIT = 400000;

  logic gpu_clk = 0;
  logic rst_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;
  logic pkt_valid = 0;
  wire pkt_ready;
  logic [127:0] pkt_data = 0;
  wire sts_valid;
  logic sts_ready = 0;
  wire [31:0] sts_data;
  logic fill_valid = 0;
  wire fill_ready;
  logic [63:0] fill_data = 0;
  logic tld_valid = 0;
  wire tld_ready;
  logic [63:0] tld_data = 0;
  wire tfl_valid;
  logic tfl_ready = 0;
  wire [63:0] tfl_data;

  zevio_tex dut (
    .gpu_clk(gpu_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pkt_valid(pkt_valid),
    .pkt_ready(pkt_ready),
    .pkt_data(pkt_data),
    .sts_valid(sts_valid),
    .sts_ready(sts_ready),
    .sts_data(sts_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .tld_valid(tld_valid),
    .tld_ready(tld_ready),
    .tld_data(tld_data),
    .tfl_valid(tfl_valid),
    .tfl_ready(tfl_ready),
    .tfl_data(tfl_data)
  );

  tex_port_checker port_checker (
    .gpu_clk(gpu_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_out(scan_out),
    .pkt_valid(pkt_valid),
    .pkt_ready(pkt_ready),
    .pkt_data(pkt_data),
    .sts_valid(sts_valid),
    .sts_ready(sts_ready),
    .sts_data(sts_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .tld_valid(tld_valid),
    .tld_ready(tld_ready),
    .tfl_valid(tfl_valid),
    .tfl_ready(tfl_ready),
    .tfl_data(tfl_data)
  );

  // run set-up
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  bench_tests tests;
  bench_random pressure_rng;
  tex_model model;
  bench_item items[$];

  // shader core and L2 behaviour
  int sts_percent = 100;
  int tfl_percent = 100;
  int l2_percent = 100;
  bit l2_eager = 0;

  // packet driver
  bench_item offered;
  bit offered_taken = 0;
  int idle_left = 0;
  bit driver_enabled = 0;

  // L2 bursts in command order
  bench_item fill_bursts[$];
  int fill_position = 0;
  bit fill_taken = 0;
  bench_item load_bursts[$];
  int load_position = 0;
  bit load_taken = 0;
  bench_item tfl_commands[$];
  int tfl_position = 0;
  bench_item status_commands[$];

  // reset
  int reset_request = 0;
  int reset_left = 8;
  int reset_edge = 4;
  int low_run = 0;
  int high_run = 0;
  int resets = 0;
  bit reset_done = 0;

  // pairs taken, for history and for a reset
  bench_item recent_pairs[$];
  int previous_words[$];
  longint previous_pair_cycle = -10;

  // macro activity, checked in windows that close at a reset and in every idle cycle
  macro_activity activity;
  bench_item last_taken;
  bit activity_reset = 0;
  longint idle_from = -1;

  // figures
  longint cycle = 0;
  longint last_progress = 0;
  bit loss_window = 0;
  int loss_cycles = 0;
  int loss_allowed = 0;
  int loss_windows = 0;
  bit rate_window = 0;
  int rate_offered = 0;
  int rate_accepted = 0;
  bit alternate_window = 0;
  int alternate_offered = 0;
  int alternate_accepted = 0;
  int alternate_least = 0;
  int packets_dropped = 0;
  bench_item reset_drops[$];
  int stall_cycles = 0;
  int stall_allowed = 0;
  longint excuse_until = 0;
  int status_words = 0;
  int tfl_words = 0;
  int tfl_bytes_checked = 0;
  int tfl_bytes_skipped = 0;
  int pairs_taken = 0;
  int finish_countdown = -1;
  longint first_failure = -1;
  bit finished = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    model = new();
    activity = new();
    pressure_rng = new(seed + 7919);
    tests = new(seed);
    if (tests.build(test_name)) begin
      items = tests.items;
      foreach (items[i])
        if (items[i].reset_drops)
          reset_drops.push_back(items[i]);
      test_mode = tests.test_mode;
      if (test_mode)
        reset_edge = 1;
      $display("test %s seed %0d: %0d items, clock %0.3f ns", test_name, seed, items.size(), period_ns);
      forever #(period_ns / 2.0) gpu_clk = ~gpu_clk;
    end
    $display("BENCH FAIL unknown test %s", test_name);
    $error("bench failed");
    $finish;
  end

  // inputs change on the falling edge, outputs are sampled on the rising edge

  // the shader core's end is reset with rst_n: it drops the packet that it
  // offers, and a fill or load command dropped so never gets its L2 words
  task automatic drop_offered();
    offered.dropped = 1;
    packets_dropped++;
    if (fill_bursts.size() > 0 && fill_bursts[$] == offered)
      void'(fill_bursts.pop_back());
    if (load_bursts.size() > 0 && load_bursts[$] == offered)
      void'(load_bursts.pop_back());
  endtask

  task automatic drive_packets();
    if (!driver_enabled)
      return;
    if (rst_n !== 1'b1) begin
      if (pkt_valid && !offered_taken)
        drop_offered();
      pkt_valid = 0;
      offered = null;
      offered_taken = 0;
      return;
    end
    if (pkt_valid && !offered_taken)
      return;
    pkt_valid = 0;
    offered = null;
    offered_taken = 0;
    if (pressure_rng.chance(50))
      pkt_data = pressure_rng.word128();
    if (idle_left > 0) begin
      idle_left--;
      return;
    end
    while (items.size() > 0) begin
      bench_item item = items[0];
      case (item.kind)
        ITEM_PACKET: begin
          void'(items.pop_front());
          offered = item;
          pkt_valid = 1;
          pkt_data = item.packet;
          if (packet_type(item.packet) == TYPE_FILL)
            fill_bursts.push_back(item);
          if (packet_type(item.packet) == TYPE_TILE && int'(item.packet[115:114]) == OP_LOAD)
            load_bursts.push_back(item);
          return;
        end
        ITEM_IDLE: begin
          void'(items.pop_front());
          idle_left = item.count - 1;
          return;
        end
        ITEM_WAIT: begin
          if (model.status_out.size() > 0 || model.tfl_out.size() > 0)
            return;
          void'(items.pop_front());
        end
        ITEM_RESET: begin
          void'(items.pop_front());
          reset_request = item.count;
          drive_reset();
          return;
        end
        ITEM_LOSS_BEGIN: begin
          void'(items.pop_front());
          loss_window = 1;
          loss_cycles = 0;
          loss_allowed = 0;
        end
        ITEM_LOSS_END: begin
          void'(items.pop_front());
          loss_window = 0;
          loss_windows++;
          if (loss_cycles > loss_allowed)
            bench_fail($sformatf("bank conflicts cost %0d cycles, allowed %0d", loss_cycles, loss_allowed));
          else
            $display("conflict window %0d: %0d cycles lost, %0d allowed", loss_windows, loss_cycles, loss_allowed);
        end
        ITEM_RATE_BEGIN: begin
          void'(items.pop_front());
          rate_window = 1;
        end
        ITEM_RATE_END: begin
          void'(items.pop_front());
          rate_window = 0;
        end
        ITEM_ALTERNATE_BEGIN: begin
          void'(items.pop_front());
          alternate_window = 1;
          alternate_offered = 0;
          alternate_accepted = 0;
          alternate_least = item.count;
        end
        ITEM_ALTERNATE_END: begin
          int milli;
          void'(items.pop_front());
          alternate_window = 0;
          milli = alternate_offered > 0 ? int'((longint'(alternate_accepted) * 1000) / longint'(alternate_offered)) : 0;
          $display("FIGURE alternate_pair_rate %0d.%03d", milli / 1000, milli % 1000);
          if (alternate_offered == 0 || milli < alternate_least)
            bench_fail($sformatf("alternating stream: %0d pairs taken in %0d cycles offered, at least %0d.%03d a cycle required",
                                 alternate_accepted, alternate_offered, alternate_least / 1000, alternate_least % 1000));
        end
        ITEM_PRESSURE: begin
          void'(items.pop_front());
          sts_percent = item.sts_percent;
          tfl_percent = item.tfl_percent;
          l2_percent = item.l2_percent;
          l2_eager = item.eager;
        end
        default: void'(items.pop_front());
      endcase
    end
  endtask

  task automatic drive_reset();
    if (reset_request > 0) begin
      rst_n = 0;
      if (reset_request > reset_left)
        reset_left = reset_request;
      reset_request = 0;
      resets++;
    end else if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1;
        driver_enabled = 1;
      end
    end
  endtask

  function automatic int reset_cycles();
    return test_mode ? pressure_rng.range(1, 3) : pressure_rng.range(5, 12);
  endfunction

  // the L2 end is reset with rst_n
  task automatic drive_l2();
    if (!rst_n) begin
      fill_valid = 0;
      tld_valid = 0;
      tfl_ready = 0;
      fill_taken = 0;
      load_taken = 0;
      return;
    end

    if (!fill_valid || fill_taken) begin
      fill_valid = 0;
      fill_taken = 0;
      if (fill_bursts.size() > 0 && (l2_eager || fill_bursts[0].accepted) && pressure_rng.chance(l2_percent)) begin
        fill_valid = 1;
        fill_data = fill_bursts[0].payload[fill_position];
      end else if (pressure_rng.chance(30))
        fill_data = pressure_rng.word64();
    end

    if (!tld_valid || load_taken) begin
      tld_valid = 0;
      load_taken = 0;
      if (load_bursts.size() > 0 && (l2_eager || load_bursts[0].headed) && pressure_rng.chance(l2_percent)) begin
        tld_valid = 1;
        tld_data = load_bursts[0].payload[load_position];
      end else if (pressure_rng.chance(30))
        tld_data = pressure_rng.word64();
    end

    tfl_ready = pressure_rng.chance(tfl_percent);
  endtask

  // a reset asked for at a rising edge reaches both ends at the next falling one
  always @(negedge gpu_clk) begin
    drive_reset();
    drive_packets();
    drive_l2();
    sts_ready = pressure_rng.chance(sts_percent) && rst_n === 1'b1;
    scan_in = 8'(pressure_rng.next());
  end

  // checking

  task automatic take_packet();
    bench_item item = offered;
    bit [127:0] packet = item.packet;
    bit back_to_back = 0;
    access_count_t least_before;
    if (packet_type(packet) == TYPE_PAIR) begin
      int words[$];
      int previous[$];
      model.pair_words(packet, words);
      back_to_back = previous_pair_cycle == cycle - 1;
      if (back_to_back)
        previous = previous_words;
      if (loss_window)
        loss_allowed += allowed_loss(words, previous);
      stall_allowed += allowed_loss(words, previous);
      previous_words = words;
      previous_pair_cycle = cycle;
      item.accepted_cycle = cycle;
      recent_pairs.push_back(item);
      while (recent_pairs.size() > 0 && recent_pairs[0].accepted_cycle < cycle - FLIGHT_CYCLES)
        void'(recent_pairs.pop_front());
      pairs_taken++;
    end else
      previous_pair_cycle = -10;
    // the stream moves again only once the earlier commands are done
    foreach (status_commands[i])
      status_commands[i].complete = 1;
    least_before = model.access_least;
    model.apply(packet, item.payload, back_to_back);
    foreach (least_before[macro, kind])
      item.access_least[macro][kind] = model.access_least[macro][kind] - least_before[macro][kind];
    last_taken = item;
    idle_from = -1;
    if (holds_stream(packet)) begin
      item.accepted = 1;
      item.accepted_cycle = cycle;
      status_commands.push_back(item);
      if (packet_type(packet) == TYPE_TILE && (int'(packet[115:114]) == OP_LOAD || int'(packet[115:114]) == OP_FLUSH))
        tfl_commands.push_back(item);
    end
  endtask

  task automatic check_status();
    if (sts_valid !== 1'b1)
      return;
    if (model.status_out.size() == 0)
      bench_fail($sformatf("status word %h with none expected", sts_data));
    else if (sts_data !== model.status_out[0])
      bench_fail($sformatf("status word %h, expected %h", sts_data, model.status_out[0]));
    if (sts_ready === 1'b1 && model.status_out.size() > 0) begin
      void'(model.status_out.pop_front());
      if (status_commands.size() > 0) begin
        bench_item done = status_commands.pop_front();
        // a tile command starts only after every pair before it has written the tile
        if (packet_type(done.packet) == TYPE_TILE && int'(done.packet[115:114]) != OP_MALFORMED) begin
          while (recent_pairs.size() > 0 && recent_pairs[0].accepted_cycle < done.accepted_cycle)
            void'(recent_pairs.pop_front());
          // its own macro accesses are over, and nothing after it has been taken
          if (done == last_taken)
            idle_from = cycle;
        end
      end
      excuse_until = cycle + STATUS_SLACK;
      status_words++;
      last_progress = cycle;
    end
  endtask

  task automatic check_tfl();
    bit [63:0] expected;
    bit [7:0] known;
    if (tfl_valid !== 1'b1)
      return;
    if (model.tfl_out.size() == 0) begin
      bench_fail($sformatf("tfl word %h with none expected", tfl_data));
      return;
    end
    expected = model.tfl_out[0];
    known = model.tfl_known_out[0];
    if (tfl_ready === 1'b1)
      for (int b = 0; b < 8; b++)
        if (known[b])
          tfl_bytes_checked++;
        else
          tfl_bytes_skipped++;
    for (int b = 0; b < 8; b++)
      if (known[b] && tfl_data[8 * b +: 8] !== expected[8 * b +: 8]) begin
        int index = tfl_commands.size() > 0 ? tfl_position - 1 : -1;
        if (index < 0)
          bench_fail($sformatf("tfl header %h, expected %h", tfl_data, expected));
        else
          bench_fail($sformatf("tfl word %0d (region %0d, word %0d) is %h, expected %h (known bytes %b)", index, index >> 7, index & 127, tfl_data, expected, known));
        break;
      end
    if (tfl_ready !== 1'b1)
      return;
    void'(model.tfl_out.pop_front());
    void'(model.tfl_known_out.pop_front());
    tfl_words++;
    last_progress = cycle;
    if (tfl_commands.size() > 0) begin
      bench_item item = tfl_commands[0];
      bit load = int'(item.packet[115:114]) == OP_LOAD;
      tfl_position++;
      if (load) begin
        item.headed = 1;
        if (item.reset_after == 0)
          reset_request = reset_cycles();
      end else if (item.reset_after > 0 && tfl_position - 1 == item.reset_after)
        reset_request = reset_cycles();
      if (load || tfl_position == TILE_WORDS + 1) begin
        void'(tfl_commands.pop_front());
        tfl_position = 0;
      end
    end
  endtask

  task automatic take_fill_word();
    bench_item item;
    if (fill_bursts.size() == 0 || !fill_bursts[0].accepted) begin
      bench_fail("fill word taken with no fill command");
      return;
    end
    item = fill_bursts[0];
    fill_position++;
    fill_taken = 1;
    last_progress = cycle;
    if (item.reset_after > 0 && fill_position == item.reset_after)
      reset_request = reset_cycles();
    if (fill_position == item.payload.size()) begin
      void'(fill_bursts.pop_front());
      fill_position = 0;
    end
  endtask

  task automatic take_load_word();
    bench_item item;
    if (load_bursts.size() == 0 || !load_bursts[0].headed) begin
      bench_fail("tile load word taken with no load command after its header");
      return;
    end
    item = load_bursts[0];
    load_position++;
    load_taken = 1;
    last_progress = cycle;
    if (item.reset_after > 0 && load_position == item.reset_after)
      reset_request = reset_cycles();
    if (load_position == TILE_WORDS) begin
      void'(load_bursts.pop_front());
      load_position = 0;
    end
  endtask

  // the logic is in reset from here on: what was in flight is lost
  task automatic reset_model();
    model.reset_state();
    foreach (recent_pairs[i]) begin
      model.forget_pair(recent_pairs[i].packet);
      model.forget_access(recent_pairs[i].access_least);
    end
    recent_pairs.delete();
    foreach (status_commands[i]) begin
      bit [127:0] packet = status_commands[i].packet;
      if (status_commands[i].complete)
        continue;
      model.forget_access(status_commands[i].access_least);
      if (packet_type(packet) == TYPE_FILL)
        model.forget_fill(packet);
      else if (packet_type(packet) == TYPE_TILE && (int'(packet[115:114]) == OP_LOAD || int'(packet[115:114]) == OP_CLEAR))
        model.forget_tile();
    end
    status_commands.delete();
    tfl_commands.delete();
    tfl_position = 0;
    model.status_out.delete();
    model.tfl_out.delete();
    model.tfl_known_out.delete();
    while (fill_bursts.size() > 0 && fill_bursts[0].accepted)
      void'(fill_bursts.pop_front());
    while (load_bursts.size() > 0 && load_bursts[0].accepted)
      void'(load_bursts.pop_front());
    fill_position = 0;
    load_position = 0;
    previous_pair_cycle = -10;
    activity_reset = 1;
  endtask

  task automatic finish_run();
    int unknown_bytes = 0;
    if (finished)
      return;
    finished = 1;
    if (fill_bursts.size() > 0 || load_bursts.size() > 0)
      bench_fail($sformatf("%0d fill and %0d load bursts never taken", fill_bursts.size(), load_bursts.size()));
    for (int region = 0; region < 4; region++)
      for (int word = 0; word < 128; word++)
        for (int b = 0; b < 8; b++)
          if (!model.tile_known[region][word][b])
            unknown_bytes++;
    if (unknown_bytes > 0)
      bench_fail($sformatf("last flush left %0d tile bytes unchecked", unknown_bytes));
    if (rate_offered > 0) begin
      int milli = int'((longint'(rate_accepted) * 1000) / longint'(rate_offered));
      $display("FIGURE pair_rate %0d.%03d", milli / 1000, milli % 1000);
      if (rate_accepted < rate_offered)
        bench_fail($sformatf("pair rate below 1: %0d pairs taken in %0d cycles offered", rate_accepted, rate_offered));
    end
    foreach (reset_drops[i])
      if (!reset_drops[i].dropped)
        bench_fail("a pair meant to wait behind an interrupted command was never dropped by a reset");
    if (stall_cycles > stall_allowed)
      bench_fail($sformatf("pkt_ready low for %0d cycles that no command or bank conflict explains, %0d allowed", stall_cycles, stall_allowed));
    // every idle cycle has closed a window of its own
    if (failures == 0 && idle_from < 0)
      bench_fail("the run ends with macro accesses left unchecked");
    activity.report();
    $display("pairs %0d, status words %0d, tfl words %0d (%0d bytes checked, %0d unknown), resets %0d, packets dropped by reset %0d", pairs_taken, status_words, tfl_words, tfl_bytes_checked, tfl_bytes_skipped, resets, packets_dropped);
    $display("stream stalls %0d, allowed by bank conflicts %0d", stall_cycles, stall_allowed);
    $display("FIGURE cycles %0d", cycle);
    if (failures > 0) begin
      $display("BENCH FAIL %0d failures", failures);
      $error("bench failed");
    end else
      $display("BENCH PASS");
    $finish;
  endtask

  // the models count at the rising edge, so the counts are read at the falling one
  always @(negedge gpu_clk) begin
    if (activity_reset) begin
      activity_reset = 0;
      if (activity.open)
        activity.close(model);
      else
        activity.begin_checks(model);
      idle_from = cycle;
    end else if (idle_from >= 0 && cycle >= idle_from)
      activity.close(model);
  end

  always @(posedge gpu_clk) begin
    cycle++;
    if (rst_n === 1'b0) begin
      low_run++;
      high_run = 0;
    end else begin
      low_run = 0;
      high_run++;
    end

    // packet stream
    if (pkt_valid) begin
      bit taken;
      taken = pkt_ready === 1'b1;
      if (rate_window && packet_type(pkt_data) == TYPE_PAIR) begin
        rate_offered++;
        if (taken)
          rate_accepted++;
      end
      if (alternate_window && packet_type(pkt_data) == TYPE_PAIR) begin
        alternate_offered++;
        if (taken)
          alternate_accepted++;
      end
      if (taken && offered != null && offered.reset_drops)
        bench_fail("a pair that waited behind an interrupted command was taken: the reset should have dropped it");
      if (loss_window && !taken && !holds_stream(pkt_data))
        loss_cycles++;
      if (!taken && rst_n === 1'b1 && high_run > RESET_SLACK && status_commands.size() == 0 && cycle > excuse_until)
        stall_cycles++;
      if (taken) begin
        take_packet();
        offered_taken = 1;
        last_progress = cycle;
      end
    end

    // outputs mean nothing until the first reset has reached the logic
    if (reset_done) begin
      check_status();
      check_tfl();
      if (fill_valid && fill_ready === 1'b1)
        take_fill_word();
      if (tld_valid && tld_ready === 1'b1)
        take_load_word();
    end

    if (low_run == reset_edge) begin
      reset_model();
      reset_done = 1;
    end
    if (rst_n !== 1'b1)
      last_progress = cycle;

    // end of run and watchdog
    if (finish_countdown > 0) begin
      finish_countdown--;
      if (finish_countdown == 0)
        finish_run();
    end else if (finish_countdown < 0 && driver_enabled && items.size() == 0 && !pkt_valid && idle_left == 0 && rst_n === 1'b1 && reset_left == 0 && reset_request == 0 && model.status_out.size() == 0 && model.tfl_out.size() == 0)
      finish_countdown = 20;
    if (cycle - last_progress > PROGRESS_CYCLES) begin
      bench_fail($sformatf("watchdog: no transfer for %0d cycles, %0d items left, %0d status and %0d tfl words expected", PROGRESS_CYCLES, items.size(), model.status_out.size(), model.tfl_out.size()));
      finish_run();
    end
    if (cycle > CYCLE_LIMIT) begin
      bench_fail("watchdog: cycle limit");
      finish_run();
    end
    // a few more cycles for the messages that follow a first failure
    if (failures > 0 && first_failure < 0)
      first_failure = cycle;
    if (failures > 0 && cycle > first_failure + 200)
      finish_run();
  end

endmodule
