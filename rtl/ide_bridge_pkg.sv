// Build-time sizes of ide_bridge shared by the RTL and its testbench.
package ide_bridge_pkg;

  parameter int LANES = 1;  // AES round lanes, set by the first synthesis counts

endpackage
