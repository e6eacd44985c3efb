// The testbench's workload run with the block's activity written for a window of steady traffic.
`timescale 1ns/1ps

module ir_workload;

  ide_bridge_tb bench ();

  // By the 16th packet the line store is full, the west port is held back and a line leaves every 70 cycles. The
  // window is a whole number of line intervals at one or two lanes.
  int skip_packets = 16;
  int window_cycles = 2100;
  string vcd_file = "activity.vcd";
  int packets = 0;
  longint window_start_cycle = 0;
  realtime window_start_ns = 0;

  always @(posedge bench.clk)
    if (bench.east_valid && bench.east_ready && bench.east_first)
      packets <= packets + 1;

  // The dump starts with the window, so that the timer averages over the window alone. Two levels give the pins of
  // every cell of the flat netlist.
  initial begin
    void'($value$plusargs("skip_packets=%d", skip_packets));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("vcd=%s", vcd_file));
    wait (packets == skip_packets);
    @(negedge bench.clk);
    window_start_cycle = bench.cycle;
    window_start_ns = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(2, bench.dut);
    repeat (window_cycles)
      @(negedge bench.clk);
    $dumpflush;
    $display("WINDOW cycles %0d to %0d, %.3f ns to %.3f ns, packets %0d to %0d, errors %0d", window_start_cycle,
             bench.cycle, window_start_ns, $realtime, skip_packets, packets, bench.errors);
    $finish;
  end

endmodule
