// One AES round in two pipeline stages, shared by two interleaved blocks.
module aes_round_lane (
  input  logic         clk,
  input  logic         load,
  input  logic [127:0] load_block,
  input  logic [127:0] load_key,
  input  logic [127:0] round_key,
  input  logic         last_round,
  output logic [127:0] state
);

  logic [127:0] round_input;
  logic [191:0] mid_next;
  logic [191:0] mid;          // S-box halfway values, 12 bits a byte
  logic [127:0] substituted;
  logic [127:0] shifted;
  logic [127:0] mixed;
  logic [127:0] state_next;

  // STAGE A
  assign round_input = load ? (load_block ^ load_key) : state;

  for (genvar n = 0; n < 16; n++) begin : g_front
    aes_sbox_front u_sbox_front (
      .in_byte (round_input[127 - 8 * n -: 8]),
      .middle  (mid_next[191 - 12 * n -: 12])
    );
  end

  always_ff @(posedge clk) begin
    mid <= mid_next;
  end

  // STAGE B
  for (genvar n = 0; n < 16; n++) begin : g_back
    aes_sbox_back u_sbox_back (
      .middle   (mid[191 - 12 * n -: 12]),
      .out_byte (substituted[127 - 8 * n -: 8])
    );
  end

  // SHIFT ROWS
  // Byte r + 4c of the state is row r, column c.
  for (genvar r = 0; r < 4; r++) begin : g_row
    for (genvar c = 0; c < 4; c++) begin : g_column
      assign shifted[127 - 8 * (r + 4 * c) -: 8] = substituted[127 - 8 * (r + 4 * ((c + r) % 4)) -: 8];
    end
  end

  // MIX COLUMNS
  for (genvar c = 0; c < 4; c++) begin : g_mix
    aes_mix_column u_mix_column (
      .column (shifted[127 - 32 * c -: 32]),
      .mixed  (mixed[127 - 32 * c -: 32])
    );
  end

  // ADD ROUND KEY
  assign state_next = (last_round ? shifted : mixed) ^ round_key;

  always_ff @(posedge clk) begin
    state <= state_next;
  end

endmodule
