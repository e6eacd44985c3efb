// AES-256 through the key schedule and one round lane, with two interleaved blocks and random load times.
`timescale 1ns / 1ps

module aes_round_lane_tb;
  import crypto_reference::*;

  localparam int KEYS = 6;
  localparam int BLOCKS = 200;

  logic         clk;
  logic         rst;
  logic         start;
  logic [255:0] key;
  logic         busy;
  logic         round_key_valid;
  logic [3:0]   round_key_index;
  logic [127:0] expanded_key;

  logic         load;
  logic [127:0] load_block;
  logic [127:0] load_key;
  logic [127:0] round_key;
  logic         last_round;
  logic [127:0] state;

  logic [255:0] cipher_keys [KEYS];
  round_key_set schedules [KEYS];
  int           block_key [BLOCKS];
  logic [127:0] plain [BLOCKS];
  logic [127:0] expected [BLOCKS];
  int           load_cycle [BLOCKS];
  int           errors;
  int           blocks_checked;

  aes_key_expand u_key_expand (
    .clk             (clk),
    .rst             (rst),
    .start           (start),
    .key             (key),
    .busy            (busy),
    .round_key_valid (round_key_valid),
    .round_key_index (round_key_index),
    .round_key       (expanded_key)
  );

  aes_round_lane u_dut (
    .clk        (clk),
    .load       (load),
    .load_block (load_block),
    .load_key   (load_key),
    .round_key  (round_key),
    .last_round (last_round),
    .state      (state)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // KEY SCHEDULES FROM THE KEY EXPANSION UNIT
  task automatic expand_key(input int index);
    @(negedge clk);
    start = 1'b1;
    key = cipher_keys[index];
    @(negedge clk);
    start = 1'b0;
    while (round_key_valid) begin
      schedules[index][round_key_index] = expanded_key;
      @(negedge clk);
    end
  endtask

  // BLOCK PLAN
  // A block occupies stage A on the cycles of its load parity for 28 cycles, so two blocks of one parity
  // must load at least 28 cycles apart. The first pairs reload in the cycle in which the ciphertext appears.
  task automatic plan_blocks();
    int last_load [2];
    int cycle;
    for (int b = 0; b < BLOCKS; b++) begin
      block_key[b] = b < 2 ? b : int'($urandom_range(KEYS - 1));
      plain[b] = {$urandom, $urandom, $urandom, $urandom};
      expected[b] = encrypt(cipher_keys[block_key[b]], plain[b]);
    end
    plain[0] = 128'h00112233445566778899aabbccddeeff;
    plain[1] = 128'h00000000000000000000000000000000;
    expected[0] = encrypt(cipher_keys[0], plain[0]);
    expected[1] = encrypt(cipher_keys[1], plain[1]);
    for (int b = 0; b < 8; b++) begin
      load_cycle[b] = 28 * (b / 2) + b % 2;
    end
    last_load[0] = load_cycle[6];
    last_load[1] = load_cycle[7];
    cycle = load_cycle[7];
    for (int b = 8; b < BLOCKS; b++) begin
      cycle = cycle + 1 + int'($urandom_range(3));
      if (b == BLOCKS - 1) begin
        cycle = cycle + 60;
      end
      while (cycle - last_load[cycle % 2] < 28) begin
        cycle++;
      end
      load_cycle[b] = cycle;
      last_load[cycle % 2] = cycle;
    end
  endtask

  // ONE LANE CYCLE
  task automatic drive_cycle(input int cycle);
    int round;
    load = 1'b0;
    load_block = {$urandom, $urandom, $urandom, $urandom};
    load_key = {$urandom, $urandom, $urandom, $urandom};
    round_key = {$urandom, $urandom, $urandom, $urandom};
    last_round = 1'($urandom);
    for (int b = 0; b < BLOCKS; b++) begin
      if (cycle == load_cycle[b]) begin
        load = 1'b1;
        load_block = plain[b];
        load_key = schedules[block_key[b]][0];
      end
      if ((cycle - load_cycle[b]) % 2 == 1 && cycle > load_cycle[b] && cycle < load_cycle[b] + 28) begin
        round = (cycle - load_cycle[b] + 1) / 2;
        round_key = schedules[block_key[b]][round];
        last_round = round == 14;
      end
      if (cycle == load_cycle[b] + 28) begin
        blocks_checked++;
        if (state !== expected[b]) begin
          $display("block %0d loaded at %0d: got %032h, expected %032h", b, load_cycle[b], state, expected[b]);
          errors++;
        end
      end
    end
  endtask

  initial begin
    errors = 0;
    blocks_checked = 0;
    rst = 1'b1;
    start = 1'b0;
    key = '0;
    load = 1'b0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // KEYS
    cipher_keys[0] = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
    cipher_keys[1] = 256'h0;
    for (int k = 2; k < KEYS; k++) begin
      cipher_keys[k] = {8{$urandom}};
    end
    for (int k = 0; k < KEYS; k++) begin
      expand_key(k);
    end

    // KNOWN ANSWERS
    // FIPS 197 appendix C.3, and the GCM specification's test case 13 hash subkey E(0, 0).
    plan_blocks();
    if (expected[0] !== 128'h8ea2b7ca516745bfeafc49904b496089 || expected[1] !== 128'hdc95c078a2408989ad48a21492842087) begin
      $display("reference cipher disagrees with the known answers");
      errors++;
    end

    // LANE RUN
    for (int cycle = 0; cycle <= load_cycle[BLOCKS - 1] + 28; cycle++) begin
      @(negedge clk);
      drive_cycle(cycle);
    end

    // RESULT
    if (errors == 0 && blocks_checked == BLOCKS) begin
      $display("PASS aes_round_lane_tb: %0d blocks, first two are FIPS 197 C.3 and E(0, 0)", blocks_checked);
      $finish;
    end else begin
      $display("FAIL aes_round_lane_tb: %0d errors, %0d of %0d blocks checked", errors, blocks_checked, BLOCKS);
      $fatal(1);
    end
  end

endmodule
