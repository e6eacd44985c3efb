// Two-port 64x64 register file with its BIST access and read check.
module regfile_64x64_wrap (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [6:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        bist_in_range;
  logic        macro_write;
  logic        macro_read;
  logic [5:0]  macro_write_addr;
  logic [5:0]  macro_read_addr;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;
  logic        write_clk;
  logic        read_clk;
  logic        check;
  logic        expected;

  // BIST SELECT
  // The march sweeps 128 words when a deep macro is tested, so words 64 to 127 are skipped here.
  assign bist_in_range = !bist_addr[6];
  assign macro_write = bist_enable ? bist_write && bist_in_range : write_enable;
  assign macro_read = bist_enable ? bist_read && bist_in_range : read_enable;
  assign macro_write_addr = bist_enable ? bist_addr[5:0] : write_addr;
  assign macro_read_addr = bist_enable ? bist_addr[5:0] : read_addr;
  assign macro_write_data = bist_enable ? {64{bist_data}} : write_data;
  assign macro_write_mask = bist_enable ? {64{1'b1}} : write_mask;

  // MACRO CLOCKS
  // Each port is clocked only in cycles that access it. The macro's Liberty counts its internal power on every clock
  // edge, and the line store is read or written a few cycles in each line's 70.
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (macro_write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_read),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // MACRO
  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (macro_write),
    .ren_in    (macro_read),
    .waddr_in  (macro_write_addr),
    .raddr_in  (macro_read_addr),
    .wdata_in  (macro_write_data),
    .wmask_in  (macro_write_mask),
    .rdata_out (read_data)
  );

  // READ CHECK
  always_ff @(posedge clk) begin
    check <= bist_enable && bist_read && bist_in_range;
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
