// Second half of the composite-field AES S-box: GF(2^4) products, inverse map and affine transform.
module aes_sbox_back (
  input  logic [11:0] middle,   // {high, high ^ low, inverse of the norm}
  output logic [7:0]  out_byte
);

  logic [7:0] product;          // inverse in GF((2^4)^2), {high, low}

  // INVERSE HALVES
  gf16_multiply u_high (
    .a       (middle[11:8]),
    .b       (middle[3:0]),
    .product (product[7:4])
  );

  gf16_multiply u_low (
    .a       (middle[7:4]),
    .b       (middle[3:0]),
    .product (product[3:0])
  );

  // INVERSE MAP AND AFFINE
  // One matrix does both, and the affine constant 8'h63 sets bits 0, 1, 5 and 6.
  assign out_byte[0] = ~(product[0] ^ product[1] ^ product[4] ^ product[5]);
  assign out_byte[1] = ~(product[0] ^ product[5]);
  assign out_byte[2] = product[0] ^ product[1] ^ product[2] ^ product[7];
  assign out_byte[3] = product[0] ^ product[1] ^ product[4] ^ product[6];
  assign out_byte[4] = product[0] ^ product[2] ^ product[3];
  assign out_byte[5] = ~(product[1] ^ product[2] ^ product[3] ^ product[6]);
  assign out_byte[6] = ~(product[4] ^ product[5] ^ product[7]);
  assign out_byte[7] = product[1] ^ product[2] ^ product[4] ^ product[7];

endmodule
