// Exhaustive check of the two S-box halves against the reference S-box.
`timescale 1ns / 1ps

module aes_sbox_tb;
  import crypto_reference::*;

  logic [7:0]  in_byte;
  logic [11:0] middle;
  logic [7:0]  out_byte;
  int          errors;

  aes_sbox_front u_front (
    .in_byte (in_byte),
    .middle  (middle)
  );

  aes_sbox_back u_back (
    .middle   (middle),
    .out_byte (out_byte)
  );

  initial begin
    errors = 0;

    // ANCHORS OF THE REFERENCE
    // S-box entries from FIPS 197 figure 7.
    if (sbox(8'h00) !== 8'h63 || sbox(8'h53) !== 8'hed || sbox(8'hff) !== 8'h16 || sbox(8'h10) !== 8'hca) begin
      $display("reference S-box disagrees with FIPS 197");
      errors++;
    end

    // ALL INPUTS
    for (int value = 0; value < 256; value++) begin
      in_byte = value[7:0];
      #1;
      if (out_byte !== sbox(in_byte)) begin
        $display("S(%02h): got %02h, expected %02h", in_byte, out_byte, sbox(in_byte));
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS aes_sbox_tb: 256 inputs");
      $finish;
    end else begin
      $display("FAIL aes_sbox_tb: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
