// First half of the composite-field AES S-box: isomorphic map and GF(2^4) inversion.
module aes_sbox_front (
  input  logic [7:0]  in_byte,
  output logic [11:0] middle    // {high, high ^ low, inverse of the norm}
);

  // The byte is mapped into GF((2^4)^2) built as y^2 = y + 4'hc over GF(2^4) with x^4 + x + 1.
  // The map sends the AES generator x to 8'h34, the root of the AES polynomial that needs the fewest XOR gates.
  // The register cut inside the S-box follows "High throughput FPGA implementation of Advanced Encryption
  // Standard algorithm", section 1 (pipelined composite-field S-box).
  logic [7:0] mapped;       // {high, low}
  logic [3:0] square_term;  // 4'hc * high^2 ^ low^2, linear in the input byte
  logic [3:0] cross_term;   // high * low
  logic [3:0] norm;

  // ISOMORPHIC MAP
  assign mapped[0] = in_byte[0] ^ in_byte[4] ^ in_byte[7];
  assign mapped[1] = in_byte[2] ^ in_byte[3] ^ in_byte[4] ^ in_byte[5] ^ in_byte[7];
  assign mapped[2] = in_byte[1] ^ in_byte[3] ^ in_byte[6];
  assign mapped[3] = in_byte[2] ^ in_byte[6] ^ in_byte[7];
  assign mapped[4] = in_byte[1] ^ in_byte[2] ^ in_byte[3] ^ in_byte[5] ^ in_byte[7];
  assign mapped[5] = in_byte[1] ^ in_byte[4] ^ in_byte[5] ^ in_byte[6];
  assign mapped[6] = in_byte[2] ^ in_byte[3];
  assign mapped[7] = in_byte[5] ^ in_byte[7];

  // NORM
  assign square_term[0] = in_byte[0] ^ in_byte[2];
  assign square_term[1] = in_byte[1] ^ in_byte[2] ^ in_byte[5] ^ in_byte[6] ^ in_byte[7];
  assign square_term[2] = in_byte[3];
  assign square_term[3] = in_byte[1] ^ in_byte[3] ^ in_byte[6] ^ in_byte[7];

  gf16_multiply u_cross (
    .a       (mapped[7:4]),
    .b       (mapped[3:0]),
    .product (cross_term)
  );

  assign norm = square_term ^ cross_term;

  // INVERSION
  gf16_inverse u_inverse (
    .value   (norm),
    .inverse (middle[3:0])
  );

  assign middle[11:8] = mapped[7:4];
  assign middle[7:4] = mapped[7:4] ^ mapped[3:0];

endmodule
