// West port register with one skid entry, so that west_ready comes straight from a flop.
module west_port (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         port_rst,
  input  logic         scan_en,
  input  logic         west_valid,
  output logic         west_ready,
  input  logic [255:0] west_data,
  input  logic [31:0]  west_byte_en,
  input  logic [45:0]  west_line_addr,
  input  logic         west_half,
  input  logic [2:0]   west_stream,
  input  logic         west_config,
  output logic         port_valid,
  input  logic         port_stall,
  output logic [255:0] port_data,
  output logic [31:0]  port_byte_en,
  output logic [45:0]  port_line_addr,
  output logic         port_half,
  output logic [2:0]   port_stream,
  output logic         port_config,
  output logic         port_load,
  output logic [2:0]   load_stream,
  output logic [45:0]  load_line_addr
);

  typedef struct packed {
    logic         is_config;
    logic [2:0]   stream;
    logic         half;
    logic [45:0]  line_addr;
    logic [31:0]  byte_en;
    logic [255:0] data;
  } transfer_t;

  transfer_t west_word;
  transfer_t load_word;
  transfer_t port_word;
  transfer_t skid_word;
  logic      ready;
  logic      skid_valid;
  logic      accept;
  logic      advance;
  logic      skid_load;
  logic      port_clk;
  logic      skid_clk;

  assign west_word = {west_config, west_stream, west_half, west_line_addr, west_byte_en, west_data};

  // HANDSHAKE
  // The ready flop is always the inverse of skid_valid. It is kept apart so that the port output
  // does not hang on the skid select, which fans out to every bit of the port register. It resets
  // high, so west_ready rises in the first cycle after core_rst falls.
  assign west_ready = ready && !port_rst;
  assign accept = west_valid && west_ready;
  assign advance = !port_valid || !port_stall;
  assign port_load = advance && (skid_valid || accept);
  assign skid_load = !advance && accept;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b1;
    end else begin
      if (advance) begin
        port_valid <= skid_valid || accept;
      end
      skid_valid <= !advance && (skid_valid || accept);
      ready <= advance || !(skid_valid || accept);
    end
  end

  // PORT REGISTER
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // The merger sees the key that enters the register, so it can compare it one cycle ahead.
  assign load_word = skid_valid ? skid_word : west_word;
  assign load_stream = load_word.stream;
  assign load_line_addr = load_word.line_addr;

  always_ff @(posedge port_clk) begin
    port_word <= load_word;
  end

  assign {port_config, port_stream, port_half, port_line_addr, port_byte_en, port_data} = port_word;

  // SKID ENTRY
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= west_word;
  end

  // ASSERTIONS
  skid_only_when_full : assert property (@(posedge clk) disable iff (core_rst !== 1'b0) skid_valid |-> port_valid);
  ready_only_when_empty : assert property (@(posedge clk) disable iff (core_rst !== 1'b0) ready |-> !skid_valid);

endmodule
