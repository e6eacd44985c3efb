// Holds each line's keystream and tag mask, forms the ciphertext and MAC, and sends the four beats east.
module egress_packer #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 port_rst,
  input  logic                 scan_en,
  input  logic                 line_pop,
  input  logic [5:0]           line_slot,
  input  logic [2:0]           line_stream,
  input  logic [63:0]          line_counter,
  input  logic [45:0]          line_addr,
  output logic                 pop_ready,
  output logic                 pop_buffer,
  output logic [1:0]           pop_entry,
  output logic                 valid_read_enable,
  output logic [5:0]           valid_read_slot,
  input  logic [63:0]          valid_read_data,
  output logic [1:0]           data_read_enable,
  output logic [5:0]           data_read_slot,
  input  logic [511:0]         data_read_data,
  output logic                 slot_release,
  output logic [5:0]           release_slot,
  input  logic                 result_valid,
  input  logic                 result_buffer,
  input  logic [1:0]           result_index,
  input  logic [LANES*128-1:0] result_blocks,
  input  logic [2:0]           mask_valid,
  input  logic [2:0][1:0]      mask_entry,
  input  logic [2:0][95:0]     mask_value,
  output logic                 ghash_start,
  output logic [2:0]           ghash_stream,
  output logic                 ghash_block_valid,
  output logic [127:0]         ghash_block,
  input  logic                 ghash_block_ready,
  input  logic                 ghash_done,
  input  logic [127:0]         ghash_hash,
  output logic                 east_valid,
  input  logic                 east_ready,
  output logic [255:0]         east_data,
  output logic                 east_first,
  output logic                 east_last,
  output logic                 idle
);

  typedef enum logic [1:0] {
    SEND_HEADER,
    SEND_FIRST,
    SEND_SECOND,
    SEND_MAC
  } send_state_t;

  typedef enum logic [1:0] {
    HASH_IDLE,
    HASH_BLOCKS,
    HASH_WAIT
  } hash_state_t;

  // DATA BUFFERS
  // Each buffer holds one line: its header fields, then its masked plaintext, into which the keystream is XORed.
  logic [1:0]       buffer_used;
  logic [1:0]       buffer_loaded;
  logic [1:0][3:0]  buffer_ready;       // keystream XORed into the block
  logic [1:0]       buffer_sent;        // both ciphertext beats are in the east register
  logic [1:0]       buffer_hashed;      // GHASH has taken C3
  logic [127:0]     buffer_block [2][4]; // line byte 16b+n in bits 8n+7:8n of block b
  logic [63:0]      buffer_valid [2];
  logic [45:0]      buffer_addr [2];
  logic [2:0]       buffer_stream [2];
  logic [63:0]      buffer_counter [2];
  logic [1:0]       buffer_entry [2];
  logic             buffer_next;

  // TAG-MASK ENTRIES
  // Each entry gathers the line's tag mask and the GHASH result by XOR, in either order; the sum is the MAC.
  logic [2:0]       entry_used;
  logic [2:0]       entry_masked;
  logic [2:0]       entry_hashed;
  logic [95:0]      entry_mac [3];
  logic [1:0]       entry_next;

  // LINE READ
  logic             read_pending;
  logic [5:0]       read_slot;
  logic             read_buffer;
  logic             load_valid;
  logic             load_buffer;
  logic [511:0]     plaintext;

  // KEYSTREAM
  logic [3:0]       result_hits [2];
  logic [511:0]     keystream;          // the result blocks in line order, at their place in the line

  // GHASH FEED
  hash_state_t      hash_state;
  logic             hash_buffer;
  logic [2:0]       hash_block;         // 0 AAD, 1 to 4 C0 to C3
  logic [1:0]       hash_entry;
  logic [127:0]     hash_line_block;
  logic             hash_take;

  // EAST PORT
  send_state_t      send_state;
  logic             send_buffer;
  logic [1:0]       send_entry;
  logic             east_valid_register;
  logic             east_load;
  logic             east_fill;
  logic [255:0]     header_beat;
  logic [255:0]     mac_beat;
  logic [1:0]       arriving;
  logic             header_ok;
  logic             second_ok;
  logic             mac_ok;
  logic [95:0]      send_mac;

  // RESERVATION
  assign pop_ready = !buffer_used[buffer_next] && !pick_entry(entry_used, entry_next);
  assign pop_buffer = buffer_next;
  assign pop_entry = entry_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_next <= 1'b0;
      entry_next <= 2'd0;
    end else if (line_pop) begin
      buffer_next <= !buffer_next;
      entry_next <= entry_next == 2'd2 ? 2'd0 : entry_next + 2'd1;
    end
  end

  // LINE READ
  // The whole line and its valid word are read once, two cycles after the pop, and the slot goes back to the merger.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      load_valid <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      read_pending <= line_pop;
      load_valid <= read_pending;
      slot_release <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (line_pop) begin
      read_slot <= line_slot;
      read_buffer <= buffer_next;
    end
    if (read_pending) begin
      load_buffer <= read_buffer;
      release_slot <= read_slot;
    end
  end

  assign valid_read_enable = read_pending;
  assign valid_read_slot = read_slot;
  assign data_read_enable = {2{read_pending}};
  assign data_read_slot = read_slot;

  // Bytes never written are forced to zero before encryption, since a reused slot keeps an older line's bytes.
  for (genvar n = 0; n < 64; n++) begin : g_plaintext
    assign plaintext[8 * n +: 8] = data_read_data[8 * n +: 8] & {8{valid_read_data[n]}};
  end

  // KEYSTREAM IN LINE ORDER
  // Block b of a line always comes from lane b mod LANES, because a job starts at a multiple of LANES. Block order has
  // byte 0 in bits 127:120, line order has it in bits 7:0.
  for (genvar b = 0; b < 4; b++) begin : g_keystream
    for (genvar n = 0; n < 16; n++) begin : g_byte
      assign keystream[128 * b + 8 * n +: 8] = result_blocks[128 * (b % LANES) + 127 - 8 * n -: 8];
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_hits
    for (genvar b = 0; b < 4; b++) begin : g_block
      assign result_hits[k][b] = result_valid && result_buffer == 1'(k) && in_job(result_index, 2'(b));
    end
  end

  // BUFFER STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_used <= 2'b00;
      buffer_loaded <= 2'b00;
      buffer_ready <= '0;
      buffer_sent <= 2'b00;
      buffer_hashed <= 2'b00;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (line_pop && buffer_next == 1'(k)) begin
          buffer_used[k] <= 1'b1;
          buffer_loaded[k] <= 1'b0;
          buffer_ready[k] <= 4'b0000;
          buffer_sent[k] <= 1'b0;
          buffer_hashed[k] <= 1'b0;
        end else begin
          if (buffer_sent[k] && buffer_hashed[k]) begin
            buffer_used[k] <= 1'b0;
          end
          if (load_valid && load_buffer == 1'(k)) begin
            buffer_loaded[k] <= 1'b1;
          end
          buffer_ready[k] <= buffer_ready[k] | result_hits[k];
          if (east_fill && send_state == SEND_SECOND && send_buffer == 1'(k)) begin
            buffer_sent[k] <= 1'b1;
          end
          if (hash_take && hash_block == 3'd4 && hash_buffer == 1'(k)) begin
            buffer_hashed[k] <= 1'b1;
          end
        end
      end
    end
  end

  // BUFFER CONTENTS
  for (genvar k = 0; k < 2; k++) begin : g_buffer
    logic line_clk;
    logic load_clk;

    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (line_pop && buffer_next == 1'(k)),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    logic [45:0] addr;
    logic [2:0]  stream;
    logic [63:0] counter;
    logic [1:0]  entry;
    logic [63:0] valid;

    always_ff @(posedge line_clk) begin
      addr <= line_addr;
      stream <= line_stream;
      counter <= line_counter;
      entry <= entry_next;
    end

    assign buffer_addr[k] = addr;
    assign buffer_stream[k] = stream;
    assign buffer_counter[k] = counter;
    assign buffer_entry[k] = entry;

    clock_gate u_load_gate (
      .clk         (clk),
      .enable      (load_valid && load_buffer == 1'(k)),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      valid <= valid_read_data;
    end

    assign buffer_valid[k] = valid;

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic half_clk;
      logic half_load;

      assign half_load = load_valid && load_buffer == 1'(k);

      clock_gate u_half_gate (
        .clk         (clk),
        .enable      (half_load || result_hits[k][2 * h] || result_hits[k][2 * h + 1]),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
      );

      for (genvar b = 2 * h; b < 2 * h + 2; b++) begin : g_block
        logic [127:0] text;

        always_ff @(posedge half_clk) begin
          if (half_load) begin
            text <= plaintext[128 * b +: 128];
          end else if (result_hits[k][b]) begin
            text <= text ^ keystream[128 * b +: 128];
          end
        end

        assign buffer_block[k][b] = text;
      end
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_used <= 3'b000;
      entry_masked <= 3'b000;
      entry_hashed <= 3'b000;
    end else begin
      for (int e = 0; e < 3; e++) begin
        if (line_pop && entry_next == 2'(e)) begin
          entry_used[e] <= 1'b1;
          entry_masked[e] <= 1'b0;
          entry_hashed[e] <= 1'b0;
        end else begin
          if (east_fill && send_state == SEND_MAC && send_entry == 2'(e)) begin
            entry_used[e] <= 1'b0;
          end
          for (int p = 0; p < 3; p++) begin
            if (mask_valid[p] && mask_entry[p] == 2'(e)) begin
              entry_masked[e] <= 1'b1;
            end
          end
          if (ghash_done && hash_entry == 2'(e)) begin
            entry_hashed[e] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_entry
    logic        entry_clk;
    logic [95:0] mac;
    logic        entry_clear;
    logic        entry_write;
    logic [95:0] entry_input;

    assign entry_clear = line_pop && entry_next == 2'(e);

    // An entry takes one tag mask in its life, so at most one mask port names it in a cycle and the ports are ORed.
    always_comb begin
      entry_write = entry_clear || (ghash_done && hash_entry == 2'(e));
      entry_input = 96'd0;
      for (int p = 0; p < 3; p++) begin
        if (mask_valid[p] && mask_entry[p] == 2'(e)) begin
          entry_write = 1'b1;
          entry_input = entry_input | mask_value[p];
        end
      end
      if (ghash_done && hash_entry == 2'(e)) begin
        entry_input = entry_input ^ ghash_hash[127:32];
      end
    end

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      mac <= (entry_clear ? 96'd0 : mac) ^ entry_input;
    end

    assign entry_mac[e] = mac;
  end

  // GHASH FEED
  // AAD, then C0 to C3 as their keystream arrives. GHASH appends the length block itself.
  always_comb begin
    case (hash_block)
      3'd0:    hash_line_block = header_block(buffer_valid[hash_buffer], buffer_addr[hash_buffer], buffer_stream[hash_buffer]);
      3'd1:    hash_line_block = block_order(buffer_block[hash_buffer][0]);
      3'd2:    hash_line_block = block_order(buffer_block[hash_buffer][1]);
      3'd3:    hash_line_block = block_order(buffer_block[hash_buffer][2]);
      default: hash_line_block = block_order(buffer_block[hash_buffer][3]);
    endcase
  end

  assign ghash_start = hash_state == HASH_IDLE && buffer_used[hash_buffer] && buffer_loaded[hash_buffer]
                       && !buffer_hashed[hash_buffer];
  assign ghash_stream = buffer_stream[hash_buffer];
  assign ghash_block_valid = hash_state == HASH_BLOCKS && (hash_block == 3'd0 || buffer_ready[hash_buffer][2'(hash_block - 3'd1)]);
  assign ghash_block = hash_line_block;
  assign hash_take = ghash_block_valid && ghash_block_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      hash_state <= HASH_IDLE;
      hash_buffer <= 1'b0;
    end else begin
      case (hash_state)
        HASH_IDLE: begin
          if (ghash_start) begin
            hash_state <= HASH_BLOCKS;
          end
        end
        HASH_BLOCKS: begin
          if (hash_take && hash_block == 3'd4) begin
            hash_state <= HASH_WAIT;
            hash_buffer <= !hash_buffer;
          end
        end
        default: begin
          if (ghash_done) begin
            hash_state <= HASH_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ghash_start) begin
      hash_block <= 3'd0;
      hash_entry <= buffer_entry[hash_buffer];
    end else if (hash_take) begin
      hash_block <= hash_block + 3'd1;
    end
  end

  // EAST PORT
  // The header goes only when the first ciphertext beat can follow it in the next cycle. At one lane the second beat's
  // keystream comes a whole job later, so that beat waits for it. A result arriving now is ready next cycle.
  for (genvar b = 0; b < 2; b++) begin : g_arrival
    assign arriving[b] = result_valid && result_buffer == send_buffer && in_job(result_index, 2'(b));
  end

  assign header_ok = buffer_used[send_buffer] && buffer_loaded[send_buffer]
                     && &(buffer_ready[send_buffer][1:0] | arriving[1:0]);
  assign second_ok = &buffer_ready[send_buffer][3:2];
  assign mac_ok = pick_entry(entry_masked, send_entry) && pick_entry(entry_hashed, send_entry);
  assign send_mac = send_entry == 2'd0 ? entry_mac[0] : send_entry == 2'd1 ? entry_mac[1] : entry_mac[2];

  assign east_load = !east_valid_register || east_ready;

  always_comb begin
    case (send_state)
      SEND_HEADER: east_fill = east_load && header_ok;
      SEND_SECOND: east_fill = east_load && second_ok;
      SEND_MAC:    east_fill = east_load && mac_ok;
      default:     east_fill = east_load;
    endcase
  end

  assign header_beat = {8'h92, 21'd0, buffer_stream[send_buffer], 32'd0, buffer_counter[send_buffer],
                        15'd0, buffer_stream[send_buffer], buffer_addr[send_buffer], buffer_valid[send_buffer]};

  for (genvar n = 0; n < 12; n++) begin : g_mac
    assign mac_beat[8 * n +: 8] = send_mac[95 - 8 * n -: 8];
  end
  assign mac_beat[255:96] = '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_state <= SEND_HEADER;
      send_buffer <= 1'b0;
      send_entry <= 2'd0;
      east_valid_register <= 1'b0;
      east_first <= 1'b0;
      east_last <= 1'b0;
    end else begin
      if (east_load) begin
        east_valid_register <= east_fill;
      end
      if (east_fill) begin
        east_first <= send_state == SEND_HEADER;
        east_last <= send_state == SEND_MAC;
        case (send_state)
          SEND_HEADER: send_state <= SEND_FIRST;
          SEND_FIRST:  send_state <= SEND_SECOND;
          SEND_SECOND: send_state <= SEND_MAC;
          default: begin
            send_state <= SEND_HEADER;
            send_buffer <= !send_buffer;
            send_entry <= send_entry == 2'd2 ? 2'd0 : send_entry + 2'd1;
          end
        endcase
      end
    end
  end

  logic east_clk;

  clock_gate u_east_gate (
    .clk         (clk),
    .enable      (east_fill),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    case (send_state)
      SEND_HEADER: east_data <= header_beat;
      SEND_FIRST:  east_data <= {buffer_block[send_buffer][1], buffer_block[send_buffer][0]};
      SEND_SECOND: east_data <= {buffer_block[send_buffer][3], buffer_block[send_buffer][2]};
      default:     east_data <= mac_beat;
    endcase
  end

  // The port is held low while the core is in reset, whatever the register holds.
  assign east_valid = east_valid_register && !port_rst;

  assign idle = buffer_used == 2'b00 && entry_used == 3'b000 && !east_valid_register && !read_pending && !load_valid;

  // FUNCTIONS
  // Entry flags by a two-bit index that never reaches 3.
  function automatic logic pick_entry(input logic [2:0] flags, input logic [1:0] index);
    pick_entry = index == 2'd0 ? flags[0] : index == 2'd1 ? flags[1] : flags[2];
  endfunction

  // A job of LANES blocks starts at block index and covers the blocks after it.
  function automatic logic in_job(input logic [1:0] index, input logic [1:0] block);
    in_job = LANES == 2 ? index[1] == block[1] : index == block;
  endfunction

  function automatic logic [127:0] block_order(input logic [127:0] line_bytes);
    for (int n = 0; n < 16; n++) begin
      block_order[127 - 8 * n -: 8] = line_bytes[8 * n +: 8];
    end
  endfunction

  // Header bytes 0 to 15 are the AAD.
  function automatic logic [127:0] header_block(input logic [63:0] valid, input logic [45:0] addr, input logic [2:0] stream);
    header_block = block_order({15'd0, stream, addr, valid});
  endfunction

  // ASSERTIONS
  for (genvar k = 0; k < 2; k++) begin : g_buffer_check
    a_result_into_used: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      |result_hits[k] |-> buffer_used[k] && buffer_loaded[k]);
    a_result_once: assert property (@(posedge clk) disable iff (rst !== 1'b0) |(result_hits[k] & buffer_ready[k]) == 1'b0);
    a_load_into_used: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      load_valid && load_buffer == k |-> buffer_used[k]);
  end

  for (genvar e = 0; e < 3; e++) begin : g_entry_check
    a_mask_into_used: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (mask_valid[0] && mask_entry[0] == 2'(e)) || (mask_valid[1] && mask_entry[1] == 2'(e))
      || (mask_valid[2] && mask_entry[2] == 2'(e))
      |-> entry_used[e] && !entry_masked[e]);
    a_one_mask: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $countones({mask_valid[0] && mask_entry[0] == 2'(e), mask_valid[1] && mask_entry[1] == 2'(e),
                  mask_valid[2] && mask_entry[2] == 2'(e)}) <= 1);
    a_hash_into_used: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      ghash_done && hash_entry == 2'(e) |-> entry_used[e] && !entry_hashed[e]);
  end

  a_first_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    east_fill && send_state == SEND_FIRST |-> &buffer_ready[send_buffer][1:0]);
  a_second_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    east_fill && send_state == SEND_SECOND |-> &buffer_ready[send_buffer][3:2]);
  a_pop_reserved: assert property (@(posedge clk) disable iff (rst !== 1'b0) line_pop |-> pop_ready);
  a_east_hold: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    east_valid && !east_ready |=> east_valid && $stable(east_data) && $stable(east_first) && $stable(east_last));

endmodule
