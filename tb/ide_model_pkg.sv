package ide_model_pkg;

  // Blocks are byte strings with byte 0 in bits 127:120, as in the AES and GCM standards.
  // Port vectors carry byte n in bits 8n+7:8n, so every crossing between the two is a byte reversal.
  typedef bit [127:0] block_t;

  // GF(2^8)
  function automatic bit [7:0] gf8_multiply(bit [7:0] a, bit [7:0] b);
    bit [7:0] product = 0;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= a;
      a = a[7] ? ((a << 1) ^ 8'h1b) : (a << 1);
    end
    return product;
  endfunction

  function automatic bit [7:0] gf8_inverse(bit [7:0] a);
    bit [7:0] power = a;
    bit [7:0] result = 8'h01;
    // a^254 by square and multiply
    for (int i = 1; i < 8; i++) begin
      power = gf8_multiply(power, power);
      result = gf8_multiply(result, power);
    end
    return result;
  endfunction

  // S-BOX AND MIXCOLUMNS TABLES
  bit [7:0] sbox_table [256];
  bit [7:0] times2_table [256];
  bit [7:0] times3_table [256];
  bit sbox_ready = 0;

  function automatic void build_sbox();
    bit [7:0] inverse;
    bit [7:0] out;
    for (int x = 0; x < 256; x++) begin
      inverse = (x == 0) ? 8'h00 : gf8_inverse(8'(x));
      out = 8'h63;
      for (int i = 0; i < 8; i++)
        out[i] ^= inverse[i] ^ inverse[(i + 4) % 8] ^ inverse[(i + 5) % 8] ^ inverse[(i + 6) % 8] ^ inverse[(i + 7) % 8];
      sbox_table[x] = out;
      times2_table[x] = gf8_multiply(8'(x), 8'h02);
      times3_table[x] = gf8_multiply(8'(x), 8'h03);
    end
    sbox_ready = 1;
  endfunction

  function automatic bit [7:0] sbox(bit [7:0] x);
    return sbox_table[x];
  endfunction

  // BYTE ORDER
  function automatic bit [7:0] byte_of(block_t block, int n);
    return block[127 - 8 * n -: 8];
  endfunction

  function automatic block_t reverse_bytes(bit [127:0] value);
    block_t out;
    for (int n = 0; n < 16; n++)
      out[127 - 8 * n -: 8] = value[8 * n +: 8];
    return out;
  endfunction

  // AES-256
  class Aes256;
    block_t round_key [15];
    int rounds = 14;  // a variable bound keeps the simulator from unrolling the round loop

    function new(bit [255:0] key_port);
      bit [31:0] w [60];
      bit [31:0] t;
      bit [7:0] rcon;
      if (!sbox_ready)
        build_sbox();
      for (int i = 0; i < 8; i++)
        w[i] = {key_port[32 * i +: 8], key_port[32 * i + 8 +: 8], key_port[32 * i + 16 +: 8], key_port[32 * i + 24 +: 8]};
      for (int i = 8; i < 4 * rounds + 4; i++) begin
        t = w[i - 1];
        if (i % 8 == 0) begin
          rcon = 8'h01 << (i / 8 - 1);
          t = {sbox(t[23:16]) ^ rcon, sbox(t[15:8]), sbox(t[7:0]), sbox(t[31:24])};
        end else if (i % 8 == 4) begin
          t = {sbox(t[31:24]), sbox(t[23:16]), sbox(t[15:8]), sbox(t[7:0])};
        end
        w[i] = w[i - 8] ^ t;
      end
      for (int r = 0; r < 15; r++)
        round_key[r] = {w[4 * r], w[4 * r + 1], w[4 * r + 2], w[4 * r + 3]};
    endfunction

    function block_t encrypt(block_t in);
      block_t state = in ^ round_key[0];
      block_t shifted;
      block_t mixed;
      bit [7:0] a0;
      bit [7:0] a1;
      bit [7:0] a2;
      bit [7:0] a3;
      for (int r = 1; r <= rounds; r++) begin
        // SubBytes and ShiftRows: byte r+4c takes byte r+4((c+r) mod 4)
        for (int c = 0; c < 4; c++)
          for (int row = 0; row < 4; row++)
            shifted[127 - 8 * (row + 4 * c) -: 8] = sbox(byte_of(state, row + 4 * ((c + row) % 4)));
        if (r == rounds) begin
          mixed = shifted;
        end else begin
          for (int c = 0; c < 4; c++) begin
            a0 = byte_of(shifted, 4 * c);
            a1 = byte_of(shifted, 4 * c + 1);
            a2 = byte_of(shifted, 4 * c + 2);
            a3 = byte_of(shifted, 4 * c + 3);
            mixed[127 - 32 * c -: 32] = {times2_table[a0] ^ times3_table[a1] ^ a2 ^ a3,
                                         a0 ^ times2_table[a1] ^ times3_table[a2] ^ a3,
                                         a0 ^ a1 ^ times2_table[a2] ^ times3_table[a3],
                                         times3_table[a0] ^ a1 ^ a2 ^ times2_table[a3]};
          end
        end
        state = mixed ^ round_key[r];
      end
      return state;
    endfunction
  endclass

  // GHASH
  function automatic block_t gf128_multiply(block_t x, block_t y);
    block_t z = 0;
    block_t v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i])
        z ^= v;
      v = v[0] ? ((v >> 1) ^ {8'he1, 120'h0}) : (v >> 1);
    end
    return z;
  endfunction

  // GCM OVER BYTE STRINGS
  // Used by the self-test; the line seal below is the same computation at fixed lengths.
  function automatic void gcm_seal(input Aes256 aes, input bit [95:0] iv, input bit [7:0] aad [$], input bit [7:0] plain [$],
                                   output bit [7:0] cipher [$], output block_t tag);
    block_t h = aes.encrypt(0);
    block_t j0 = {iv, 32'd1};
    block_t s = 0;
    block_t pad;
    block_t b;
    cipher = {};
    for (int n = 0; n < plain.size(); n += 16) begin
      pad = aes.encrypt({iv, 32'(n / 16 + 2)});
      for (int i = 0; i < 16 && n + i < plain.size(); i++)
        cipher.push_back(plain[n + i] ^ byte_of(pad, i));
    end
    for (int n = 0; n < aad.size(); n += 16) begin
      b = 0;
      for (int i = 0; i < 16 && n + i < aad.size(); i++)
        b[127 - 8 * i -: 8] = aad[n + i];
      s = gf128_multiply(s ^ b, h);
    end
    for (int n = 0; n < cipher.size(); n += 16) begin
      b = 0;
      for (int i = 0; i < 16 && n + i < cipher.size(); i++)
        b[127 - 8 * i -: 8] = cipher[n + i];
      s = gf128_multiply(s ^ b, h);
    end
    s = gf128_multiply(s ^ {64'(aad.size() * 8), 64'(cipher.size() * 8)}, h);
    tag = s ^ aes.encrypt(j0);
  endfunction

  // LINE SEAL
  // Port order throughout: line byte n in bits 8n+7:8n, header byte n likewise, MAC byte n likewise.
  function automatic bit [95:0] line_iv(bit [2:0] stream, bit [63:0] counter);
    return {32'h8000_0000 + 32'(stream), counter};
  endfunction

  function automatic bit [511:0] line_keystream(Aes256 aes, bit [2:0] stream, bit [63:0] counter);
    bit [511:0] pad;
    for (int k = 0; k < 4; k++)
      pad[128 * k +: 128] = reverse_bytes(aes.encrypt({line_iv(stream, counter), 32'(k + 2)}));
    return pad;
  endfunction

  function automatic bit [95:0] line_mac(Aes256 aes, block_t h, bit [2:0] stream, bit [63:0] counter, bit [127:0] aad,
                                         bit [511:0] cipher);
    block_t s = gf128_multiply(reverse_bytes(aad), h);
    block_t tag;
    for (int k = 0; k < 4; k++)
      s = gf128_multiply(s ^ reverse_bytes(cipher[128 * k +: 128]), h);
    s = gf128_multiply(s ^ {64'd128, 64'd512}, h);
    tag = s ^ aes.encrypt({line_iv(stream, counter), 32'd1});
    return 96'(reverse_bytes(tag));
  endfunction

  function automatic bit [255:0] header_beat(bit [63:0] mask, bit [45:0] line_addr, bit [2:0] stream, bit [63:0] counter);
    bit [255:0] beat = 0;
    beat[63:0] = mask;
    beat[109:64] = line_addr;
    beat[112:110] = stream;
    beat[191:128] = counter;
    beat[255:248] = 8'h92;
    beat[226:224] = stream;
    return beat;
  endfunction

  // DROP COUNTER
  // Drops are kept by the cycle in which the west port took them, oldest first. The core's copy for the TAP takes every
  // drop before the copy's cycle and clears the count, so a drop in that cycle is the first of the new count. The count
  // saturates at 0xFFFF, and a core reset clears it.
  localparam int DROPS_MAX = 65535;

  class DropCounter;
    longint taken [$];    // cycles of the drops since the last copy or core reset
    int total = 0;

    function void clear();
      taken.delete();
    endfunction

    function void add(longint cycle);
      taken.push_back(cycle);
      total++;
    endfunction

    function int count();
      return taken.size() > DROPS_MAX ? DROPS_MAX : taken.size();
    endfunction

    function int count_to(longint at);
      int found = 0;
      foreach (taken[i])
        if (taken[i] <= at)
          found++;
      return found > DROPS_MAX ? DROPS_MAX : found;
    endfunction

    function int count_after(longint at);
      int found = 0;
      foreach (taken[i])
        if (taken[i] > at)
          found++;
      return found > DROPS_MAX ? DROPS_MAX : found;
    endfunction

    // A copy that read value below saturation took exactly the oldest value drops. A saturated copy takes every drop
    // before its request and cannot place the later ones, whose number is returned.
    function int copy(int value, longint request = 0);
      if (value < DROPS_MAX) begin
        repeat (value)
          if (taken.size() > 0)
            void'(taken.pop_front());
        return 0;
      end
      while (taken.size() > 0 && taken[0] < request)
        void'(taken.pop_front());
      return taken.size();
    endfunction

    // A copy known to fall after every drop up to the given cycle and before every later one
    function void copy_after(longint at);
      while (taken.size() > 0 && taken[0] <= at)
        void'(taken.pop_front());
    endfunction
  endclass

  // SELF-TEST
  // Known answers: FIPS 197 ("Advanced Encryption Standard"), Appendix C.3, and McGrew and Viega, "The Galois/Counter
  // Mode of Operation (GCM)", Appendix B, test case 14 (zero key, zero IV, one zero block).
  function automatic int self_test();
    int failures = 0;
    bit [255:0] key_port;
    Aes256 aes;
    block_t result;
    bit [7:0] aad [$];
    bit [7:0] plain [$];
    bit [7:0] cipher [$];
    block_t cipher_block = 0;
    block_t tag;
    for (int j = 0; j < 32; j++)
      key_port[8 * j +: 8] = 8'(j);
    aes = new(key_port);
    result = aes.encrypt(128'h00112233445566778899aabbccddeeff);
    if (result != 128'h8ea2b7ca516745bfeafc49904b496089) begin
      $display("ERROR model self-test: AES-256 gives %h, expected 8ea2b7ca516745bfeafc49904b496089", result);
      failures++;
    end
    aes = new(256'h0);
    result = aes.encrypt(0);
    if (result != 128'hdc95c078a2408989ad48a21492842087) begin
      $display("ERROR model self-test: H of the zero key is %h, expected dc95c078a2408989ad48a21492842087", result);
      failures++;
    end
    for (int i = 0; i < 16; i++)
      plain.push_back(8'h00);
    gcm_seal(aes, 96'h0, aad, plain, cipher, tag);
    for (int i = 0; i < 16; i++)
      cipher_block[127 - 8 * i -: 8] = cipher[i];
    if (cipher_block != 128'hcea7403d4d606b6e074ec5d3baf39d18 || tag != 128'hd0d1c8a799996bf0265b98b5d48ab919) begin
      $display("ERROR model self-test: GCM gives ciphertext %h tag %h, expected cea7403d4d606b6e074ec5d3baf39d18 tag d0d1c8a799996bf0265b98b5d48ab919",
               cipher_block, tag);
      failures++;
    end
    failures += line_self_test();
    return failures;
  endfunction

  // The line functions must agree with the byte-string GCM on a random line, so the fixed-length path is held to the
  // known answers above.
  function automatic int line_self_test();
    bit [255:0] key_port = {8{32'h5a3c_96e1}} ^ {32{8'h17}};
    Aes256 aes = new(key_port);
    block_t h = aes.encrypt(0);
    bit [2:0] stream = 3'd5;
    bit [63:0] counter = 64'hfedc_ba98_7654_3210;
    bit [511:0] plain;
    bit [511:0] cipher;
    bit [127:0] aad;
    bit [95:0] mac;
    bit [7:0] aad_bytes [$];
    bit [7:0] plain_bytes [$];
    bit [7:0] cipher_bytes [$];
    block_t tag;
    for (int n = 0; n < 64; n++)
      plain[8 * n +: 8] = 8'(n * 37 + 11);
    aad = 128'(header_beat(64'hffff_ffff_ffff_ffff, 46'h1234_5678_9ab, stream, counter));
    cipher = plain ^ line_keystream(aes, stream, counter);
    mac = line_mac(aes, h, stream, counter, aad, cipher);
    for (int n = 0; n < 16; n++)
      aad_bytes.push_back(aad[8 * n +: 8]);
    for (int n = 0; n < 64; n++)
      plain_bytes.push_back(plain[8 * n +: 8]);
    gcm_seal(aes, line_iv(stream, counter), aad_bytes, plain_bytes, cipher_bytes, tag);
    for (int n = 0; n < 64; n++)
      if (cipher_bytes[n] != cipher[8 * n +: 8]) begin
        $display("ERROR model self-test: line ciphertext byte %0d differs from the string GCM", n);
        return 1;
      end
    for (int n = 0; n < 12; n++)
      if (mac[8 * n +: 8] != byte_of(tag, n)) begin
        $display("ERROR model self-test: line MAC byte %0d differs from the string GCM", n);
        return 1;
      end
    return 0;
  endfunction

endpackage
