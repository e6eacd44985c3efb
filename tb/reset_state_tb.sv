// The final netlist, started from unknown state, shows no unknown control output once both resets have ended.
`timescale 1ns/1ps

module reset_state_tb;
  localparam real CLK_PERIOD_NS = 0.941;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam real RESET_NS = 120.0;       // twice the specification's shortest rst_n pulse
  localparam real TAP_RESET_NS = 40.0;    // twice its shortest jtag_trst_n pulse
  localparam int CHECKED_CYCLES = 400;

  // PORTS
  logic clk = 0;
  logic rst_n = 0;
  logic west_valid = 0;
  logic [255:0] west_data = 0;
  logic [31:0] west_byte_en = 0;
  logic [45:0] west_line_addr = 0;
  logic west_half = 0;
  logic [2:0] west_stream = 0;
  logic west_config = 0;
  logic east_ready = 1;
  logic jtag_tck = 0;
  logic jtag_tms = 1;
  logic jtag_tdi = 0;
  logic jtag_trst_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = 0;
  wire west_ready;
  wire east_valid;
  wire [255:0] east_data;
  wire east_first;
  wire east_last;
  wire jtag_tdo;
  wire [15:0] scan_out;

  ide_bridge dut (.*);

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(TCK_PERIOD_NS / 2.0) jtag_tck = ~jtag_tck;

  // RESETS
  bit core_checked = 0;
  bit tap_checked = 0;

  initial begin
    #(TAP_RESET_NS);
    @(negedge jtag_tck);
    jtag_trst_n = 1;
    tap_checked = 1;
  end

  initial begin
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1;
    core_checked = 1;
  end

  // CORE OUTPUTS
  int errors = 0;
  int core_samples = 0;
  int tap_samples = 0;

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown({west_ready, east_valid, east_first, east_last})) begin
        errors++;
        if (errors <= 10) begin
          $error("cycle %0d after reset: west_ready %b east_valid %b east_first %b east_last %b", core_samples,
                 west_ready, east_valid, east_first, east_last);
        end
      end
    end
  end

  // TAP OUTPUT
  // jtag_tdo changes on the falling edge of jtag_tck, so it is sampled on the rising edge.
  always @(posedge jtag_tck) begin
    if (tap_checked) begin
      tap_samples++;
      if ($isunknown(jtag_tdo)) begin
        errors++;
        if (errors <= 10) begin
          $error("jtag_tck edge %0d after reset: jtag_tdo %b", tap_samples, jtag_tdo);
        end
      end
    end
  end

  // IDCODE
  // From Test-Logic-Reset through Run-Test/Idle to Shift-DR, 32 bits out, then back to Run-Test/Idle.
  task automatic tap_step(input bit tms);
    @(negedge jtag_tck);
    jtag_tms = tms;
  endtask

  initial begin
    wait (tap_checked);
    repeat (2) tap_step(1);
    tap_step(0);
    tap_step(1);
    tap_step(0);
    tap_step(0);
    repeat (32) tap_step(0);
    tap_step(1);
    tap_step(1);
    tap_step(0);
  end

  // END
  initial begin
    wait (core_checked);
    repeat (CHECKED_CYCLES) @(negedge clk);
    wait (tap_samples >= 48);
    $display("reset_state: %0d clk cycles and %0d jtag_tck edges checked, %0d errors", core_samples, tap_samples,
             errors);
    if (errors != 0) begin
      $fatal(1, "reset_state: FAIL");
    end
    $display("reset_state: PASS");
    $finish;
  end
endmodule
