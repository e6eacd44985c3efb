// Multiplicative inverse in GF(2^4) with the field polynomial x^4 + x + 1, zero mapped to zero.
module gf16_inverse (
  input  logic [3:0] value,
  output logic [3:0] inverse
);

  always_comb begin
    case (value)
      4'h0: inverse = 4'h0;
      4'h1: inverse = 4'h1;
      4'h2: inverse = 4'h9;
      4'h3: inverse = 4'he;
      4'h4: inverse = 4'hd;
      4'h5: inverse = 4'hb;
      4'h6: inverse = 4'h7;
      4'h7: inverse = 4'h6;
      4'h8: inverse = 4'hf;
      4'h9: inverse = 4'h2;
      4'ha: inverse = 4'hc;
      4'hb: inverse = 4'h5;
      4'hc: inverse = 4'ha;
      4'hd: inverse = 4'h4;
      4'he: inverse = 4'h3;
      default: inverse = 4'h8;
    endcase
  end

endmodule
