// GHASH unit against the bit-serial GHASH product and the AES-256 test cases of the GCM specification.
`timescale 1ns / 1ps

module ghash_core_tb;
  import crypto_reference::*;

  logic         clk;
  logic         rst;
  logic         start;
  logic [127:0] hash_key;
  logic         block_valid;
  logic         block_ready;
  logic [127:0] block;
  logic [127:0] hash;
  logic         busy;

  logic [127:0] model_hash;
  logic [127:0] model_key;
  int           busy_left;
  int           cycle;
  int           take_count;
  int           last_take;
  int           errors;
  int           hashes_checked;
  logic         checking;
  logic         hash_known;     // cleared by reset, set by start

  ghash_core u_dut (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .hash_key    (hash_key),
    .block_valid (block_valid),
    .block_ready (block_ready),
    .block       (block),
    .hash        (hash),
    .busy        (busy)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // REFERENCE MODEL AND CHECKS
  // Sampled at the rising edge, so every value is the one held during the cycle that the edge ends.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      if (block_ready !== (!busy && !start && !rst)) begin
        $display("%0d: block_ready %b with busy %b start %b rst %b", cycle, block_ready, busy, start, rst);
        errors++;
      end
      if (busy !== (busy_left > 0)) begin
        $display("%0d: busy %b, expected %b", cycle, busy, busy_left > 0);
        errors++;
      end
      if (!busy && hash_known) begin
        hashes_checked++;
        if (hash !== model_hash) begin
          $display("%0d: hash %032h, expected %032h", cycle, hash, model_hash);
          errors++;
        end
      end
    end
    if (rst) begin
      busy_left <= 0;
      hash_known <= 1'b0;
    end else if (start) begin
      busy_left <= 0;
      hash_known <= 1'b1;
      model_hash <= 128'd0;
      model_key <= hash_key;
    end else if (block_valid && block_ready) begin
      busy_left <= 3;
      model_hash <= gf128_multiply(model_hash ^ block, model_key);
      take_count <= take_count + 1;
      last_take <= cycle;
    end else if (busy_left > 0) begin
      busy_left <= busy_left - 1;
    end
  end

  // STIMULUS
  // Inputs change at the falling edge, and a transfer is decided from block_ready just before the rising edge.
  task automatic load_key(input logic [127:0] value);
    @(negedge clk);
    start = 1'b1;
    hash_key = value;
    @(negedge clk);
    start = 1'b0;
    hash_key = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic send(input logic [127:0] value, input int gap_percent);
    logic taken;
    taken = 1'b0;
    while (!taken) begin
      @(negedge clk);
      block_valid = $urandom_range(99) >= gap_percent;
      block = block_valid ? value : {$urandom, $urandom, $urandom, $urandom};
      #0.5;
      taken = block_valid && block_ready;
    end
    @(negedge clk);
    block_valid = 1'b0;
  endtask

  // Blocks are offered back to back: the last transfer of the previous send leaves valid high
  // only when the next block follows at once.
  task automatic send_stream(input logic [127:0] values [], input int gap_percent);
    int i;
    logic taken;
    i = 0;
    while (i < values.size()) begin
      @(negedge clk);
      block_valid = $urandom_range(99) >= gap_percent;
      block = block_valid ? values[i] : {$urandom, $urandom, $urandom, $urandom};
      #0.5;
      taken = block_valid && block_ready;
      if (taken) begin
        i++;
      end
    end
    @(negedge clk);
    block_valid = 1'b0;
    block = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic wait_idle();
    while (busy !== 1'b0) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  task automatic gcm_case(input string name, input logic [255:0] cipher_key, input logic [127:0] subkey,
                          input logic [127:0] counter_block, input logic [127:0] tag, input logic [127:0] values []);
    logic [127:0] expected;
    if (encrypt(cipher_key, 128'd0) !== subkey) begin
      $display("%s: reference E(K, 0) disagrees with H", name);
      errors++;
    end
    expected = tag ^ encrypt(cipher_key, counter_block);
    load_key(subkey);
    send_stream(values, 0);
    wait_idle();
    if (hash !== expected) begin
      $display("%s: GHASH %032h, expected %032h", name, hash, expected);
      errors++;
    end
  endtask

  initial begin
    logic [127:0] values [];
    int first_take;
    int takes_before;
    errors = 0;
    hashes_checked = 0;
    cycle = 0;
    take_count = 0;
    busy_left = 0;
    checking = 1'b0;
    hash_known = 1'b0;
    rst = 1'b1;
    start = 1'b0;
    block_valid = 1'b0;
    block = '0;
    hash_key = '0;
    model_hash = '0;
    model_key = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    checking = 1'b1;
    load_key(128'h0);

    // GCM SPECIFICATION, AES-256 TEST CASES 14 TO 16
    values = new [2];
    values[0] = 128'hcea7403d4d606b6e074ec5d3baf39d18;
    values[1] = 128'h00000000000000000000000000000080;
    gcm_case("test case 14", 256'h0, 128'hdc95c078a2408989ad48a21492842087, 128'h00000000000000000000000000000001,
             128'hd0d1c8a799996bf0265b98b5d48ab919, values);
    values = new [5];
    values[0] = 128'h522dc1f099567d07f47f37a32a84427d;
    values[1] = 128'h643a8cdcbfe5c0c97598a2bd2555d1aa;
    values[2] = 128'h8cb08e48590dbb3da7b08b1056828838;
    values[3] = 128'hc5f61e6393ba7a0abcc9f662898015ad;
    values[4] = 128'h00000000000000000000000000000200;
    gcm_case("test case 15", 256'hfeffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308,
             128'hacbef20579b4b8ebce889bac8732dad7, 128'hcafebabefacedbaddecaf88800000001,
             128'hb094dac5d93471bdec1a502270e3cc6c, values);
    values = new [7];
    values[0] = 128'hfeedfacedeadbeeffeedfacedeadbeef;
    values[1] = 128'habaddad2000000000000000000000000;
    values[2] = 128'h522dc1f099567d07f47f37a32a84427d;
    values[3] = 128'h643a8cdcbfe5c0c97598a2bd2555d1aa;
    values[4] = 128'h8cb08e48590dbb3da7b08b1056828838;
    values[5] = 128'hc5f61e6393ba7a0abcc9f66200000000;
    values[6] = 128'h00000000000000a000000000000001e0;
    gcm_case("test case 16", 256'hfeffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308,
             128'hacbef20579b4b8ebce889bac8732dad7, 128'hcafebabefacedbaddecaf88800000001,
             128'h76fc6ece0f4e1768cddf8853bb2d551b, values);

    // SIX BLOCKS IN 24 CYCLES
    // The first transfer ends cycle t and the hash of all six is valid in cycle t + 24.
    load_key({$urandom, $urandom, $urandom, $urandom});
    values = new [6];
    foreach (values[i]) values[i] = {$urandom, $urandom, $urandom, $urandom};
    takes_before = take_count;
    fork
      send_stream(values, 0);
      begin
        wait (take_count == takes_before + 1);
        first_take = last_take;
      end
    join
    wait_idle();
    if (take_count != takes_before + 6 || last_take - first_take != 20) begin
      $display("six blocks took transfers at %0d and %0d, expected 20 cycles apart", first_take, last_take);
      errors++;
    end

    // RANDOM MESSAGES
    for (int message = 0; message < 300; message++) begin
      load_key({$urandom, $urandom, $urandom, $urandom});
      values = new [1 + $urandom_range(9)];
      foreach (values[i]) values[i] = {$urandom, $urandom, $urandom, $urandom};
      send_stream(values, message % 3 == 0 ? 0 : 40);
      wait_idle();
    end

    // START WHILE BUSY
    for (int delay = 0; delay < 5; delay++) begin
      load_key({$urandom, $urandom, $urandom, $urandom});
      send({$urandom, $urandom, $urandom, $urandom}, 0);
      repeat (delay) @(negedge clk);
      load_key({$urandom, $urandom, $urandom, $urandom});
      values = new [3];
      foreach (values[i]) values[i] = {$urandom, $urandom, $urandom, $urandom};
      send_stream(values, 0);
      wait_idle();
    end

    // RESET WHILE BUSY
    // The hash is undefined after a reset until the next start.
    load_key({$urandom, $urandom, $urandom, $urandom});
    fork
      send_stream(values, 0);
      begin
        repeat (6) @(negedge clk);
        rst = 1'b1;
        @(negedge clk);
        rst = 1'b0;
      end
    join
    wait_idle();
    load_key({$urandom, $urandom, $urandom, $urandom});
    send_stream(values, 0);
    wait_idle();

    // RESULT
    if (errors == 0 && hashes_checked > 1000) begin
      $display("PASS ghash_core_tb: %0d blocks, %0d idle cycles checked", take_count, hashes_checked);
      $finish;
    end else begin
      $display("FAIL ghash_core_tb: %0d errors, %0d idle cycles checked", errors, hashes_checked);
      $fatal(1);
    end
  end

endmodule
