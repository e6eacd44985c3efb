// Behavioural AES-256 and GHASH models for the unit testbenches.
package crypto_reference;

  typedef logic [14:0][127:0] round_key_set;

  // FIELD ARITHMETIC
  function automatic logic [7:0] times(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] result;
    result = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        result = result ^ a;
      end
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
    end
    return result;
  endfunction

  // Inverse as a^254, independent of the composite-field circuit.
  function automatic logic [7:0] inverse(input logic [7:0] a);
    logic [7:0] result;
    result = 8'h01;
    for (int i = 0; i < 254; i++) begin
      result = times(result, a);
    end
    return result;
  endfunction

  function automatic logic [7:0] sbox(input logic [7:0] a);
    logic [7:0] b;
    logic [7:0] result;
    b = inverse(a);
    for (int i = 0; i < 8; i++) begin
      result[i] = b[i] ^ b[(i + 4) % 8] ^ b[(i + 5) % 8] ^ b[(i + 6) % 8] ^ b[(i + 7) % 8];
    end
    return result ^ 8'h63;
  endfunction

  // KEY SCHEDULE
  function automatic round_key_set expand(input logic [255:0] key);
    logic [31:0] words [60];
    logic [31:0] temp;
    logic [7:0] rcon;
    round_key_set keys;
    rcon = 8'h01;
    for (int i = 0; i < 8; i++) begin
      words[i] = key[255 - 32 * i -: 32];
    end
    for (int i = 8; i < 60; i++) begin
      temp = words[i - 1];
      if (i % 8 == 0) begin
        temp = {temp[23:0], temp[31:24]};
        temp = {sbox(temp[31:24]), sbox(temp[23:16]), sbox(temp[15:8]), sbox(temp[7:0])};
        temp[31:24] = temp[31:24] ^ rcon;
        rcon = times(rcon, 8'h02);
      end else if (i % 8 == 4) begin
        temp = {sbox(temp[31:24]), sbox(temp[23:16]), sbox(temp[15:8]), sbox(temp[7:0])};
      end
      words[i] = words[i - 8] ^ temp;
    end
    for (int r = 0; r < 15; r++) begin
      keys[r] = {words[4 * r], words[4 * r + 1], words[4 * r + 2], words[4 * r + 3]};
    end
    return keys;
  endfunction

  // CIPHER
  function automatic logic [7:0] get_byte(input logic [127:0] block, input int n);
    return block[127 - 8 * n -: 8];
  endfunction

  function automatic logic [127:0] encrypt(input logic [255:0] key, input logic [127:0] plain);
    round_key_set keys;
    logic [127:0] s;
    logic [127:0] t;
    logic [7:0] a [4];
    keys = expand(key);
    s = plain ^ keys[0];
    for (int r = 1; r <= 14; r++) begin
      for (int n = 0; n < 16; n++) begin
        t[127 - 8 * n -: 8] = sbox(get_byte(s, n));
      end
      for (int row = 0; row < 4; row++) begin
        for (int c = 0; c < 4; c++) begin
          s[127 - 8 * (row + 4 * c) -: 8] = get_byte(t, row + 4 * ((c + row) % 4));
        end
      end
      if (r != 14) begin
        for (int c = 0; c < 4; c++) begin
          for (int row = 0; row < 4; row++) begin
            a[row] = get_byte(s, row + 4 * c);
          end
          for (int row = 0; row < 4; row++) begin
            s[127 - 8 * (row + 4 * c) -: 8] = times(a[row], 8'h02) ^ times(a[(row + 1) % 4], 8'h03)
                                              ^ a[(row + 2) % 4] ^ a[(row + 3) % 4];
          end
        end
      end
      s = s ^ keys[r];
    end
    return s;
  endfunction

  // GHASH
  // Bit-serial product of the GCM specification, algorithm 1, in the GCM bit order.
  function automatic logic [127:0] gf128_multiply(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] z;
    logic [127:0] v;
    z = 128'd0;
    v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) begin
        z = z ^ v;
      end
      v = v[0] ? ((v >> 1) ^ {8'he1, 120'd0}) : (v >> 1);
    end
    return z;
  endfunction

endpackage
