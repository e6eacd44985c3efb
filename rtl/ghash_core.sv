// GHASH multiply and accumulate over four cycles a block, 32 multiplier bits a cycle.
module ghash_core (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [127:0] hash_key,
  input  logic         block_valid,
  output logic         block_ready,
  input  logic [127:0] block,
  output logic [127:0] hash,
  output logic         busy
);

  // Internal vectors hold bit i as the coefficient of x^i, the reverse of the port order,
  // so that the shifts below read as polynomial degrees.
  logic [127:0] subkey;           // H
  logic [127:0] accumulator;      // Y, or the partial product while busy
  logic [95:0]  remaining;        // multiplier digits still to be applied, highest degree first
  logic [1:0]   digit_count;
  logic [127:0] key_term;
  logic [127:0] block_term;
  logic [127:0] multiplier;       // Y ^ block
  logic         take;
  logic [31:0]  digit;
  logic [159:0] product;
  logic [127:0] reduced;

  // PORT ORDER
  for (genvar i = 0; i < 128; i++) begin : g_reverse
    assign key_term[i] = hash_key[127 - i];
    assign block_term[i] = block[127 - i];
    assign hash[i] = accumulator[127 - i];
  end

  // HANDSHAKE
  assign block_ready = !busy && !start && !rst;
  assign take = block_valid && block_ready;

  // DIGIT PRODUCT
  // Horner's rule from the highest digit: accumulator * x^32 + digit * H, so H never shifts.
  assign multiplier = accumulator ^ block_term;
  assign digit = busy ? remaining[95:64] : multiplier[127:96];

  always_comb begin
    product = {busy ? accumulator : 128'd0, 32'd0};
    for (int j = 0; j < 32; j++) begin
      product = product ^ ({32'd0, subkey & {128{digit[j]}}} << j);
    end
  end

  // REDUCTION
  // x^128 = x^7 + x^2 + x + 1, and one fold suffices because the overflow reaches only x^38.
  always_comb begin
    reduced = product[127:0];
    for (int k = 0; k < 32; k++) begin
      reduced = reduced ^ ((128'h87 & {128{product[128 + k]}}) << k);
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst || start) begin
      busy <= 1'b0;
      digit_count <= 2'd0;
    end else if (take) begin
      busy <= 1'b1;
      digit_count <= 2'd0;
    end else if (busy) begin
      busy <= digit_count != 2'd2;
      digit_count <= digit_count + 2'd1;
    end
  end

  // DATAPATH REGISTERS
  always_ff @(posedge clk) begin
    if (start) begin
      accumulator <= 128'd0;
      subkey <= key_term;
    end else if (take || busy) begin
      accumulator <= reduced;
      remaining <= busy ? {remaining[63:0], 32'd0} : multiplier[95:0];
    end
  end

endmodule
