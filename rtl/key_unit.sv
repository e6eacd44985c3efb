// Expands a stream's key into the round-key macros and the rk0 table, then has its hash subkey computed.
module key_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         key_start,
  input  logic [2:0]   key_stream,
  input  logic [255:0] key,
  output logic         key_done,
  output logic         idle,
  output logic         h_job_request,
  output logic [2:0]   h_job_stream,
  input  logic         h_written,
  input  logic         round_key_read,
  input  logic [6:0]   round_key_addr,
  output logic [127:0] round_key_data,
  input  logic [2:0]   rk0_stream,
  output logic [127:0] rk0,
  input  logic [1:0]   bist_enable,       // 0 = high halves, 1 = low halves
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [6:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  logic         busy;
  logic [2:0]   stream;
  logic         round_key_valid;
  logic [3:0]   round_key_index;
  logic [127:0] round_key;
  logic         macro_enable;
  logic [6:0]   macro_addr;
  logic [127:0] rk0_table [8];

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      h_job_request <= 1'b0;
      key_done <= 1'b0;
    end else begin
      key_done <= h_written && h_job_request;
      if (key_start) begin
        busy <= 1'b1;
      end else if (h_written && h_job_request) begin
        busy <= 1'b0;
      end
      if (round_key_valid && round_key_index == 4'd14) begin
        h_job_request <= 1'b1;
      end else if (h_written) begin
        h_job_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (key_start) begin
      stream <= key_stream;
    end
  end

  assign idle = !busy;
  assign h_job_stream = stream;

  // KEY SCHEDULE
  // The schedule's registers change only in a reset, a start or a run, so its whole clock stops outside them.
  logic expand_clk;

  clock_gate u_expand_gate (
    .clk         (clk),
    .enable      (rst || key_start || round_key_valid),
    .test_enable (scan_en),
    .gated_clk   (expand_clk)
  );

  aes_key_expand u_expand (
    .clk             (expand_clk),
    .rst             (rst),
    .start           (key_start),
    .key             (key),
    .busy            (),
    .round_key_valid (round_key_valid),
    .round_key_index (round_key_index),
    .round_key       (round_key)
  );

  // ROUND-KEY MACROS
  // Writes win the single port. The engine is idle while a key is loaded, so no read is lost.
  assign macro_enable = round_key_valid || round_key_read;
  assign macro_addr = round_key_valid ? {stream, round_key_index} : round_key_addr;

  sram_128x64_wrap u_round_key_hi (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable),
    .write       (round_key_valid),
    .addr        (macro_addr),
    .write_data  (round_key[127:64]),
    .read_data   (round_key_data[127:64]),
    .bist_enable (bist_enable[0]),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  sram_128x64_wrap u_round_key_lo (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable),
    .write       (round_key_valid),
    .addr        (macro_addr),
    .write_data  (round_key[63:0]),
    .read_data   (round_key_data[63:0]),
    .bist_enable (bist_enable[1]),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  // RK0 TABLE
  for (genvar s = 0; s < 8; s++) begin : g_rk0
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (round_key_valid && round_key_index == 4'd0 && stream == 3'(s)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [127:0] key_value;

    always_ff @(posedge gated_clk) begin
      key_value <= round_key;
    end

    assign rk0_table[s] = key_value;
  end

  assign rk0 = rk0_table[rk0_stream];

  // ASSERTIONS
  a_no_read_while_loading: assert property (@(posedge clk) disable iff (rst !== 1'b0) round_key_valid |-> !round_key_read);
  a_no_start_while_busy: assert property (@(posedge clk) disable iff (rst !== 1'b0) key_start |-> !busy);

endmodule
