module tex_tile_if
  import tex_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            ready_reset,
  input  logic            scan_en,
  input  logic            start,
  input  logic [1:0]      op,
  input  logic [7:0]      tag,
  input  logic [31:0]     tile_address,
  input  logic [31:0]     clear_color,
  input  logic [31:0]     clear_depth,
  input  logic            tld_valid,
  output logic            tld_ready,
  input  logic [63:0]     tld_data,
  output logic            tfl_valid,
  input  logic            tfl_ready,
  output logic [63:0]     tfl_data,
  output logic [3:0]      read_enable,
  output logic [6:0]      read_address,
  input  logic [3:0][63:0] read_data,
  output logic [3:0]      write_enable,
  output logic [6:0]      write_address,
  output logic [63:0]     color_write_data,
  output logic [63:0]     depth_write_data,
  input  logic            status_ready,
  output logic            status_push,
  output logic [31:0]     status_word
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_HEADER,
    PHASE_LOAD,
    PHASE_FLUSH,
    PHASE_CLEAR,
    PHASE_REPORT
  } phase_t;

  phase_t      phase;
  logic [1:0]  op_q;
  logic [9:0]  word_index;
  logic        last_word;

  logic        tld_port_valid;
  logic        tld_ready_seen;
  logic [63:0] tld_port_data;
  logic        taken;
  logic [9:0]  remaining_next;

  logic [3:1]      read_valid;
  logic [3:1][1:0] read_region;
  logic            issue;
  logic [63:0]     queue [4];
  logic [1:0]      queue_head;
  logic [1:0]      queue_tail;
  logic [2:0]      queue_count;
  logic            queue_pop;
  logic [2:0]      in_flight;

  logic        push_valid;
  logic [63:0] push_word;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        buffer_empty;
  logic        free_valid;
  logic [63:0] free_data;
  logic        held_valid;
  logic [63:0] held_data;
  logic        held_spare_valid;
  logic [63:0] held_spare_data;

  assign last_word = word_index == 10'd511;
  assign buffer_empty = !tfl_valid && !spare_valid;

  // sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= op == TILE_CLEAR ? PHASE_CLEAR : PHASE_HEADER;
          end
        end
        PHASE_HEADER: begin
          if (!spare_valid) begin
            phase <= op_q == TILE_LOAD ? PHASE_LOAD : PHASE_FLUSH;
          end
        end
        PHASE_LOAD: begin
          if (taken && last_word) begin
            phase <= PHASE_REPORT;
          end
        end
        PHASE_FLUSH: begin
          if (word_index == 10'd512 && in_flight == 3'd0 && queue_count == 3'd0 && buffer_empty) begin
            phase <= PHASE_REPORT;
          end
        end
        PHASE_CLEAR: begin
          if (word_index == 10'd127) begin
            phase <= PHASE_REPORT;
          end
        end
        default: begin
          if (status_ready) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      op_q <= op;
      word_index <= 10'd0;
    end else if (taken || issue || phase == PHASE_CLEAR) begin
      word_index <= word_index + 10'd1;
    end
  end

  assign status_push = phase == PHASE_REPORT && status_ready;

  always_comb begin
    case (op_q)
      TILE_LOAD: status_word = {STATUS_LOAD, 4'd0, tag, 16'd512};
      TILE_FLUSH: status_word = {STATUS_FLUSH, 4'd0, tag, 16'd512};
      default: status_word = {STATUS_CLEAR, 4'd0, tag, 16'd0};
    endcase
  end

  // load port
  always_ff @(posedge clk) begin
    tld_port_valid <= tld_valid;
    tld_port_data <= tld_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tld_ready_seen <= 1'b0;
    end else begin
      tld_ready_seen <= tld_ready;
    end
  end

  assign taken = tld_port_valid && tld_ready_seen;
  assign remaining_next = 10'd512 - word_index - {9'd0, taken};

  // ready counts the word on the port as taken to avoid asking for more than the tile
  always_ff @(posedge clk) begin
    if (ready_reset) begin
      tld_ready <= 1'b0;
    end else begin
      tld_ready <= phase == PHASE_LOAD && buffer_empty && remaining_next > {9'd0, tld_ready};
    end
  end

  // tile macro writes
  always_comb begin
    write_enable = 4'd0;
    write_address = word_index[6:0];
    color_write_data = {clear_color, clear_color};
    depth_write_data = {clear_depth, clear_depth};
    if (phase == PHASE_LOAD) begin
      write_enable[word_index[8:7]] = taken;
      color_write_data = tld_port_data;
      depth_write_data = tld_port_data;
    end else if (phase == PHASE_CLEAR) begin
      write_enable = 4'b1111;
    end
  end

  // flush reads and queue
  assign in_flight = {2'd0, read_valid[1]} + {2'd0, read_valid[2]} + {2'd0, read_valid[3]};
  assign queue_pop = phase == PHASE_FLUSH && queue_count != 3'd0 && !spare_valid;
  assign issue = phase == PHASE_FLUSH && !word_index[9] && queue_count - {2'd0, queue_pop} + in_flight <= 3'd3;

  always_comb begin
    read_enable = 4'd0;
    read_enable[word_index[8:7]] = issue;
  end

  assign read_address = word_index[6:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      read_valid <= {read_valid[2:1], issue};
      if (read_valid[3]) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, read_valid[3]} - {2'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    read_region <= {read_region[2:1], word_index[8:7]};
  end

  for (genvar index = 0; index < 4; index++) begin : g_queue
    logic        entry_clk;
    logic [63:0] stored;

    tex_clock_gate u_gate (
      .clk(clk),
      .enable(read_valid[3] && queue_tail == index),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= read_data[read_region[3]];
    end

    assign queue[index] = stored;
  end

  // tfl_ready only steers the hold muxes of the port and spare registers
  assign push_valid = (phase == PHASE_HEADER || queue_pop) && !spare_valid;
  assign push_word = phase == PHASE_HEADER ? {op_q == TILE_LOAD ? 2'b01 : 2'b10, 30'd0, tile_address} : queue[queue_head];

  always_comb begin
    free_valid = spare_valid || push_valid;
    free_data = spare_valid ? spare_data : (push_valid ? push_word : tfl_data);
    held_valid = tfl_valid || push_valid;
    held_data = tfl_valid ? tfl_data : free_data;
    held_spare_valid = tfl_valid && (spare_valid || push_valid);
    held_spare_data = tfl_valid && push_valid ? push_word : spare_data;
    if (ready_reset) begin
      free_valid = 1'b0;
      free_data = tfl_data;
      held_valid = 1'b0;
      held_data = tfl_data;
      held_spare_valid = 1'b0;
    end
  end

  // reset is folded into both arms so that the port register holds its word through reset
  always_ff @(posedge clk) begin
    tfl_valid <= tfl_ready ? free_valid : held_valid;
    tfl_data <= tfl_ready ? free_data : held_data;
    spare_valid <= tfl_ready ? 1'b0 : held_spare_valid;
    spare_data <= tfl_ready ? spare_data : held_spare_data;
  end

endmodule
