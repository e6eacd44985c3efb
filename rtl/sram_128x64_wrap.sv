// Single-port 128x64 SRAM with its BIST access and read check.
module sram_128x64_wrap (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [6:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        macro_enable;
  logic        macro_write;
  logic [6:0]  macro_addr;
  logic [63:0] macro_write_data;
  logic        macro_clk;
  logic        check;
  logic        expected;

  // BIST SELECT
  assign macro_enable = bist_enable ? bist_write || bist_read : enable;
  assign macro_write = bist_enable ? bist_write : write;
  assign macro_addr = bist_enable ? bist_addr : addr;
  assign macro_write_data = bist_enable ? {64{bist_data}} : write_data;

  // MACRO CLOCK
  // The macro is clocked only in cycles that access it, since its Liberty counts its internal power on every edge.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // MACRO
  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_addr),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

  // READ CHECK
  always_ff @(posedge clk) begin
    check <= bist_enable && bist_read;
    expected <= bist_data;
  end

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check && read_data != {64{expected}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
