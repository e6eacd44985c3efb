// Outbound MMIO IDE bridge of one CXL x16 root port.
module ide_bridge #(
  parameter int LANES = ide_bridge_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         west_valid,
  output logic         west_ready,
  input  logic [255:0] west_data,
  input  logic [31:0]  west_byte_en,
  input  logic [45:0]  west_line_addr,
  input  logic         west_half,
  input  logic [2:0]   west_stream,
  input  logic         west_config,
  output logic         east_valid,
  input  logic         east_ready,
  output logic [255:0] east_data,
  output logic         east_first,
  output logic         east_last,
  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  input  logic         jtag_trst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESET
  logic                 clear_n;
  logic                 core_rst;
  logic                 port_rst;

  // WEST PORT TO MERGER
  logic                 port_valid;
  logic                 port_stall;
  logic [255:0]         port_data;
  logic [31:0]          port_byte_en;
  logic [45:0]          port_line_addr;
  logic                 port_half;
  logic [2:0]           port_stream;
  logic                 port_config;
  logic                 port_load;
  logic [2:0]           load_stream;
  logic [45:0]          load_line_addr;

  // MERGER TO LINE STORE AND SEQUENCER
  logic                 write_enable;
  logic [5:0]           write_slot;
  logic                 write_half;
  logic [255:0]         write_data;
  logic [31:0]          write_byte_en;
  logic [63:0]          write_valid_word;
  logic                 close_valid;
  logic [5:0]           close_slot;
  logic [2:0]           close_stream;
  logic [45:0]          close_addr;
  logic                 counter_load;
  logic [2:0]           counter_load_stream;
  logic [63:0]          counter_load_value;

  // KEY LOADING AND CARRIED MASKS
  logic                 key_start;
  logic [2:0]           key_stream;
  logic [255:0]         key;
  logic                 key_done;
  logic                 carry_clear;
  logic [2:0]           carry_clear_stream;
  logic                 carry_clear_all;

  // IDLE FLAGS
  logic                 sequencer_idle;
  logic                 engine_idle;
  logic                 ghash_idle;
  logic                 packer_idle;
  logic                 key_idle;

  // LINE QUEUE HEAD
  logic                 line_valid;
  logic [5:0]           line_slot;
  logic [2:0]           line_stream;
  logic [63:0]          line_counter;
  logic [45:0]          line_addr;
  logic                 line_pop;

  // LINE STORE READ
  logic                 valid_read_enable;
  logic [5:0]           valid_read_slot;
  logic [63:0]          valid_read_data;
  logic [1:0]           data_read_enable;
  logic [5:0]           data_read_slot;
  logic [511:0]         data_read_data;
  logic                 slot_release;
  logic [5:0]           release_slot;

  // ROUND KEYS AND HASH SUBKEY JOB
  logic                 h_job_request;
  logic [2:0]           h_job_stream;
  logic                 h_write;
  logic [2:0]           h_write_stream;
  logic [127:0]         h_write_value;
  logic                 round_key_read;
  logic [6:0]           round_key_addr;
  logic [127:0]         round_key_data;
  logic [2:0]           rk0_stream;
  logic [127:0]         rk0;

  // ENGINE TO PACKER
  logic                 pop_ready;
  logic                 pop_buffer;
  logic [1:0]           pop_entry;
  logic                 result_valid;
  logic                 result_buffer;
  logic [1:0]           result_index;
  logic [LANES*128-1:0] result_blocks;
  logic [2:0]           mask_valid;
  logic [2:0][1:0]      mask_entry;
  logic [2:0][95:0]     mask_value;

  // PACKER TO GHASH
  logic                 ghash_start;
  logic [2:0]           ghash_stream;
  logic                 ghash_block_valid;
  logic                 ghash_block_ready;
  logic [127:0]         ghash_block;
  logic                 ghash_done;
  logic [127:0]         ghash_hash;

  // TEST
  logic                 mbist_request;
  logic                 bist_grant;
  logic                 mbist_active;
  logic                 mbist_unkey;
  logic [15:0]          drop_count;
  logic                 drops_taken;
  logic [11:0]          bist_enable;
  logic                 bist_write;
  logic                 bist_read;
  logic [6:0]           bist_addr;
  logic                 bist_data;
  logic                 bist_clear;
  logic [11:0]          bist_fail;

  // Chains are stitched in the layout, which drives these outputs then.
  assign scan_out = '0;

  reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear_n   (clear_n),
    .core_rst  (core_rst),
    .port_rst  (port_rst)
  );

  west_port u_west (
    .clk            (clk),
    .core_rst       (core_rst),
    .port_rst       (port_rst),
    .scan_en        (scan_en),
    .west_valid     (west_valid),
    .west_ready     (west_ready),
    .west_data      (west_data),
    .west_byte_en   (west_byte_en),
    .west_line_addr (west_line_addr),
    .west_half      (west_half),
    .west_stream    (west_stream),
    .west_config    (west_config),
    .port_valid     (port_valid),
    .port_stall     (port_stall),
    .port_data      (port_data),
    .port_byte_en   (port_byte_en),
    .port_line_addr (port_line_addr),
    .port_half      (port_half),
    .port_stream    (port_stream),
    .port_config    (port_config),
    .port_load      (port_load),
    .load_stream    (load_stream),
    .load_line_addr (load_line_addr)
  );

  store_merger u_merger (
    .clk                 (clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .port_valid          (port_valid),
    .port_stall          (port_stall),
    .port_data           (port_data),
    .port_byte_en        (port_byte_en),
    .port_line_addr      (port_line_addr),
    .port_half           (port_half),
    .port_stream         (port_stream),
    .port_config         (port_config),
    .port_load           (port_load),
    .load_stream         (load_stream),
    .load_line_addr      (load_line_addr),
    .write_enable        (write_enable),
    .write_slot          (write_slot),
    .write_half          (write_half),
    .write_data          (write_data),
    .write_byte_en       (write_byte_en),
    .write_valid_word    (write_valid_word),
    .close_valid         (close_valid),
    .close_slot          (close_slot),
    .close_stream        (close_stream),
    .close_addr          (close_addr),
    .counter_load        (counter_load),
    .counter_load_stream (counter_load_stream),
    .counter_load_value  (counter_load_value),
    .slot_release        (slot_release),
    .release_slot        (release_slot),
    .key_start           (key_start),
    .key_stream          (key_stream),
    .key                 (key),
    .key_done            (key_done),
    .carry_clear         (carry_clear),
    .carry_clear_stream  (carry_clear_stream),
    .carry_clear_all     (carry_clear_all),
    .sequencer_idle      (sequencer_idle),
    .engine_idle         (engine_idle),
    .ghash_idle          (ghash_idle),
    .packer_idle         (packer_idle),
    .key_idle            (key_idle),
    .mbist_request       (mbist_request),
    .bist_grant          (bist_grant),
    .mbist_active        (mbist_active),
    .mbist_unkey         (mbist_unkey),
    .drops_taken         (drops_taken),
    .drop_count          (drop_count)
  );

  line_store u_line_store (
    .clk               (clk),
    .scan_en           (scan_en),
    .write_enable      (write_enable),
    .write_slot        (write_slot),
    .write_half        (write_half),
    .write_data        (write_data),
    .write_byte_en     (write_byte_en),
    .write_valid_word  (write_valid_word),
    .valid_read_enable (valid_read_enable),
    .valid_read_slot   (valid_read_slot),
    .valid_read_data   (valid_read_data),
    .data_read_enable  (data_read_enable),
    .data_read_slot    (data_read_slot),
    .data_read_data    (data_read_data),
    .bist_enable       (bist_enable[8:0]),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[8:0])
  );

  stream_sequencer u_sequencer (
    .clk                 (clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .close_valid         (close_valid),
    .close_slot          (close_slot),
    .close_stream        (close_stream),
    .close_addr          (close_addr),
    .counter_load        (counter_load),
    .counter_load_stream (counter_load_stream),
    .counter_load_value  (counter_load_value),
    .line_valid          (line_valid),
    .line_slot           (line_slot),
    .line_stream         (line_stream),
    .line_counter        (line_counter),
    .line_addr           (line_addr),
    .line_pop            (line_pop),
    .queue_empty         (),
    .idle                (sequencer_idle)
  );

  key_unit u_key_unit (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .key_start      (key_start),
    .key_stream     (key_stream),
    .key            (key),
    .key_done       (key_done),
    .idle           (key_idle),
    .h_job_request  (h_job_request),
    .h_job_stream   (h_job_stream),
    .h_written      (h_write),
    .round_key_read (round_key_read),
    .round_key_addr (round_key_addr),
    .round_key_data (round_key_data),
    .rk0_stream     (rk0_stream),
    .rk0            (rk0),
    .bist_enable    (bist_enable[10:9]),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[10:9])
  );

  keystream_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .line_valid         (line_valid),
    .line_stream        (line_stream),
    .line_counter       (line_counter),
    .line_pop           (line_pop),
    .pop_ready          (pop_ready),
    .pop_buffer         (pop_buffer),
    .pop_entry          (pop_entry),
    .carry_clear        (carry_clear),
    .carry_clear_stream (carry_clear_stream),
    .carry_clear_all    (carry_clear_all),
    .h_job_request      (h_job_request),
    .h_job_stream       (h_job_stream),
    .h_write            (h_write),
    .h_write_stream     (h_write_stream),
    .h_write_value      (h_write_value),
    .round_key_read     (round_key_read),
    .round_key_addr     (round_key_addr),
    .round_key_data     (round_key_data),
    .rk0_stream         (rk0_stream),
    .rk0                (rk0),
    .result_valid       (result_valid),
    .result_buffer      (result_buffer),
    .result_index       (result_index),
    .result_blocks      (result_blocks),
    .mask_valid         (mask_valid),
    .mask_entry         (mask_entry),
    .mask_value         (mask_value),
    .idle               (engine_idle)
  );

  ghash_unit u_ghash (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst            (core_rst),
    .line_start     (ghash_start),
    .line_stream    (ghash_stream),
    .block_valid    (ghash_block_valid),
    .block_ready    (ghash_block_ready),
    .block          (ghash_block),
    .done           (ghash_done),
    .hash           (ghash_hash),
    .h_write        (h_write),
    .h_write_stream (h_write_stream),
    .h_write_value  (h_write_value),
    .idle           (ghash_idle),
    .bist_enable    (bist_enable[11]),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[11])
  );

  egress_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk               (clk),
    .rst               (core_rst),
    .port_rst          (port_rst),
    .scan_en           (scan_en),
    .line_pop          (line_pop),
    .line_slot         (line_slot),
    .line_stream       (line_stream),
    .line_counter      (line_counter),
    .line_addr         (line_addr),
    .pop_ready         (pop_ready),
    .pop_buffer        (pop_buffer),
    .pop_entry         (pop_entry),
    .valid_read_enable (valid_read_enable),
    .valid_read_slot   (valid_read_slot),
    .valid_read_data   (valid_read_data),
    .data_read_enable  (data_read_enable),
    .data_read_slot    (data_read_slot),
    .data_read_data    (data_read_data),
    .slot_release      (slot_release),
    .release_slot      (release_slot),
    .result_valid      (result_valid),
    .result_buffer     (result_buffer),
    .result_index      (result_index),
    .result_blocks     (result_blocks),
    .mask_valid        (mask_valid),
    .mask_entry        (mask_entry),
    .mask_value        (mask_value),
    .ghash_start       (ghash_start),
    .ghash_stream      (ghash_stream),
    .ghash_block_valid (ghash_block_valid),
    .ghash_block       (ghash_block),
    .ghash_block_ready (ghash_block_ready),
    .ghash_done        (ghash_done),
    .ghash_hash        (ghash_hash),
    .east_valid        (east_valid),
    .east_ready        (east_ready),
    .east_data         (east_data),
    .east_first        (east_first),
    .east_last         (east_last),
    .idle              (packer_idle)
  );

  test_unit u_test (
    .clk           (clk),
    .core_rst      (core_rst),
    .clear_n       (clear_n),
    .jtag_tck      (jtag_tck),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .jtag_trst_n   (jtag_trst_n),
    .mbist_request (mbist_request),
    .bist_grant    (bist_grant),
    .mbist_active  (mbist_active),
    .mbist_unkey   (mbist_unkey),
    .drop_count    (drop_count),
    .drops_taken   (drops_taken),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail)
  );

endmodule
