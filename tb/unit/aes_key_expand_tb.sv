// Key schedule checked against the reference schedule, with back-to-back starts, restarts and resets.
`timescale 1ns / 1ps

module aes_key_expand_tb;
  import crypto_reference::*;

  logic         clk;
  logic         rst;
  logic         start;
  logic [255:0] key;
  logic         busy;
  logic         round_key_valid;
  logic [3:0]   round_key_index;
  logic [127:0] round_key;

  round_key_set expected;
  logic         model_valid;
  int           model_index;
  int           errors;
  int           keys_checked;
  logic         checking;

  aes_key_expand u_dut (
    .clk             (clk),
    .rst             (rst),
    .start           (start),
    .key             (key),
    .busy            (busy),
    .round_key_valid (round_key_valid),
    .round_key_index (round_key_index),
    .round_key       (round_key)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // SEQUENCE MODEL
  // Keys are valid one cycle after start, in index order, one a cycle.
  always @(posedge clk) begin
    if (rst) begin
      model_valid <= 1'b0;
    end else if (start) begin
      model_valid <= 1'b1;
      model_index <= 0;
      expected <= expand(key);
    end else if (model_valid) begin
      model_valid <= model_index != 14;
      model_index <= model_index + 1;
    end
  end

  // OUTPUT CHECK
  // Outputs are sampled at the rising edge that ends their cycle, and inputs change at the falling edge.
  always @(posedge clk) begin
    if (checking) begin
      if (round_key_valid !== model_valid || busy !== model_valid) begin
        $display("%t: valid %b busy %b, expected %b", $time, round_key_valid, busy, model_valid);
        errors++;
      end else if (model_valid) begin
        keys_checked++;
        if (round_key_index !== 4'(model_index) || round_key !== expected[model_index]) begin
          $display("%t: key %0d = %032h, expected key %0d = %032h", $time, round_key_index, round_key,
                   model_index, expected[model_index]);
          errors++;
        end
      end
    end
  end

  task automatic start_key(input logic [255:0] value);
    @(negedge clk);
    start = 1'b1;
    key = value;
    @(negedge clk);
    start = 1'b0;
    key = {8{$urandom}};
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    round_key_set anchor;
    errors = 0;
    keys_checked = 0;
    checking = 1'b0;
    rst = 1'b1;
    start = 1'b0;
    key = '0;
    idle(3);
    rst = 1'b0;
    checking = 1'b1;

    // ANCHORS OF THE REFERENCE
    // Round keys from FIPS 197 appendices A.3 and C.3.
    anchor = expand(256'h603deb1015ca71be2b73aef0857d77811f352c073b6108d72d9810a30914dff4);
    if (anchor[2][127:96] !== 32'h9ba35411 || anchor[14][31:0] !== 32'h706c631e) begin
      $display("reference schedule disagrees with FIPS 197 A.3");
      errors++;
    end
    anchor = expand(256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f);
    if (anchor[14] !== 128'h24fc79ccbf0979e9371ac23c6d68de36) begin
      $display("reference schedule disagrees with FIPS 197 C.3");
      errors++;
    end

    // FIPS 197 KEYS
    start_key(256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f);
    idle(16);
    start_key(256'h603deb1015ca71be2b73aef0857d77811f352c073b6108d72d9810a30914dff4);
    idle(16);

    // BACK TO BACK
    // The next start comes in the cycle in which round key 14 is valid.
    for (int i = 0; i < 20; i++) begin
      start_key({8{$urandom}});
      idle(13);
    end
    idle(2);

    // RESTART WHILE BUSY
    for (int i = 1; i <= 15; i++) begin
      start_key({8{$urandom}});
      idle(i - 1);
      start_key({8{$urandom}});
      idle(16);
    end

    // RESET WHILE BUSY
    start_key({8{$urandom}});
    idle(5);
    rst = 1'b1;
    idle(1);
    rst = 1'b0;
    start_key({8{$urandom}});
    idle(16);

    // RESULT
    // 710 keys: 2 FIPS keys and 20 back to back in full, 15 restarts (134 + 225 keys), 6 before a reset and 15 after.
    if (errors == 0 && keys_checked == 710) begin
      $display("PASS aes_key_expand_tb: %0d round keys", keys_checked);
      $finish;
    end else begin
      $display("FAIL aes_key_expand_tb: %0d errors, %0d round keys", errors, keys_checked);
      $fatal(1);
    end
  end

endmodule
