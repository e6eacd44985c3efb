// Line data and byte-valid macros, addressed by slot.
module line_store (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [5:0]   write_slot,
  input  logic         write_half,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_byte_en,
  input  logic [63:0]  write_valid_word,
  input  logic         valid_read_enable,
  input  logic [5:0]   valid_read_slot,
  output logic [63:0]  valid_read_data,
  input  logic [1:0]   data_read_enable,
  input  logic [5:0]   data_read_slot,
  output logic [511:0] data_read_data,
  input  logic [8:0]   bist_enable,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [6:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [8:0]   bist_fail
);

  logic [255:0] write_mask;
  logic         low_write;
  logic         high_write;

  // WRITE MASK
  for (genvar b = 0; b < 32; b++) begin : g_mask
    assign write_mask[8*b +: 8] = {8{write_byte_en[b]}};
  end

  assign low_write = write_enable && !write_half;
  assign high_write = write_enable && write_half;

  // LINE DATA
  // Macro k holds line bytes 8k to 8k+7, so a store half writes four macros.
  regfile_64x64_wrap u_line_data_0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (low_write),
    .write_addr   (write_slot),
    .write_data   (write_data[63:0]),
    .write_mask   (write_mask[63:0]),
    .read_enable  (data_read_enable[0]),
    .read_addr    (data_read_slot),
    .read_data    (data_read_data[63:0]),
    .bist_enable  (bist_enable[0]),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  regfile_64x64_wrap u_line_data_1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (low_write),
    .write_addr   (write_slot),
    .write_data   (write_data[127:64]),
    .write_mask   (write_mask[127:64]),
    .read_enable  (data_read_enable[0]),
    .read_addr    (data_read_slot),
    .read_data    (data_read_data[127:64]),
    .bist_enable  (bist_enable[1]),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  regfile_64x64_wrap u_line_data_2 (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (low_write),
    .write_addr   (write_slot),
    .write_data   (write_data[191:128]),
    .write_mask   (write_mask[191:128]),
    .read_enable  (data_read_enable[0]),
    .read_addr    (data_read_slot),
    .read_data    (data_read_data[191:128]),
    .bist_enable  (bist_enable[2]),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2])
  );

  regfile_64x64_wrap u_line_data_3 (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (low_write),
    .write_addr   (write_slot),
    .write_data   (write_data[255:192]),
    .write_mask   (write_mask[255:192]),
    .read_enable  (data_read_enable[0]),
    .read_addr    (data_read_slot),
    .read_data    (data_read_data[255:192]),
    .bist_enable  (bist_enable[3]),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[3])
  );

  regfile_64x64_wrap u_line_data_4 (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (high_write),
    .write_addr   (write_slot),
    .write_data   (write_data[63:0]),
    .write_mask   (write_mask[63:0]),
    .read_enable  (data_read_enable[1]),
    .read_addr    (data_read_slot),
    .read_data    (data_read_data[319:256]),
    .bist_enable  (bist_enable[4]),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[4])
  );

  regfile_64x64_wrap u_line_data_5 (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (high_write),
    .write_addr   (write_slot),
    .write_data   (write_data[127:64]),
    .write_mask   (write_mask[127:64]),
    .read_enable  (data_read_enable[1]),
    .read_addr    (data_read_slot),
    .read_data    (data_read_data[383:320]),
    .bist_enable  (bist_enable[5]),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[5])
  );

  regfile_64x64_wrap u_line_data_6 (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (high_write),
    .write_addr   (write_slot),
    .write_data   (write_data[191:128]),
    .write_mask   (write_mask[191:128]),
    .read_enable  (data_read_enable[1]),
    .read_addr    (data_read_slot),
    .read_data    (data_read_data[447:384]),
    .bist_enable  (bist_enable[6]),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[6])
  );

  regfile_64x64_wrap u_line_data_7 (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (high_write),
    .write_addr   (write_slot),
    .write_data   (write_data[255:192]),
    .write_mask   (write_mask[255:192]),
    .read_enable  (data_read_enable[1]),
    .read_addr    (data_read_slot),
    .read_data    (data_read_data[511:448]),
    .bist_enable  (bist_enable[7]),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[7])
  );

  // BYTE VALID
  // The whole word is written on every store, so a reused slot keeps no valid bit of its last line.
  regfile_64x64_wrap u_line_valid (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (write_enable),
    .write_addr   (write_slot),
    .write_data   (write_valid_word),
    .write_mask   ({64{1'b1}}),
    .read_enable  (valid_read_enable),
    .read_addr    (valid_read_slot),
    .read_data    (valid_read_data),
    .bist_enable  (bist_enable[8]),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[8])
  );

endmodule
