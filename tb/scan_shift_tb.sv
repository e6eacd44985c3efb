// A random pattern shifted through every scan chain of the final netlist, against the traced length and polarity.
`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 256;
  localparam real SHIFT_PERIOD_NS = 10.0;

  // PORTS
  logic clk = 0;
  logic rst_n = 1;
  logic west_valid = 0;
  logic [255:0] west_data = 0;
  logic [31:0] west_byte_en = 0;
  logic [45:0] west_line_addr = 0;
  logic west_half = 0;
  logic [2:0] west_stream = 0;
  logic west_config = 0;
  logic east_ready = 0;
  logic jtag_tck = 0;
  logic jtag_tms = 1;
  logic jtag_tdi = 0;
  logic jtag_trst_n = 0;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [15:0] scan_in = 0;
  wire west_ready;
  wire east_valid;
  wire [255:0] east_data;
  wire east_first;
  wire east_last;
  wire jtag_tdo;
  wire [15:0] scan_out;

  ide_bridge dut (.*);

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  // CHAIN TABLE
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;

  initial begin
    string path;
    int handle;
    int chain;
    int chain_length;
    int chain_inverted;
    int read_count;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int row = 0; row < CHAINS; row++) begin
      read_count = $fscanf(handle, "%d %d %d\n", chain, chain_length, chain_inverted);
      if (read_count != 3 || chain != row || chain_length < 1) begin
        $fatal(1, "%s: row %0d is not 'chain length inverted'", path, row);
      end
      length[row] = chain_length;
      inverted[row] = chain_inverted[0];
    end
    $fclose(handle);
    longest = 0;
    foreach (length[row]) begin
      longest = (length[row] > longest) ? length[row] : longest;
    end
  end

  // SHIFT
  // Bit k is driven before rising edge k + 1 and must show at the chain's scan_out after edge k + length.
  bit pattern [CHAINS][];
  int errors = 0;
  int checked = 0;

  initial begin
    int total;
    void'($urandom(1));
    #1;
    total = longest + PATTERN_BITS;
    foreach (pattern[row]) begin
      pattern[row] = new[total];
      for (int bit_index = 0; bit_index < total; bit_index++) begin
        pattern[row][bit_index] = $urandom_range(1, 0);
      end
      scan_in[row] = pattern[row][0];
    end
    for (int edges = 1; edges < total; edges++) begin
      @(negedge clk);
      foreach (pattern[row]) begin
        if (edges >= length[row]) begin
          if (scan_out[row] !== (pattern[row][edges - length[row]] ^ inverted[row])) begin
            errors++;
            if (errors <= 10) begin
              $error("chain %0d after edge %0d: scan_out %b, expected %b", row, edges, scan_out[row],
                     pattern[row][edges - length[row]] ^ inverted[row]);
            end
          end
          checked++;
        end
        scan_in[row] = pattern[row][edges];
      end
    end
    @(negedge clk);
    $display("scan_shift: %0d chains, longest %0d flops, %0d bits checked, %0d errors", CHAINS, longest, checked,
             errors);
    if (errors != 0 || checked == 0) begin
      $fatal(1, "scan_shift: FAIL");
    end
    $display("scan_shift: PASS");
    $finish;
  end
endmodule
