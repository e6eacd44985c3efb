// Runs GHASH over one line at a time under its stream's hash subkey and keeps the subkeys in their macro.
module ghash_unit (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst,
  input  logic         line_start,
  input  logic [2:0]   line_stream,
  input  logic         block_valid,
  output logic         block_ready,
  input  logic [127:0] block,
  output logic         done,
  output logic [127:0] hash,
  input  logic         h_write,
  input  logic [2:0]   h_write_stream,
  input  logic [127:0] h_write_value,
  output logic         idle,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [6:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic         bist_fail
);

  // AAD, C0 to C3, then the length block: 128 bits of AAD and 512 of ciphertext.
  localparam logic [127:0] LENGTH_BLOCK = {64'd128, 64'd512};

  logic         key_pending;       // the subkey read is out; the core starts next cycle
  logic         line_active;
  logic [2:0]   blocks_taken;
  logic         held_valid;
  logic [127:0] held_block;
  logic [255:0] key_data;
  logic         core_start;
  logic         core_valid;
  logic         core_ready;
  logic [127:0] core_block;
  logic         core_busy;
  logic         core_take;

  // SUBKEY MACRO
  // H is written at address stream when a key is loaded, and read at the start of each line. Both never meet, because a
  // key is loaded only while the bridge is empty.
  sram_64x256_wrap u_hash_key (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (h_write || line_start),
    .write       (h_write),
    .addr        ({3'd0, h_write ? h_write_stream : line_stream}),
    .write_data  ({128'd0, h_write_value}),
    .read_data   (key_data),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      key_pending <= 1'b0;
      line_active <= 1'b0;
      done <= 1'b0;
    end else begin
      key_pending <= line_start;
      done <= line_active && blocks_taken == 3'd6 && !core_busy && !core_take;
      if (line_start) begin
        line_active <= 1'b1;
      end else if (line_active && blocks_taken == 3'd6 && !core_busy && !core_take) begin
        line_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_start) begin
      blocks_taken <= 3'd0;
    end else if (core_take) begin
      blocks_taken <= blocks_taken + 3'd1;
    end
  end

  // INPUT REGISTER
  // The feed is registered here so that the buffer multiplexers do not add to the core's partial-product path. The
  // length block is loaded into the same register when C3 is taken, for the same reason.
  assign block_ready = !held_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (block_valid && block_ready) begin
      held_valid <= 1'b1;
    end else if (core_take && blocks_taken != 3'd4) begin
      held_valid <= 1'b0;
    end
  end

  logic held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      ((block_valid && block_ready) || (core_take && blocks_taken == 3'd4)),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (block_valid && block_ready) begin
      held_block <= block;
    end else begin
      held_block <= LENGTH_BLOCK;
    end
  end

  // CORE
  assign core_start = key_pending;
  assign core_valid = line_active && !key_pending && held_valid;
  assign core_block = held_block;
  assign core_take = core_valid && core_ready;

  // The core's registers change only in a reset, a start, a take or a multiply, so its whole clock stops outside them.
  logic core_clk;

  clock_gate u_core_gate (
    .clk         (clk),
    .enable      (rst || core_start || core_take || core_busy),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  ghash_core u_core (
    .clk         (core_clk),
    .rst         (rst),
    .start       (core_start),
    .hash_key    (key_data[127:0]),
    .block_valid (core_valid),
    .block_ready (core_ready),
    .block       (core_block),
    .hash        (hash),
    .busy        (core_busy)
  );

  assign idle = !line_active && !held_valid;

  // ASSERTIONS
  a_no_write_in_line: assert property (@(posedge clk) disable iff (rst !== 1'b0) h_write |-> !line_start && !line_active);
  a_no_start_in_line: assert property (@(posedge clk) disable iff (rst !== 1'b0) line_start |-> !line_active && !held_valid);

endmodule
