// Open-line table, slot allocation, stream state and configuration packets of the west channel.
module store_merger (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         port_valid,
  output logic         port_stall,
  input  logic [255:0] port_data,
  input  logic [31:0]  port_byte_en,
  input  logic [45:0]  port_line_addr,
  input  logic         port_half,
  input  logic [2:0]   port_stream,
  input  logic         port_config,
  input  logic         port_load,
  input  logic [2:0]   load_stream,
  input  logic [45:0]  load_line_addr,
  output logic         write_enable,
  output logic [5:0]   write_slot,
  output logic         write_half,
  output logic [255:0] write_data,
  output logic [31:0]  write_byte_en,
  output logic [63:0]  write_valid_word,
  output logic         close_valid,
  output logic [5:0]   close_slot,
  output logic [2:0]   close_stream,
  output logic [45:0]  close_addr,
  output logic         counter_load,
  output logic [2:0]   counter_load_stream,
  output logic [63:0]  counter_load_value,
  input  logic         slot_release,
  input  logic [5:0]   release_slot,
  output logic         key_start,
  output logic [2:0]   key_stream,
  output logic [255:0] key,
  input  logic         key_done,
  output logic         carry_clear,
  output logic [2:0]   carry_clear_stream,
  output logic         carry_clear_all,
  input  logic         sequencer_idle,
  input  logic         engine_idle,
  input  logic         ghash_idle,
  input  logic         packer_idle,
  input  logic         key_idle,
  input  logic         mbist_request,
  output logic         bist_grant,
  input  logic         mbist_active,
  input  logic         mbist_unkey,
  input  logic         drops_taken,
  output logic [15:0]  drop_count
);

  localparam int ENTRIES = 16;
  localparam int SLOTS = 64;

  localparam logic [3:0] OP_KEY = 4'h1;
  localparam logic [3:0] OP_ENABLE = 4'h2;
  localparam logic [3:0] OP_COUNTER = 4'h3;
  localparam logic [3:0] OP_FENCE = 4'h4;
  localparam logic [3:0] OP_TIMEOUT = 4'h5;

  typedef enum logic [1:0] {
    PACKET_CLOSE,
    PACKET_WAIT,
    PACKET_KEYING
  } packet_phase_t;

  typedef enum logic [1:0] {
    MBIST_IDLE,
    MBIST_CLOSE,
    MBIST_WAIT,
    MBIST_GRANT
  } mbist_phase_t;

  // OPEN-LINE TABLE
  logic [ENTRIES-1:0] entry_valid;
  logic [2:0]         entry_stream [ENTRIES];
  logic [45:0]        entry_addr [ENTRIES];
  logic [5:0]         entry_slot [ENTRIES];
  logic [63:0]        entry_bytes [ENTRIES];
  logic [15:0]        entry_age [ENTRIES];       // cycles since the line opened, saturating
  logic [ENTRIES-1:0] entry_older [ENTRIES];     // [i][j], i < j: entry i opened before entry j

  // SLOTS AND STREAMS
  logic [SLOTS-1:0]   slot_free;
  logic               offer_valid;               // offer_slot is reserved for the next line that opens
  logic [5:0]         offer_slot;
  logic [7:0]         stream_enabled;
  logic [7:0]         stream_keyed;
  logic [15:0]        timeout;
  logic               block_empty;
  packet_phase_t      packet_phase;
  mbist_phase_t       mbist_phase;

  // STAGE DECODE
  logic [3:0]         opcode;
  logic               mbist_hold;
  logic               stage_store;
  logic               stage_config;
  logic               config_key;
  logic               config_enable;
  logic               config_disable;
  logic               config_counter;
  logic               config_fence;
  logic               config_timeout;
  logic               config_drain;
  logic               packet_act;

  assign opcode = port_line_addr[3:0];
  assign mbist_hold = mbist_phase != MBIST_IDLE;
  assign stage_store = port_valid && !port_config && !mbist_hold;
  assign stage_config = port_valid && port_config && !mbist_hold;
  assign config_key = opcode == OP_KEY;
  assign config_enable = opcode == OP_ENABLE && port_data[0];
  assign config_disable = opcode == OP_ENABLE && !port_data[0];
  assign config_counter = opcode == OP_COUNTER;
  assign config_fence = opcode == OP_FENCE;
  assign config_timeout = opcode == OP_TIMEOUT;
  assign config_drain = config_key || config_disable || config_counter;
  assign packet_act = stage_config && packet_phase == PACKET_WAIT && block_empty;

  // CAM COMPARE
  // A transfer is compared while it enters the port register, against the table as it stands after
  // this cycle's close and open, so the stage starts from a registered match.
  logic [ENTRIES-1:0] stream_match;
  logic [ENTRIES-1:0] hit_entry;
  logic [ENTRIES-1:0] load_match;
  logic               load_same;
  logic [ENTRIES-1:0] close_entry;
  logic [ENTRIES-1:0] open_entry;
  logic               hit;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      stream_match[i] = entry_valid[i] && entry_stream[i] == port_stream;
      load_match[i] = entry_valid[i] && entry_stream[i] == load_stream && entry_addr[i] == load_line_addr;
    end
  end

  assign load_same = load_stream == port_stream && load_line_addr == port_line_addr;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      hit_entry <= '0;
    end else if (port_load) begin
      hit_entry <= (load_match & ~close_entry & ~open_entry) | (open_entry & {ENTRIES{load_same}});
    end else begin
      hit_entry <= hit_entry & ~close_entry;
    end
  end

  assign hit = |hit_entry;

  // BYTE-VALID UPDATE
  logic [63:0] store_mask;
  logic [63:0] hit_bytes;
  logic [5:0]  hit_slot;
  logic [63:0] merged_bytes;

  assign store_mask = port_half ? {port_byte_en, 32'b0} : {32'b0, port_byte_en};

  always_comb begin
    hit_bytes = '0;
    hit_slot = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      hit_bytes |= {64{hit_entry[i]}} & entry_bytes[i];
      hit_slot |= {6{hit_entry[i]}} & entry_slot[i];
    end
  end

  assign merged_bytes = hit_bytes | store_mask;

  // STORE DECISION
  logic stream_ready;
  logic merge;
  logic drop;
  logic store_hit;
  logic store_open;
  logic store_wait;
  logic line_full;

  assign stream_ready = stream_enabled[port_stream] && stream_keyed[port_stream];
  assign merge = stage_store && stream_ready && |port_byte_en;
  assign drop = stage_store && !stream_ready;
  assign store_hit = merge && hit;
  assign store_open = merge && !hit && offer_valid;
  assign store_wait = merge && !hit && !offer_valid;
  assign line_full = &merged_bytes;

  // OLDEST ENTRY
  logic               sweep;
  logic [ENTRIES-1:0] candidates;
  logic [ENTRIES-1:0] oldest;
  logic               sweep_done;

  assign sweep = stage_config && packet_phase == PACKET_CLOSE && (config_fence || config_drain);
  assign candidates = sweep ? stream_match : entry_valid;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = candidates[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i) begin
          oldest[i] &= !candidates[j] || !entry_older[j][i];
        end
        if (j > i) begin
          oldest[i] &= !candidates[j] || entry_older[i][j];
        end
      end
    end
  end

  assign sweep_done = !(|(candidates & ~oldest));

  logic [5:0]  oldest_slot;
  logic [2:0]  oldest_stream;
  logic [45:0] oldest_addr;

  always_comb begin
    oldest_slot = '0;
    oldest_stream = '0;
    oldest_addr = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      oldest_slot |= {6{oldest[i]}} & entry_slot[i];
      oldest_stream |= {3{oldest[i]}} & entry_stream[i];
      oldest_addr |= {46{oldest[i]}} & entry_addr[i];
    end
  end

  // CLOSE DECISION
  // At most one source fires: full and capacity come from a store, a sweep only runs while the
  // stage holds a packet or the memory test, and a timeout yields to all of them and to a store
  // that hits the same entry.
  logic               full_close;
  logic               capacity_close;
  logic               sweep_close;
  logic               timeout_allowed;
  logic               timeout_close;
  logic               close_fire;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] expired;
  logic               timeout_due;

  // Ages grow in opening order, so some entry has expired exactly when the oldest one has.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      expired[i] = entry_valid[i] && entry_age[i] >= timeout;
    end
  end

  assign full_close = store_hit && line_full;
  assign capacity_close = store_open && &entry_valid;
  assign sweep_close = (sweep || mbist_phase == MBIST_CLOSE) && |candidates;
  assign timeout_allowed = !mbist_hold && !(stage_config && (config_fence || config_drain));
  assign timeout_due = timeout_allowed && timeout != 0 && |expired;
  assign timeout_close = timeout_due && !(store_hit && |(hit_entry & oldest)) && !full_close && !capacity_close;
  assign close_fire = full_close || capacity_close || sweep_close || timeout_close;

  always_comb begin
    first_free = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        first_free = ENTRIES'(1) << i;
      end
    end
  end

  always_comb begin
    close_entry = '0;
    if (full_close) begin
      close_entry = hit_entry;
    end else if (capacity_close || sweep_close || timeout_close) begin
      close_entry = oldest;
    end
  end

  always_comb begin
    open_entry = '0;
    if (store_open) begin
      open_entry = capacity_close ? oldest : first_free;
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (core_rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~close_entry) | open_entry;
    end
  end

  logic order_clk;

  clock_gate u_order_gate (
    .clk         (clk),
    .enable      (|open_entry),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (open_entry[i]) begin
          entry_older[i][j] <= 1'b0;
        end else if (open_entry[j]) begin
          entry_older[i][j] <= 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        line_clk;
    logic        bytes_clk;
    logic        age_clk;
    logic [2:0]  stream;
    logic [45:0] addr;
    logic [5:0]  slot;
    logic [63:0] bytes;
    logic [15:0] age;

    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (open_entry[i]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      stream <= port_stream;
      addr <= port_line_addr;
      slot <= offer_slot;
    end

    clock_gate u_bytes_gate (
      .clk         (clk),
      .enable      (open_entry[i] || (store_hit && hit_entry[i])),
      .test_enable (scan_en),
      .gated_clk   (bytes_clk)
    );

    always_ff @(posedge bytes_clk) begin
      bytes <= merged_bytes;
    end

    clock_gate u_age_gate (
      .clk         (clk),
      .enable      (entry_valid[i] || open_entry[i]),
      .test_enable (scan_en),
      .gated_clk   (age_clk)
    );

    always_ff @(posedge age_clk) begin
      if (open_entry[i]) begin
        age <= '0;
      end else if (age != 16'hffff) begin
        age <= age + 16'd1;
      end
    end

    assign entry_stream[i] = stream;
    assign entry_addr[i] = addr;
    assign entry_slot[i] = slot;
    assign entry_bytes[i] = bytes;
    assign entry_age[i] = age;
  end

  // SLOT FREE LIST
  // One free slot is kept reserved in offer_slot, so allocation needs no search in the store's cycle.
  logic [SLOTS-1:0] next_free;
  logic [5:0]       next_free_slot;
  logic             refill;
  logic [SLOTS-1:0] refill_mask;
  logic [SLOTS-1:0] release_mask;

  always_comb begin
    next_free = '0;
    next_free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        next_free = SLOTS'(1) << s;
        next_free_slot = 6'(s);
      end
    end
  end

  assign refill = !offer_valid || store_open;
  assign refill_mask = refill ? next_free : '0;
  assign release_mask = slot_release ? SLOTS'(1) << release_slot : '0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      slot_free <= '1;
      offer_valid <= 1'b0;
      offer_slot <= '0;
    end else begin
      slot_free <= (slot_free & ~refill_mask) | release_mask;
      if (refill) begin
        offer_valid <= |slot_free;
        offer_slot <= next_free_slot;
      end
    end
  end

  // LINE STORE WRITE
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (store_hit || store_open),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= store_hit || store_open;
    end
  end

  always_ff @(posedge write_clk) begin
    write_slot <= store_hit ? hit_slot : offer_slot;
    write_half <= port_half;
    write_data <= port_data;
    write_byte_en <= port_byte_en;
    write_valid_word <= merged_bytes;
  end

  // CLOSE PORT
  always_ff @(posedge clk) begin
    if (core_rst) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= close_fire;
    end
  end

  always_ff @(posedge clk) begin
    close_slot <= full_close ? hit_slot : oldest_slot;
    close_stream <= full_close ? port_stream : oldest_stream;
    close_addr <= full_close ? port_line_addr : oldest_addr;
  end

  // BLOCK EMPTY
  // A close decided in this cycle is not yet seen by the sequencer, so it clears the flag here.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      block_empty <= 1'b0;
    end else begin
      block_empty <= sequencer_idle && engine_idle && ghash_idle && packer_idle && key_idle && !close_fire;
    end
  end

  // CONFIGURATION PACKETS
  logic packet_retire;

  always_comb begin
    packet_retire = 1'b0;
    if (stage_config) begin
      case (packet_phase)
        PACKET_CLOSE: packet_retire = config_fence ? sweep_done : !config_drain;
        PACKET_WAIT: packet_retire = block_empty && (config_disable || config_counter);
        default: packet_retire = key_done;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      packet_phase <= PACKET_CLOSE;
      stream_enabled <= '0;
      stream_keyed <= '0;
      timeout <= 16'd256;
    end else begin
      if (stage_config) begin
        case (packet_phase)
          PACKET_CLOSE: begin
            if (config_drain && sweep_done) begin
              packet_phase <= PACKET_WAIT;
            end
            if (config_enable) begin
              stream_enabled[port_stream] <= 1'b1;
            end
            if (config_timeout) begin
              timeout <= port_data[15:0];
            end
          end
          PACKET_WAIT: begin
            if (block_empty) begin
              packet_phase <= config_key ? PACKET_KEYING : PACKET_CLOSE;
              if (config_disable) begin
                stream_enabled[port_stream] <= 1'b0;
              end
            end
          end
          default: begin
            if (key_done) begin
              packet_phase <= PACKET_CLOSE;
              stream_keyed[port_stream] <= 1'b1;
            end
          end
        endcase
      end
      if (mbist_unkey) begin
        stream_keyed <= '0;
      end
    end
  end

  assign key_start = packet_act && config_key;
  assign key_stream = port_stream;
  assign counter_load = packet_act && config_counter;
  assign counter_load_stream = port_stream;
  assign counter_load_value = port_data[63:0];
  assign carry_clear = packet_act && (config_key || config_counter);
  assign carry_clear_stream = port_stream;

  // Interface byte j is key byte j, which the key schedule wants in the top byte first.
  for (genvar j = 0; j < 32; j++) begin : g_key_byte
    assign key[255-8*j -: 8] = port_data[8*j +: 8];
  end

  // STAGE HANDSHAKE
  assign port_stall = port_valid && !((stage_store && !store_wait) || packet_retire);

  // DROP COUNTER
  // The count clears in the cycle in which the test unit takes its copy, and a drop in that cycle is the first of the
  // new count.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      drop_count <= '0;
    end else if (drops_taken) begin
      drop_count <= {15'd0, drop};
    end else if (drop && drop_count != 16'hffff) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // MEMORY TEST
  // The test starts only between packets or in a packet's close phase, never while a key loads.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      mbist_phase <= MBIST_IDLE;
      bist_grant <= 1'b0;
      carry_clear_all <= 1'b0;
    end else begin
      carry_clear_all <= mbist_unkey;
      case (mbist_phase)
        MBIST_IDLE: begin
          if (mbist_request && packet_phase == PACKET_CLOSE) begin
            mbist_phase <= MBIST_CLOSE;
          end
        end
        MBIST_CLOSE: begin
          if (!mbist_request) begin
            mbist_phase <= MBIST_IDLE;
          end else if (sweep_done) begin
            mbist_phase <= MBIST_WAIT;
          end
        end
        MBIST_WAIT: begin
          if (!mbist_request) begin
            mbist_phase <= MBIST_IDLE;
          end else if (block_empty) begin
            mbist_phase <= MBIST_GRANT;
            bist_grant <= 1'b1;
          end
        end
        default: begin
          if (!mbist_request && !mbist_active) begin
            mbist_phase <= MBIST_IDLE;
            bist_grant <= 1'b0;
          end
        end
      endcase
    end
  end

  // ASSERTIONS
  one_close_source : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    $onehot0({full_close, capacity_close, sweep_close, timeout_close}));
  one_close_entry : assert property (@(posedge clk) disable iff (core_rst !== 1'b0) $onehot0(close_entry));
  single_match : assert property (@(posedge clk) disable iff (core_rst !== 1'b0) port_valid |-> $onehot0(hit_entry));
  open_needs_free_entry : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    store_open |-> (capacity_close || |first_free));
  offer_is_reserved : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    offer_valid |-> !slot_free[offer_slot]);
  release_of_used_slot : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    slot_release |-> !slot_free[release_slot] && !(offer_valid && offer_slot == release_slot));
  no_close_while_empty : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    (key_start || counter_load) |-> !close_valid);

  always_ff @(posedge clk) begin
    if (!core_rst) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (port_valid) begin
          match_ahead : assert (hit_entry[i] == (entry_valid[i] && entry_stream[i] == port_stream
                                                 && entry_addr[i] == port_line_addr));
        end
        if (entry_valid[i]) begin
          slot_held_once : assert (!slot_free[entry_slot[i]] && !(offer_valid && offer_slot == entry_slot[i])
                                   && !(slot_release && release_slot == entry_slot[i]));
          for (int j = i + 1; j < ENTRIES; j++) begin
            entry_unique : assert (!(entry_valid[j] && (entry_slot[j] == entry_slot[i]
                                   || {entry_stream[j], entry_addr[j]} == {entry_stream[i], entry_addr[i]})));
          end
        end
      end
    end
  end

endmodule
