// Reset synchronizer of the core, with two release registers behind it.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic clear_n,   // asynchronous assertion, release on clk
  output logic core_rst,
  output logic port_rst    // copy of core_rst for the port gates alone
);

  logic sync_first;
  logic sync_second;
  logic release_first;
  logic test_reset_n;

  // SYNCHRONIZER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  assign clear_n = test_mode ? rst_n : sync_second;

  // RELEASE REGISTERS
  // port_rst duplicates core_rst so that the port gates sit next to their own register, away from the reset tree.
  // The set is live only in test mode. In functional operation core_rst then changes on clk edges
  // alone, and the set pin keeps both flops out of the scan chains.
  assign test_reset_n = rst_n || !test_mode;

  always_ff @(posedge clk or negedge test_reset_n) begin
    if (!test_reset_n) begin
      release_first <= 1'b0;
      core_rst <= 1'b1;
      port_rst <= 1'b1;
    end else begin
      release_first <= clear_n;
      core_rst <= !release_first;
      port_rst <= !release_first;
    end
  end

endmodule
