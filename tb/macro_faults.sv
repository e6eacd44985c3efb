// Each macro model gets one of these, which writes the stuck bit back after every clock of the macro while the
// testbench names that macro. The model writes on the rising edge, so the bit is stuck again before the next access.
bind fakeregfile_64x64 regfile_64x64_fault u_fault ();
bind fakeram7_128x64 sram_128x64_fault u_fault ();
bind fakeram7_64x256 sram_64x256_fault u_fault ();

module regfile_64x64_fault;
  int number;

  initial
    number = ide_bridge_tb.fault_site($sformatf("%m"));

  always @(negedge fakeregfile_64x64.wclk or negedge fakeregfile_64x64.rclk)
    if (ide_bridge_tb.fault_on && ide_bridge_tb.fault_macro == number)
      fakeregfile_64x64.memory[ide_bridge_tb.fault_address][ide_bridge_tb.fault_bit] = ide_bridge_tb.fault_value;
endmodule

module sram_128x64_fault;
  int number;

  initial
    number = ide_bridge_tb.fault_site($sformatf("%m"));

  always @(negedge fakeram7_128x64.clk)
    if (ide_bridge_tb.fault_on && ide_bridge_tb.fault_macro == number)
      fakeram7_128x64.memory[ide_bridge_tb.fault_address][ide_bridge_tb.fault_bit] = ide_bridge_tb.fault_value;
endmodule

module sram_64x256_fault;
  int number;

  initial
    number = ide_bridge_tb.fault_site($sformatf("%m"));

  always @(negedge fakeram7_64x256.clk)
    if (ide_bridge_tb.fault_on && ide_bridge_tb.fault_macro == number)
      fakeram7_64x256.memory[ide_bridge_tb.fault_address][ide_bridge_tb.fault_bit] = ide_bridge_tb.fault_value;
endmodule
