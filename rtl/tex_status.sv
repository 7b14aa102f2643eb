module tex_status (
  input  logic        clk,
  input  logic        ready_reset,
  input  logic        malformed_push,
  input  logic [31:0] malformed_word,
  input  logic        fill_push,
  input  logic [31:0] fill_word,
  input  logic        tile_push,
  input  logic [31:0] tile_word,
  output logic        push_ready,
  output logic        command_done,
  output logic        sts_valid,
  input  logic        sts_ready,
  output logic [31:0] sts_data
);

  logic        push_valid;
  logic [31:0] push_word;
  logic        spare_valid;
  logic [31:16] spare_high;
  logic [10:0] spare_low;
  logic [31:0] spare_data;
  logic        free_valid;
  logic [31:0] free_data;
  logic        held_valid;
  logic [31:0] held_data;
  logic        held_spare_valid;
  logic [31:0] held_spare_data;

  // one source at a time, because each command holds the packet stream until its word is queued
  assign push_valid = malformed_push || fill_push || tile_push;
  assign push_word = (malformed_push ? malformed_word : 32'd0) | (fill_push ? fill_word : 32'd0) | (tile_push ? tile_word : 32'd0);
  assign push_ready = !spare_valid;
  assign command_done = fill_push || tile_push;

  // a count never exceeds 1,024, so bits 15:11 of the spare word are always 0
  assign spare_data = {spare_high, 5'd0, spare_low};

  // sts_ready only steers the hold muxes of the port and spare registers
  always_comb begin
    free_valid = spare_valid || push_valid;
    free_data = spare_valid ? spare_data : (push_valid ? push_word : sts_data);
    held_valid = sts_valid || push_valid;
    held_data = sts_valid ? sts_data : free_data;
    held_spare_valid = sts_valid && (spare_valid || push_valid);
    held_spare_data = sts_valid && push_valid ? push_word : spare_data;
    if (ready_reset) begin
      free_valid = 1'b0;
      free_data = sts_data;
      held_valid = 1'b0;
      held_data = sts_data;
      held_spare_valid = 1'b0;
    end
  end

  // reset is folded into both arms so that the port register holds its word through reset
  always_ff @(posedge clk) begin
    sts_valid <= sts_ready ? free_valid : held_valid;
    sts_data <= sts_ready ? free_data : held_data;
    spare_valid <= sts_ready ? 1'b0 : held_spare_valid;
    spare_high <= sts_ready ? spare_high : held_spare_data[31:16];
    spare_low <= sts_ready ? spare_low : held_spare_data[10:0];
  end

endmodule
