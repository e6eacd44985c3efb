// AES MixColumns on one column, row 0 in the top byte.
module aes_mix_column (
  input  logic [31:0] column,
  output logic [31:0] mixed
);

  logic [7:0] row [4];
  logic [7:0] pair_sum [4];   // row i ^ row i+1
  logic [7:0] doubled [4];    // 2 * pair_sum in GF(2^8)

  for (genvar i = 0; i < 4; i++) begin : g_row
    assign row[i] = column[31 - 8 * i -: 8];
    assign pair_sum[i] = row[i] ^ row[(i + 1) % 4];
    assign doubled[i] = {pair_sum[i][6:0], 1'b0} ^ (pair_sum[i][7] ? 8'h1b : 8'h00);
    assign mixed[31 - 8 * i -: 8] = doubled[i] ^ row[(i + 1) % 4] ^ row[(i + 2) % 4] ^ row[(i + 3) % 4];
  end

endmodule
