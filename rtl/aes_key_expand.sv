// AES-256 key schedule that delivers one round key a cycle.
module aes_key_expand (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [255:0] key,
  output logic         busy,
  output logic         round_key_valid,
  output logic [3:0]   round_key_index,
  output logic [127:0] round_key
);

  logic [127:0] previous_key;     // round key index - 1, or round key 1 while the index is 0
  logic         rotate;           // the next round key starts an even group of eight words
  logic [31:0]  last_word;
  logic [31:0]  substituted;
  logic [7:0]   round_constant;
  logic [31:0]  word_input;
  logic [127:0] next_key;

  // SUBWORD AND ROTWORD
  assign rotate = round_key_index[0];
  assign last_word = rotate ? {round_key[23:0], round_key[31:24]} : round_key[31:0];

  for (genvar n = 0; n < 4; n++) begin : g_sbox
    logic [11:0] middle;

    aes_sbox_front u_sbox_front (
      .in_byte (last_word[31 - 8 * n -: 8]),
      .middle  (middle)
    );

    aes_sbox_back u_sbox_back (
      .middle   (middle),
      .out_byte (substituted[31 - 8 * n -: 8])
    );
  end

  // Round key 2k takes Rcon[k], which is x^(k-1), and the index is 2k - 1 when it is computed.
  assign round_constant = rotate ? (8'h01 << round_key_index[3:1]) : 8'h00;
  assign word_input = substituted ^ {round_constant, 24'h000000};

  // NEXT ROUND KEY
  // Each word is formed from the words of previous_key directly rather than through the word before it.
  assign next_key[127:96] = word_input ^ previous_key[127:96];
  assign next_key[95:64] = word_input ^ previous_key[127:96] ^ previous_key[95:64];
  assign next_key[63:32] = word_input ^ previous_key[127:96] ^ previous_key[95:64] ^ previous_key[63:32];
  assign next_key[31:0] = word_input ^ previous_key[127:96] ^ previous_key[95:64] ^ previous_key[63:32] ^ previous_key[31:0];

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      round_key_valid <= 1'b0;
      round_key_index <= 4'd0;
    end else if (start) begin
      round_key_valid <= 1'b1;
      round_key_index <= 4'd0;
    end else if (round_key_valid) begin
      round_key_valid <= round_key_index != 4'd14;
      round_key_index <= round_key_index == 4'd14 ? 4'd0 : round_key_index + 4'd1;
    end
  end

  assign busy = round_key_valid;

  // KEY REGISTERS
  always_ff @(posedge clk) begin
    if (start) begin
      round_key <= key[255:128];
      previous_key <= key[127:0];
    end else if (round_key_valid) begin
      round_key <= round_key_index == 4'd0 ? previous_key : next_key;
      previous_key <= round_key;
    end
  end

endmodule
