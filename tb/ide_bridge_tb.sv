`timescale 1ns/1ps

module ide_bridge_tb;
  import ide_model_pkg::*;

  localparam bit [3:0] OP_KEY = 4'h1;
  localparam bit [3:0] OP_ENABLE = 4'h2;
  localparam bit [3:0] OP_COUNTER = 4'h3;
  localparam bit [3:0] OP_FENCE = 4'h4;
  localparam bit [3:0] OP_TIMEOUT = 4'h5;
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_START = 4'b0010;
  localparam bit [3:0] IR_STATUS = 4'b0011;
  localparam bit [3:0] IR_DROPS = 4'b0100;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam bit [31:0] IDCODE = 32'h10de_b001;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam int ORDER_SLACK = 40;       // cycles a fence, drain or capacity close may take to pass the close port
  localparam real RST_MIN_NS = 60.0;     // 4 clk cycles and 3 jtag_tck cycles
  localparam real TRST_MIN_NS = 20.0;    // 1 jtag_tck cycle and 4 clk cycles
  localparam real DROPS_WAIT_NS = 160.0; // 8 jtag_tck cycles from Update-IR of DROPS to the copy in the TAP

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
  logic east_ready = 0;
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

  ide_bridge dut (
    .clk(clk),
    .rst_n(rst_n),
    .west_valid(west_valid),
    .west_ready(west_ready),
    .west_data(west_data),
    .west_byte_en(west_byte_en),
    .west_line_addr(west_line_addr),
    .west_half(west_half),
    .west_stream(west_stream),
    .west_config(west_config),
    .east_valid(east_valid),
    .east_ready(east_ready),
    .east_data(east_data),
    .east_first(east_first),
    .east_last(east_last),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .jtag_trst_n(jtag_trst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN CONTROL
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  real period_ns = 0.941;
  longint cycle = 0;
  longint last_rise = 0;       // ps
  bit port_checks_on = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 20) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  // Own generator, so a run repeats exactly whatever seeds the simulator uses.
  bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int unsigned below(int unsigned bound);
    return (bound == 0) ? 0 : int'(random64() % bound);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic bit [255:0] random256();
    return {random64(), random64(), random64(), random64()};
  endfunction

  // CLOCKS
  // The simulator can round $realtime to whole units inside an expression, so it is read into a variable first.
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  longint period_ps = 941;
  longint high_ps = 470;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = longint'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1;
      #(high_ps / 1000.0);
      clk = 0;
    end
  end

  // jtag_tck runs at 50 MHz unless a run sets another period. The edge times are kept for the reset edges.
  longint tck_half_ps = 10000;
  longint tck_edge_ps = -6700;
  longint tck_next_ps = 3300;

  initial begin
    #3.3;
    forever begin
      tck_edge_ps = now_ps();
      tck_next_ps = tck_edge_ps + tck_half_ps;
      #(tck_half_ps / 1000.0);
      jtag_tck = ~jtag_tck;
    end
  end

  // The new period starts with the next low phase.
  task automatic set_tck_period(real period);
    @(posedge jtag_tck);
    #(1.0);
    tck_half_ps = longint'(period * 500.0);
  endtask

  function automatic real tck_period_ns();
    return tck_half_ps / 500.0;
  endfunction

  // RESET TRACKING
  // Edges are counted from the assertion and release of rst_n. Ports must be low from the third edge after the fall
  // through the fourth edge after the rise; transfers at the first two edges after the fall are taken but lost.
  int fall_edges = 0;
  int rise_edges = 1000;
  int resets = 0;
  longint rise_cycle = 0;

  always @(negedge rst_n) begin
    fall_edges = 0;
    model_reset();
    packet_abort();
  end

  function automatic bit in_reset();
    return !rst_n || rise_edges <= 4;
  endfunction

  function automatic bit ports_must_be_low();
    return (!rst_n && fall_edges >= 3) || (rst_n && rise_edges <= 4);
  endfunction

  // PORT TIMING CHECKS
  always @(west_ready)
    if (port_checks_on && now_ps() != last_rise)
      fail($sformatf("west_ready changed at %0d ps, away from a rising clk edge", now_ps()));

  always @(east_valid)
    if (port_checks_on && now_ps() != last_rise)
      fail($sformatf("east_valid changed at %0d ps, away from a rising clk edge", now_ps()));

  longint last_tck_fall = -1;

  always @(negedge jtag_tck)
    last_tck_fall = now_ps();

  always @(jtag_tdo)
    if (port_checks_on && jtag_trst_n && now_ps() != last_tck_fall)
      fail($sformatf("jtag_tdo changed at %0d ps, away from a falling jtag_tck edge", now_ps()));

  // WEST DRIVER
  class WestItem;
    bit is_config;
    bit [2:0] stream;
    bit [45:0] addr;
    bit half;
    bit [255:0] data;
    bit [31:0] byte_en;
    int gap;
    int after_packets = 0;    // offered only once this many packets have left
    int after_beat = 0;       // and this many cycles after the last east beat
    longint accepted = -1;
  endclass

  WestItem west_queue [$];
  WestItem west_current = null;

  always @(negedge clk) begin
    if (west_current == null && west_queue.size() > 0) begin
      if (west_queue[0].gap > 0)
        west_queue[0].gap--;
      else if (packets_total >= west_queue[0].after_packets && cycle >= last_beat_cycle + west_queue[0].after_beat)
        west_current = west_queue.pop_front();
    end
    if (west_current != null) begin
      west_valid = 1;
      west_config = west_current.is_config;
      west_stream = west_current.stream;
      west_line_addr = west_current.addr;
      west_half = west_current.half;
      west_data = west_current.data;
      west_byte_en = west_current.byte_en;
    end else begin
      west_valid = 0;
    end
  end

  function automatic WestItem store_item(bit [2:0] stream, bit [45:0] addr, bit half, bit [255:0] data, bit [31:0] byte_en,
                                         int gap = 0);
    WestItem item = new;
    item.is_config = 0;
    item.stream = stream;
    item.addr = addr;
    item.half = half;
    item.data = data;
    item.byte_en = byte_en;
    item.gap = gap;
    return item;
  endfunction

  function automatic WestItem config_item(bit [3:0] opcode, bit [2:0] stream, bit [255:0] data, int gap = 0);
    WestItem item = new;
    item.is_config = 1;
    item.stream = stream;
    item.addr = {42'(random64()), opcode};
    item.half = 1'(random64());
    item.data = data;
    item.byte_en = 32'(random64());
    item.gap = gap;
    return item;
  endfunction

  function automatic WestItem send_store(bit [2:0] stream, bit [45:0] addr, bit half, bit [255:0] data, bit [31:0] byte_en,
                                         int gap = 0);
    WestItem item = store_item(stream, addr, half, data, byte_en, gap);
    west_queue.push_back(item);
    return item;
  endfunction

  function automatic WestItem send_config(bit [3:0] opcode, bit [2:0] stream, bit [255:0] data = 0, int gap = 0);
    WestItem item = config_item(opcode, stream, data, gap);
    west_queue.push_back(item);
    return item;
  endfunction

  function automatic void send_line(bit [2:0] stream, bit [45:0] addr, int gap = 0);
    bit first_half = 1'(random64());
    void'(send_store(stream, addr, first_half, random256(), 32'hffff_ffff, gap));
    void'(send_store(stream, addr, !first_half, random256(), 32'hffff_ffff));
  endfunction

  function automatic void send_key(bit [2:0] stream);
    void'(send_config(OP_KEY, stream, random256()));
  endfunction

  task automatic west_drain();
    while (west_queue.size() > 0 || west_current != null)
      @(posedge clk);
  endtask

  // EAST READY DRIVER
  int east_mode = 0;          // 0 always ready, 1 random cycles, 2 random long stalls
  int east_ready_percent = 60;
  int east_stall_left = 0;
  int east_stall_request = 0;

  always @(negedge clk) begin
    if (east_stall_request > 0) begin
      east_stall_left = east_stall_request;
      east_stall_request = 0;
    end
    if (east_stall_left > 0) begin
      east_ready = 0;
      east_stall_left--;
    end else begin
      case (east_mode)
        0: east_ready = 1;
        1: east_ready = chance(east_ready_percent);
        default: begin
          east_ready = 1;
          if (chance(1)) begin
            east_stall_left = 20 + below(180);
            east_ready = 0;
          end else if (chance(15)) begin
            east_ready = 0;
          end
        end
      endcase
    end
  end

  // REFERENCE STATE
  class Epoch;
    longint started;
    bit keyed;
    Aes256 aes;
    block_t h;
    bit counter_load;
    bit [63:0] counter;
  endclass

  class StreamState;
    bit enabled;
    bit keyed;
    Epoch epochs [$];
    int packet_epoch;
    bit [63:0] next_counter;
    bit may_have_open;
  endclass

  class Store;
    int id;
    bit [2:0] stream;
    bit [45:0] addr;
    bit half;
    bit [255:0] data;
    bit [31:0] byte_en;
    int epoch;
    longint taken;
    int opens;                // 1 opens a line, 0 merges into an open one, -1 either
  endclass

  class LineStores;
    Store stores [$];
  endclass

  class OpenLine;
    bit [2:0] stream;
    bit [45:0] addr;
    bit [63:0] mask;
  endclass

  class PacketRecord;
    bit [2:0] stream;
    bit [45:0] addr;
    bit [63:0] counter;
    bit [63:0] mask;
    int stores;
    int first_store_id;
    longint header_cycle;
    longint beat1_cycle;
    longint last_cycle;
  endclass

  StreamState streams [8];
  LineStores pending [bit [48:0]];
  OpenLine open_lines [$];
  PacketRecord packet_log [$];
  int store_ids = 0;
  int timeout_cycles = 256;
  DropCounter drop_model = new;
  longint max_close_bound = 0;
  int packets_total = 0;
  int stores_total = 0;
  int transfers_total = 0;
  int stores_since_config = 0;

  function automatic void new_epoch(bit [2:0] stream, bit key_load, bit [255:0] key, bit counter_load, bit [63:0] counter,
                                    bit unkey = 0);
    StreamState state = streams[stream];
    Epoch last = state.epochs[$];
    Epoch next = new;
    next.started = cycle;
    next.keyed = last.keyed;
    next.aes = last.aes;
    next.h = last.h;
    if (key_load) begin
      next.keyed = 1;
      next.aes = new(key);
      next.h = next.aes.encrypt(0);
    end
    if (unkey)
      next.keyed = 0;
    next.counter_load = counter_load;
    next.counter = counter;
    state.epochs.push_back(next);
    state.keyed = next.keyed;
  endfunction

  function automatic void close_stream(bit [2:0] stream);
    for (int i = open_lines.size() - 1; i >= 0; i--)
      if (open_lines[i].stream == stream)
        open_lines.delete(i);
    streams[stream].may_have_open = 0;
  endfunction

  function automatic bit model_exact();
    if (timeout_cycles != 0)
      return 0;
    foreach (streams[s])
      if (streams[s].may_have_open)
        return 0;
    return 1;
  endfunction

  function automatic void model_reset();
    pending.delete();
    open_lines.delete();
    timeout_cycles = 256;
    drop_model.clear();
    max_close_bound = 0;
    for (int s = 0; s < 8; s++) begin
      Epoch first = new;
      streams[s] = new;
      first.started = cycle;
      first.counter_load = 1;
      first.counter = 0;
      streams[s].epochs.push_back(first);
      streams[s].packet_epoch = 0;
      streams[s].next_counter = 0;
    end
    resets++;
  endfunction

  // An MBIST run drains every stream and leaves them all unkeyed; enables and counters stay.
  function automatic void model_mbist();
    for (int s = 0; s < 8; s++) begin
      close_stream(3'(s));
      new_epoch(3'(s), 0, 0, 0, 0, 1);
    end
  endfunction

  function automatic bit [63:0] store_mask(bit half, bit [31:0] byte_en);
    return half ? {byte_en, 32'h0} : {32'h0, byte_en};
  endfunction

  function automatic void apply_transfer(WestItem item);
    StreamState state = streams[item.stream];
    transfers_total++;
    stores_since_config = item.is_config ? 0 : stores_since_config + 1;
    if (item.is_config) begin
      case (item.addr[3:0])
        OP_KEY: begin
          close_stream(item.stream);
          new_epoch(item.stream, 1, item.data, 0, 0);
        end
        OP_ENABLE: begin
          if (item.data[0]) begin
            state.enabled = 1;
          end else begin
            close_stream(item.stream);
            new_epoch(item.stream, 0, 0, 0, 0);
            state.enabled = 0;
          end
        end
        OP_COUNTER: begin
          close_stream(item.stream);
          new_epoch(item.stream, 0, 0, 1, item.data[63:0]);
        end
        OP_FENCE: begin
          close_stream(item.stream);
          new_epoch(item.stream, 0, 0, 0, 0);
        end
        OP_TIMEOUT: begin
          timeout_cycles = int'(item.data[15:0]);
          if (timeout_cycles != 0) begin
            foreach (open_lines[i])
              streams[open_lines[i].stream].may_have_open = 1;
            open_lines.delete();
          end
        end
        default: ;
      endcase
      return;
    end
    if (!state.enabled || !state.keyed) begin
      drop_model.add(cycle);
      return;
    end
    if (item.byte_en == 0)
      return;
    begin
      Store store = new;
      bit [48:0] key = {item.stream, item.addr};
      store.id = store_ids++;
      store.stream = item.stream;
      store.addr = item.addr;
      store.half = item.half;
      store.data = item.data;
      store.byte_en = item.byte_en;
      store.epoch = state.epochs.size() - 1;
      store.taken = cycle;
      store.opens = -1;
      stores_total++;
      if (model_exact()) begin
        int hit = -1;
        foreach (open_lines[i])
          if (open_lines[i].stream == item.stream && open_lines[i].addr == item.addr)
            hit = i;
        if (hit >= 0) begin
          store.opens = 0;
          open_lines[hit].mask |= store_mask(item.half, item.byte_en);
          if (&open_lines[hit].mask)
            open_lines.delete(hit);
        end else begin
          OpenLine line = new;
          store.opens = 1;
          if (open_lines.size() == 16)
            open_lines.delete(0);
          line.stream = item.stream;
          line.addr = item.addr;
          line.mask = store_mask(item.half, item.byte_en);
          open_lines.push_back(line);
        end
      end else begin
        state.may_have_open = 1;
      end
      if (!pending.exists(key))
        pending[key] = new;
      pending[key].stores.push_back(store);
    end
  endfunction

  // PACKET CHECK
  function automatic void check_packet(bit [255:0] beats [4], longint header_cycle, longint beat1_cycle);
    bit [255:0] header = beats[0];
    bit [2:0] stream = header[112:110];
    bit [45:0] addr = header[109:64];
    bit [63:0] counter = header[191:128];
    bit [63:0] mask = header[63:0];
    bit [48:0] key = {stream, addr};
    bit [511:0] cipher = {beats[2], beats[1]};
    bit [511:0] plain;
    bit [511:0] merged = 0;
    bit [63:0] union_mask = 0;
    bit [95:0] mac;
    StreamState state = streams[stream];
    Epoch epoch;
    Store stores [$];
    int consumed = 0;
    int epoch_index;
    longint lower;
    longint upper = NEVER;
    string where = $sformatf("packet stream %0d address %h counter %h mask %h", stream, addr, counter, mask);
    packets_total++;
    if (header[127:113] != 0 || header[223:192] != 0 || header[255:248] != 8'h92 || header[247:227] != 0
        || header[226:224] != stream) begin
      fail($sformatf("%s: header reserved fields or prefix wrong: %h", where, header));
      return;
    end
    if (beats[3][255:96] != 0)
      fail($sformatf("%s: MAC beat bytes 12 to 31 not zero", where));
    if (!pending.exists(key) || pending[key].stores.size() == 0) begin
      fail($sformatf("%s: no store is waiting for this stream and address", where));
      return;
    end
    stores = pending[key].stores;
    epoch_index = stores[0].epoch;
    epoch = state.epochs[epoch_index];
    plain = cipher ^ line_keystream(epoch.aes, stream, counter);
    mac = line_mac(epoch.aes, epoch.h, stream, counter, header[127:0], cipher);
    if (beats[3][95:0] != mac)
      fail($sformatf("%s: MAC %h, expected %h", where, beats[3][95:0], mac));
    for (int n = 0; n < 64; n++)
      if (!mask[n] && plain[8 * n +: 8] != 0) begin
        fail($sformatf("%s: byte %0d is not written but decrypts to %h", where, n, plain[8 * n +: 8]));
        break;
      end

    // Stores consumed: a prefix of this address's stores, from one epoch, matching mask and data
    if (stores[0].opens == 0)
      fail($sformatf("%s: store %0d should have merged into a line that has already left", where, stores[0].id));
    for (int j = 0; j < stores.size(); j++) begin
      if (stores[j].epoch != epoch_index || (j > 0 && stores[j].opens == 1) || &union_mask)
        break;
      for (int b = 0; b < 32; b++)
        if (stores[j].byte_en[b])
          merged[8 * (32 * stores[j].half + b) +: 8] = stores[j].data[8 * b +: 8];
      union_mask |= store_mask(stores[j].half, stores[j].byte_en);
      if (union_mask == mask && merged == plain) begin
        if (j + 1 < stores.size() && stores[j + 1].opens == 0 && stores[j + 1].epoch == epoch_index)
          continue;
        consumed = j + 1;
        break;
      end
    end
    if (consumed == 0) begin
      union_mask = 0;
      foreach (stores[j])
        if (stores[j].epoch == epoch_index)
          union_mask |= store_mask(stores[j].half, stores[j].byte_en);
      fail($sformatf("%s: matches no prefix of the %0d waiting stores (first store %0d, all their bytes %h)", where,
                     stores.size(), stores[0].id, union_mask));
      return;
    end

    // Counter order within the stream
    if (epoch_index < state.packet_epoch)
      fail($sformatf("%s: a line of an older fence or configuration epoch left after a newer one", where));
    for (int e = state.packet_epoch + 1; e <= epoch_index; e++)
      if (state.epochs[e].counter_load)
        state.next_counter = state.epochs[e].counter;
    if (epoch_index > state.packet_epoch)
      state.packet_epoch = epoch_index;
    if (counter != state.next_counter)
      fail($sformatf("%s: counter expected %h", where, state.next_counter));
    state.next_counter = counter + 1;

    // Lines closed by a fence or drain leave before any line opened after it
    foreach (pending[other])
      if (other[48:46] == stream && pending[other].stores.size() > 0 && pending[other].stores[0].epoch < epoch_index)
        fail($sformatf("%s: left ahead of the line at address %h, closed earlier by a fence or drain", where, other[45:0]));

    // Close order over all streams: this line must not have closed before the last store of a line that left earlier
    lower = stores[consumed - 1].taken;
    if (&mask) begin
      upper = lower;
    end else begin
      if (consumed < stores.size())
        upper = stores[consumed].taken + ORDER_SLACK;
      if (epoch_index + 1 < state.epochs.size() && state.epochs[epoch_index + 1].started + ORDER_SLACK < upper)
        upper = state.epochs[epoch_index + 1].started + ORDER_SLACK;
    end
    if (upper < max_close_bound)
      fail($sformatf("%s: closed by cycle %0d but left after a line whose last store came at cycle %0d", where, upper,
                     max_close_bound));
    if (lower > max_close_bound)
      max_close_bound = lower;

    begin
      PacketRecord record = new;
      record.stream = stream;
      record.addr = addr;
      record.counter = counter;
      record.mask = mask;
      record.stores = consumed;
      record.first_store_id = stores[0].id;
      record.header_cycle = header_cycle;
      record.beat1_cycle = beat1_cycle;
      record.last_cycle = cycle;
      packet_log.push_back(record);
    end
    for (int j = 0; j < consumed; j++)
      void'(pending[key].stores.pop_front());
    if (pending[key].stores.size() == 0)
      pending.delete(key);
  endfunction

  function automatic int pending_stores();
    int count = 0;
    foreach (pending[key])
      count += pending[key].stores.size();
    return count;
  endfunction

  // EAST MONITOR
  bit [255:0] beats [4];
  int beat_index = 0;
  longint header_cycle = 0;
  longint beat1_cycle = -1;
  bit east_waiting = 0;
  bit [257:0] east_held = 0;
  bit gap_forbidden = 0;
  int gap_packets = 0;
  longint last_beat_cycle = 0;
  longint last_activity_cycle = 0;
  int stall_stream = -1;
  bit [63:0] stall_counter = 0;
  int stall_cycles = 45;
  bit [63:0] current_counter = 0;

  function automatic void packet_abort();
    beat_index = 0;
    beat1_cycle = -1;
    east_waiting = 0;
    gap_forbidden = 0;
  endfunction

  function automatic void east_sample();
    if (in_reset()) begin
      packet_abort();
      return;
    end
    if (east_waiting && (!east_valid || {east_first, east_last, east_data} != east_held))
      fail("east beat changed or withdrawn while it waited for east_ready");
    // A gap is reported for the first few packets only, so that the run goes on checking everything else
    if (gap_forbidden && !east_valid) begin
      gap_packets++;
      if (gap_packets <= 3)
        fail($sformatf("gap after beat %0d of a packet", beat_index - 1));
    end
    gap_forbidden = 0;
    if (east_valid && beat_index == 1 && beat1_cycle < 0)
      beat1_cycle = cycle - 1;
    east_waiting = east_valid && !east_ready;
    east_held = {east_first, east_last, east_data};
    if (!(east_valid && east_ready))
      return;
    last_beat_cycle = cycle;
    last_activity_cycle = cycle;
    if (east_first != (beat_index == 0) || east_last != (beat_index == 3))
      fail($sformatf("beat %0d of a packet has east_first %0b east_last %0b", beat_index, east_first, east_last));
    beats[beat_index] = east_data;
    if (beat_index == 0) begin
      header_cycle = cycle - 1;
      current_counter = east_data[191:128];
    end
    if (beat_index == 1 && stall_stream == int'(beats[0][112:110]) && current_counter == stall_counter) begin
      east_stall_request = stall_cycles;
      stall_stream = -1;
    end
    gap_forbidden = beat_index < 1;
    beat_index++;
    if (beat_index == 4) begin
      check_packet(beats, header_cycle, beat1_cycle);
      beat_index = 0;
      beat1_cycle = -1;
    end
  endfunction

  // CLOCK EDGE MONITOR
  always @(posedge clk) begin
    cycle++;
    last_rise = now_ps();
    if (!rst_n)
      fall_edges++;
    else if (rise_edges < 1000)
      rise_edges++;
    if (cycle == 2)
      port_checks_on = 1;
    if (ports_must_be_low() && cycle > 8 && (west_ready || east_valid))
      fail($sformatf("west_ready %0b east_valid %0b while the core is in reset (edge %0d after the fall, %0d after the rise)",
                     west_ready, east_valid, fall_edges, rise_edges));
    east_sample();
    if (west_valid && west_ready && west_current != null) begin
      west_current.accepted = cycle;
      last_activity_cycle = cycle;
      if (!in_reset())
        apply_transfer(west_current);
      west_current = null;
    end
  end

  // WEST STALLS
  // The longest wait of an offered transfer since the count was last cleared. A KEY holds the port for about 50
  // cycles, an MBIST run on every macro for about 1,350.
  longint west_wait = 0;
  longint west_wait_longest = 0;

  always @(posedge clk) begin
    if (west_valid && !west_ready && !in_reset()) begin
      west_wait++;
      if (west_wait > west_wait_longest)
        west_wait_longest = west_wait;
    end else begin
      west_wait = 0;
    end
  end

  // TEST ACCESS PORT
  event tap_update;
  event tap_before_update;
  longint tap_update_cycle = 0;

  // Update-IR and Update-DR act on the falling edge in the update state, which is the edge that starts the step after it.
  task automatic tap_step(bit tms, bit tdi, output bit tdo, input bit update = 0, input bit before_update = 0);
    @(negedge jtag_tck);
    if (update) begin
      tap_update_cycle = cycle;
      ->tap_update;
    end
    if (before_update)
      ->tap_before_update;
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_idle(int steps);
    bit tdo;
    repeat (steps)
      tap_step(0, 0, tdo);
  endtask

  task automatic tap_reset_by_tms();
    bit tdo;
    repeat (5)
      tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  // One IR or DR scan from Run-Test/Idle back to it, LSB first. With pause_at > 0 the scan leaves Shift after that many
  // bits and comes back through Exit1, Pause and Exit2; with pause_at equal to the length it goes on from Exit2 to Update.
  // A length of 0 goes from Capture straight to Exit1.
  task automatic tap_scan(bit ir, int length, bit [63:0] data, int pause_at, output bit [63:0] captured);
    bit tdo;
    captured = 0;
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    if (ir)
      tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(length == 0, 0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == pause_at - 1, data[i], tdo);
      captured[i] = tdo;
      if (i == pause_at - 1 && i != length - 1) begin
        tap_step(0, 0, tdo);
        tap_step(0, 0, tdo);
        tap_step(1, 0, tdo);
        tap_step(0, 0, tdo);
      end
    end
    if (length > 0 && pause_at == length) begin
      tap_step(0, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(1, 0, tdo);
    end
    tap_step(1, 0, tdo, 0, 1);
    tap_step(0, 0, tdo, 1);
  endtask

  task automatic tap_ir(bit [3:0] code, output bit [3:0] captured);
    bit [63:0] bits;
    tap_scan(1, 4, 64'(code), 0, bits);
    captured = bits[3:0];
  endtask

  task automatic tap_dr(int length, bit [63:0] data, output bit [63:0] captured);
    tap_scan(0, length, data, 0, captured);
  endtask

  task automatic tap_instruction(bit [3:0] code);
    bit [3:0] captured;
    tap_ir(code, captured);
    if (captured != 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic read_status(output bit [15:0] status);
    bit [63:0] captured;
    tap_instruction(IR_STATUS);
    tap_dr(16, 0, captured);
    status = captured[15:0];
  endtask

  task automatic mbist_start(bit [11:0] macros);
    bit [63:0] captured;
    tap_instruction(IR_MBIST_START);
    tap_dr(12, 64'(macros), captured);
  endtask

  task automatic read_drops(output bit [16:0] value, output longint request_cycle);
    bit [63:0] captured;
    tap_instruction(IR_DROPS);
    request_cycle = tap_update_cycle;
    tap_idle(10);
    tap_dr(17, 0, captured);
    value = captured[16:0];
  endtask

  function automatic longint drops_wait_cycles();
    return longint'(DROPS_WAIT_NS / period_ns) + 1;
  endfunction

  // Every copy clears the count, so the model keeps only the drops that the copy's value leaves.
  function automatic void take_copy(int value, longint request_cycle);
    int unplaced = drop_model.copy(value, request_cycle);
    if (unplaced > 0)
      fail($sformatf("a saturated DROPS copy with %0d drops after its request, which the model cannot place", unplaced));
  endfunction

  // A read overlapping traffic may see any count from shortly before the request to the capture.
  task automatic check_drops();
    bit [16:0] value;
    longint request_cycle;
    int low;
    int high;
    read_drops(value, request_cycle);
    low = drop_model.count_to(request_cycle - 8);
    high = drop_model.count_to(cycle);
    if (!value[16])
      fail("DROPS read with its valid bit clear after 10 jtag_tck cycles");
    else if (value[15:0] < low || value[15:0] > high)
      fail($sformatf("DROPS reads %0d, expected %0d to %0d", value[15:0], low, high));
    else
      take_copy(value[15:0], request_cycle);
  endtask

  // The data register that a code selects, by its captured value and by the pattern bits that come out behind it. STATUS
  // reads the given value, and DROPS, read at the earliest capture that its wait of 8 jtag_tck cycles allows, the
  // model's count with the valid bit set.
  task automatic check_data_register(bit [3:0] code, bit [15:0] status);
    int length;
    bit [63:0] value;
    bit [63:0] pattern = random64();
    bit [63:0] captured;
    longint request_cycle;
    case (code)
      IR_IDCODE: begin
        length = 32;
        value = 64'(IDCODE);
      end
      IR_STATUS: begin
        length = 16;
        value = 64'(status);
      end
      IR_DROPS: begin
        length = 17;
        value = {47'd0, 1'b1, 16'(drop_model.count())};
      end
      default: begin
        length = 1;
        value = 0;
      end
    endcase
    tap_instruction(code);
    request_cycle = tap_update_cycle;
    if (code == IR_DROPS)
      tap_idle(4);
    tap_dr(length + 24, pattern, captured);
    if ((captured & ((64'd1 << length) - 1)) != value || ((captured >> length) & 64'hff_ffff) != (pattern & 64'hff_ffff))
      fail($sformatf("instruction %b: read %h, expected %0d bits of %h and then %h", code,
                     captured & ((64'd1 << (length + 24)) - 1), length, value, pattern[23:0]));
    if (code == IR_DROPS && captured[16])
      take_copy(int'(captured[15:0]), request_cycle);
  endtask

  // The west port may still take two transfers while a run holds them, so three in a row pass only after the run; then
  // STATUS is polled until it is no longer busy.
  task automatic wait_mbist_idle(int limit_cycles, output bit [15:0] status);
    longint taken;
    run_end(taken);
    wait_mbist_done(limit_cycles, status);
  endtask

  // The cycle in which the third of three transfers is taken, which is after any run that was going on. They are sent
  // 200 cycles after the last TAP update, by when the core has taken a start.
  task automatic run_end(output longint taken);
    WestItem third;
    while (cycle < tap_update_cycle + 200)
      @(posedge clk);
    void'(send_config(4'h0, 0));
    void'(send_config(4'h0, 0));
    third = send_config(4'h0, 0);
    west_drain();
    taken = third.accepted;
  endtask

  task automatic wait_mbist_done(int limit_cycles, output bit [15:0] status);
    longint start = cycle;
    do begin
      tap_idle(20);
      read_status(status);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("MBIST still busy after %0d cycles (status %h)", limit_cycles, status));
        return;
      end
    end while (status[1]);
  endtask

  // MACRO FAULTS
  // A stuck bit is planted in one macro model by the modules of tb/macro_faults.sv, which write it back after every
  // clock of that macro. Each finds its macro by its instance name, so the netlist serves as well as the RTL. Macros are
  // numbered as in MBIST_START.
  localparam int MACRO_COUNT = 12;
  bit fault_on = 0;
  int fault_macro = 0;
  int fault_address = 0;
  int fault_bit = 0;
  bit fault_value = 0;
  int fault_sites [MACRO_COUNT] = '{default: 0};
  int fault_strays = 0;

  function automatic bit name_at(string path, int at, string name);
    return at + name.len() <= path.len() && path.substr(at, at + name.len() - 1) == name;
  endfunction

  function automatic int fault_site(string path);
    int number = -1;
    for (int i = 0; i < path.len(); i++) begin
      if (name_at(path, i, "u_line_data_") && i + 12 < path.len() && path[i + 12] >= "0" && path[i + 12] <= "7")
        number = path[i + 12] - "0";
      else if (name_at(path, i, "u_line_valid"))
        number = 8;
      else if (name_at(path, i, "u_round_key_hi"))
        number = 9;
      else if (name_at(path, i, "u_round_key_lo"))
        number = 10;
      else if (name_at(path, i, "u_hash_key"))
        number = 11;
    end
    if (number < 0)
      fault_strays++;
    else
      fault_sites[number]++;
    return number;
  endfunction

  function automatic int macro_depth(int macro);
    return macro == 9 || macro == 10 ? 128 : 64;
  endfunction

  function automatic int macro_width(int macro);
    return macro == 11 ? 256 : 64;
  endfunction

  // RESETS
  // Reset edges are kept 30 ps away from every clock edge, so the bench and the design never race on which came first.
  function automatic bit near_edge(longint at_ps);
    longint phase = at_ps % period_ps;
    return phase < 30 || phase > period_ps - 30 || (phase > period_ps - high_ps - 30 && phase < period_ps - high_ps + 30)
           || at_ps - tck_edge_ps < 30 || tck_next_ps - at_ps < 30;
  endfunction

  task automatic away_from_edges();
    while (near_edge(now_ps()))
      #(0.007);
  endtask

  task automatic pulse_rst(real length_ns);
    away_from_edges();
    rst_n = 0;
    #(length_ns);
    away_from_edges();
    release_rst();
  endtask

  function automatic void release_rst();
    rst_n = 1;
    rise_edges = 0;
    rise_cycle = cycle;
  endfunction

  task automatic pulse_trst(real length_ns);
    away_from_edges();
    jtag_trst_n = 0;
    #(length_ns);
    away_from_edges();
    jtag_trst_n = 1;
  endtask

  task automatic wait_reset_done();
    while (in_reset())
      @(posedge clk);
  endtask

  // SEQUENCES
  // Stores wait behind every queued transfer, so a flush fences all streams and waits for the east port to go quiet.
  task automatic wait_quiet(int quiet_cycles = 300, int limit = 200000);
    longint start = cycle;
    west_drain();
    while (cycle - last_activity_cycle < quiet_cycles || beat_index != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("bridge not quiet after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic flush(bit check = 1);
    int saved_mode = east_mode;
    east_mode = 0;
    for (int s = 0; s < 8; s++)
      void'(send_config(OP_FENCE, 3'(s)));
    wait_quiet();
    east_mode = saved_mode;
    if (check && pending_stores() != 0) begin
      foreach (pending[key])
        fail($sformatf("%0d stores to stream %0d address %h never left (first store %0d)", pending[key].stores.size(), key[48:46],
                       key[45:0], pending[key].stores[0].id));
    end
  endtask

  task automatic setup_streams(bit [7:0] which = 8'hff, bit random_counters = 1);
    for (int s = 0; s < 8; s++)
      if (which[s]) begin
        void'(send_config(OP_ENABLE, 3'(s), 1));
        send_key(3'(s));
        if (random_counters)
          void'(send_config(OP_COUNTER, 3'(s), {192'h0, random64()}));
      end
    west_drain();
  endtask

  task automatic start_up();
    rst_n = 0;
    jtag_trst_n = 0;
    #(100.0);
    jtag_trst_n = 1;
    #(7.7);
    release_rst();
    wait_reset_done();
    void'(send_config(OP_TIMEOUT, 0, 0));
    west_drain();
  endtask

  // RANDOM TRAFFIC
  bit traffic_on = 0;
  int traffic_config_percent = 3;
  int traffic_timeout_percent = 0;
  int traffic_gap_percent = 20;
  int traffic_line_percent = 35;
  int traffic_stream_mask = 8'hff;
  int pool_size = 6;
  bit [45:0] address_pool [8][6];

  function automatic void refresh_addresses();
    foreach (address_pool[s, i])
      address_pool[s][i] = 46'(random64());
  endfunction

  function automatic bit [31:0] random_byte_en();
    case (below(10))
      0, 1, 2, 3: return 32'hffff_ffff;
      4: return 32'(random64()) & 32'(random64());
      5: return 32'h0000_00ff << (8 * below(4));
      6: return chance(30) ? 32'h0 : 32'h1 << below(32);
      default: return 32'(random64());
    endcase
  endfunction

  function automatic void random_transfer();
    bit [2:0] stream = 3'(below(8));
    int gap = chance(traffic_gap_percent) ? below(6) : 0;
    while (!traffic_stream_mask[stream])
      stream = 3'(below(8));
    if (chance(traffic_config_percent)) begin
      case (below(12))
        0, 1: send_key(stream);
        2: void'(send_config(OP_ENABLE, stream, {255'h0, chance(70) ? 1'b1 : 1'b0}, gap));
        3: void'(send_config(OP_COUNTER, stream, {192'h0, chance(30) ? 64'hffff_ffff_ffff_fffa + below(6) : random64()}, gap));
        4, 5, 6: void'(send_config(OP_FENCE, stream, 0, gap));
        7: if (chance(traffic_timeout_percent))
             void'(send_config(OP_TIMEOUT, stream, {240'h0, chance(20) ? 16'h0 : 16'(20 + below(300))}, gap));
        8: void'(send_config(4'(chance(50) ? 0 : 6 + below(10)), stream, random256(), gap));
        default: void'(send_config(OP_FENCE, stream, 0, gap));
      endcase
    end else begin
      bit [45:0] addr = chance(90) ? address_pool[stream][below(pool_size)] : 46'(random64());
      if (chance(traffic_line_percent)) begin
        send_line(stream, addr, gap);
      end else begin
        void'(send_store(stream, addr, 1'(below(2)), random256(), random_byte_en(), gap));
      end
    end
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      if (traffic_on && west_queue.size() < 4)
        random_transfer();
    end
  end

  task automatic random_traffic(int cycles);
    traffic_on = 1;
    repeat (cycles)
      @(posedge clk);
    traffic_on = 0;
  endtask

  // Traffic up to an MBIST start ends with stores taken behind the last configuration packet, so none is still waiting
  // in the port when the core takes the request, and the bridge still holds lines open and in flight.
  task automatic traffic_without_config();
    int saved = traffic_config_percent;
    traffic_config_percent = 0;
    do
      random_traffic(100);
    while (stores_since_config < 3);
    west_drain();
    traffic_config_percent = saved;
  endtask

  // Keeps a random run safe: every stream enabled and keyed again after anything that unkeys them.
  task automatic rekey_all();
    for (int s = 0; s < 8; s++) begin
      void'(send_config(OP_ENABLE, 3'(s), 1));
      send_key(3'(s));
    end
    west_drain();
  endtask

  // RUN: WORKLOAD
  task automatic test_workload();
    int lines = 400;
    int warm = 24;
    int span;
    longint first;
    longint last;
    int base;
    real line_cycles;
    setup_streams();
    base = packet_log.size();
    for (int i = 0; i < lines; i++)
      send_line(3'(below(8)), 46'(random64()));
    wait_quiet();
    if (packet_log.size() - base != lines) begin
      fail($sformatf("workload sent %0d lines, %0d packets left", lines, packet_log.size() - base));
      return;
    end
    // Packets can leave in a repeating pattern of intervals (at two lanes a stream's lines alternate three and two
    // jobs), so the rate is taken over a whole number of eight-line groups.
    span = 8 * ((lines - 1 - warm) / 8);
    first = packet_log[base + lines - 1 - span].header_cycle;
    last = packet_log[base + lines - 1].header_cycle;
    line_cycles = real'(last - first) / real'(span);
    $display("FIGURE line_cycles %.2f", line_cycles);
    $display("FIGURE lanes %0d", ide_bridge_pkg::LANES);
    if (line_cycles > 70.0 / ide_bridge_pkg::LANES)
      fail($sformatf("sustained rate %.2f cycles a line, above 70 / LANES", line_cycles));
    flush();
  endtask

  // RUN: LATENCY
  // Each line opens with its first half g cycles after the previous packet's last beat and closes with its second half.
  task automatic test_latency();
    int worst = 0;
    setup_streams();
    wait_quiet(40);
    for (int round = 0; round < 2; round++)
      for (int gap = 0; gap <= 30; gap++) begin
        bit [2:0] stream = (round == 0) ? 3'(gap % 8) : 3'd5;
        bit [45:0] addr = 46'(random64());
        WestItem opening = store_item(stream, addr, 0, random256(), 32'hffff_ffff);
        WestItem closing = store_item(stream, addr, 1, random256(), 32'hffff_ffff);
        int latency;
        int base = packet_log.size();
        opening.after_packets = packets_total;
        opening.after_beat = gap;
        west_queue.push_back(opening);
        west_queue.push_back(closing);
        while (closing.accepted < 0 || (packet_log.size() == base && cycle - closing.accepted < 200))
          @(posedge clk);
        #(0.01);
        if (packet_log.size() != base + 1) begin
          fail($sformatf("latency line %0d: %0d packets", gap, packet_log.size() - base));
          continue;
        end
        latency = int'(packet_log[base].beat1_cycle - closing.accepted);
        if (latency > worst)
          worst = latency;
        if (latency > 40)
          fail($sformatf("latency %0d cycles for a line sent %0d cycles after the last beat", latency, gap));
      end
    $display("FIGURE latency_cycles %0d", worst);
    flush();
  endtask

  // RUN: ONE STREAM
  task automatic test_one_stream();
    int lines = 200;
    int base;
    real line_cycles;
    bit [63:0] start_counter;
    setup_streams(8'h10);
    base = packet_log.size();
    for (int i = 0; i < lines; i++)
      send_line(3'd4, 46'(random64()));
    wait_quiet();
    if (packet_log.size() - base != lines) begin
      fail($sformatf("one_stream sent %0d lines, %0d packets left", lines, packet_log.size() - base));
    end else begin
      // Over a whole number of eight-line groups, as in the workload
      line_cycles = real'(packet_log[base + lines - 1].header_cycle - packet_log[base + lines - 193].header_cycle) / 192.0;
      $display("one_stream: %.2f cycles a line over 192 lines", line_cycles);
      if (line_cycles > 70.0 / ide_bridge_pkg::LANES)
        fail($sformatf("one stream runs at %.2f cycles a line, above 70 / LANES", line_cycles));
    end

    // East stall with line c+1's last ciphertext beat in the port register
    for (int variant = 0; variant < 3; variant++) begin
      start_counter = streams[4].next_counter;
      stall_stream = 4;
      stall_counter = start_counter + 1;
      stall_cycles = 40 + 5 * variant;
      base = packet_log.size();
      for (int i = 0; i < 4; i++)
        send_line(3'd4, 46'(random64()));
      wait_quiet();
      if (stall_stream != -1)
        fail("the east stall of the one_stream case never started");
      if (packet_log.size() - base != 4)
        fail($sformatf("east stall case: %0d packets, expected 4", packet_log.size() - base));
    end
    stall_stream = -1;
    flush();
  endtask

  // RUN: MERGE
  task automatic test_merge();
    int base;
    bit [45:0] addrs [20];
    WestItem item;
    setup_streams();

    // Partial lines merged over several stores
    for (int i = 0; i < 40; i++) begin
      bit [2:0] stream = 3'(below(8));
      bit [45:0] addr = 46'(random64());
      repeat (1 + below(5))
        void'(send_store(stream, addr, 1'(below(2)), random256(), random_byte_en(), below(3)));
    end
    flush();

    // Two halves in consecutive cycles make one packet
    for (int i = 0; i < 16; i++) begin
      base = packet_log.size();
      send_line(3'(i % 8), 46'(random64()));
      wait_quiet(50);
      if (packet_log.size() != base + 1 || packet_log[$].stores != 2 || !(&packet_log[$].mask))
        fail("two halves in consecutive cycles did not leave as one full packet");
    end

    // Capacity: the seventeenth open line closes the oldest
    foreach (addrs[i])
      addrs[i] = 46'(random64());
    base = packet_log.size();
    for (int i = 0; i < 16; i++)
      void'(send_store(3'(i % 8), addrs[i], 0, random256(), 32'h0000_ffff));
    wait_quiet(100);
    if (packet_log.size() != base)
      fail($sformatf("%0d packets left with 16 lines open and no timeout", packet_log.size() - base));
    void'(send_store(3'd1, addrs[16], 1, random256(), 32'hff00_0000));
    wait_quiet(100);
    if (packet_log.size() != base + 1 || packet_log[$].addr != addrs[0])
      fail("a seventeenth open line did not close exactly the oldest line");
    void'(send_store(3'd2, addrs[17], 1, random256(), 32'h00ff_0000));
    void'(send_store(3'd0, addrs[0], 1, random256(), 32'h0000_00ff));
    wait_quiet(100);
    if (packet_log.size() != base + 3 || packet_log[base + 1].addr != addrs[1] || packet_log[base + 2].addr != addrs[2])
      fail("capacity closes did not take the oldest lines in order");
    flush();

    // Stores with no byte enabled
    base = packet_log.size();
    void'(send_store(3'd2, addrs[18], 0, random256(), 32'h0));
    void'(send_store(3'd2, addrs[19], 0, random256(), 32'h0000_000f));
    void'(send_store(3'd2, addrs[19], 1, random256(), 32'h0));
    void'(send_store(3'd2, addrs[19], 0, random256(), 32'h0));
    flush();
    if (packet_log.size() != base + 1 || packet_log[$].mask != 64'hf)
      fail("stores with no byte enabled changed a line or opened one");

    // Timeout close, timed against the close of a full line, and stores that meet the timeout
    begin
      WestItem closing;
      int full_latency;
      base = packet_log.size();
      send_line(3'd4, 46'(random64()));
      closing = west_queue[$];
      wait_quiet(60);
      full_latency = int'(packet_log[base].header_cycle - closing.accepted);
      for (int t = 0; t < 4; t++) begin
        int timeout = (t == 0) ? 1 : (t == 1) ? 6 : 40 + 74 * (t - 2);
        int waited;
        void'(send_config(OP_TIMEOUT, 0, {240'h0, 16'(timeout)}));
        west_drain();
        base = packet_log.size();
        item = send_store(3'(t), 46'(random64()), 1, random256(), 32'h0f0f_0f0f);
        wait_quiet(timeout + 100);
        if (packet_log.size() != base + 1) begin
          fail($sformatf("timeout %0d: %0d packets", timeout, packet_log.size() - base));
        end else begin
          waited = int'(packet_log[base].header_cycle - item.accepted) - full_latency;
          if (waited < timeout - 1 || waited > timeout + 22)
            fail($sformatf("timeout %0d: line closed %0d cycles after it opened", timeout, waited));
        end
        begin
          bit [45:0] addr = 46'(random64());
          for (int i = 0; i < 8; i++)
            void'(send_store(3'(t), addr, 1'(i % 2), random256(), random_byte_en(), timeout - 12 + below(24)));
        end
        wait_quiet(timeout + 100);
      end
    end
    void'(send_config(OP_TIMEOUT, 0, 0));
    flush();

    // Slot reuse: every slot holds a full stream 3 line, then a short stream 0 line closes on timeout
    for (int i = 0; i < 72; i++)
      send_line(3'd3, 46'(random64()));
    wait_quiet();
    void'(send_config(OP_TIMEOUT, 0, {240'h0, 16'd60}));
    for (int i = 0; i < 6; i++)
      void'(send_store(3'(i % 2 ? 0 : 6), 46'(random64()), 1'(i / 2), random256(), 32'h1 << below(32), i));
    wait_quiet(200);
    for (int i = packet_log.size() - 6; i < packet_log.size(); i++)
      if ($countones(packet_log[i].mask) != 1)
        fail("a short line after slot reuse left with more than its own byte");
    void'(send_config(OP_TIMEOUT, 0, 0));
    flush();
  endtask

  // RUN: FENCE
  task automatic test_fence();
    bit [45:0] addrs [16];
    int base;
    setup_streams();
    for (int round = 0; round < 3; round++) begin
      bit [2:0] stream = 3'(2 * round + 1);
      foreach (addrs[i])
        addrs[i] = 46'(random64());
      for (int i = 0; i < 16; i++)
        void'(send_store(stream, addrs[i], 0, random256(), 32'h00ff_ff00));
      void'(send_config(OP_FENCE, stream));
      for (int i = 0; i < 16; i++)
        void'(send_store(stream, addrs[i], round == 1 ? 1'b1 : 1'b0, random256(),
                         round == 1 ? 32'hffff_ffff : 32'h0000_00ff));
      base = packet_log.size();
      wait_quiet();
      if (packet_log.size() - base != 16)
        fail($sformatf("fence with 16 open lines: %0d packets, expected 16", packet_log.size() - base));
      void'(send_config(OP_FENCE, stream));
      wait_quiet();
      if (packet_log.size() - base != 32)
        fail($sformatf("stores after a fence: %0d packets in all, expected 32", packet_log.size() - base));
    end

    // Eight partial lines, the youngest at X; a fence; then two stores fill a new line at X
    for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
      bit [45:0] x;
      int old_index = -1;
      int new_index = -1;
      foreach (addrs[i])
        addrs[i] = 46'(random64());
      x = addrs[7];
      base = packet_log.size();
      for (int i = 0; i < 8; i++)
        void'(send_store(0, addrs[i], 1'(i % 2), random256(), 32'h3c3c_3c3c));
      void'(send_config(OP_FENCE, 0, 0, repeat_count));
      void'(send_store(0, x, 0, random256(), 32'hffff_ffff));
      void'(send_store(0, x, 1, random256(), 32'hffff_ffff));
      wait_quiet();
      for (int i = base; i < packet_log.size(); i++)
        if (packet_log[i].addr == x) begin
          if (old_index < 0)
            old_index = i;
          else
            new_index = i;
        end
      if (old_index < 0 || new_index < 0 || !(&packet_log[new_index].mask)
          || packet_log[new_index].counter != packet_log[old_index].counter + 1 || packet_log.size() - base != 9)
        fail("the fenced line at X and the new full line at X did not leave in order with consecutive counters");
    end
    flush();
  endtask

  // RUN: CONFIG
  task automatic test_config();
    int base;
    bit [16:0] value;
    longint request_cycle;
    setup_streams(8'hff);

    // A key change in each cycle of a stream's last jobs
    for (int delay = 0; delay < 48; delay++)
      for (int lines = 1; lines <= 2; lines++) begin
        bit [2:0] stream = 3'(delay % 8);
        base = packet_log.size();
        repeat (lines)
          send_line(stream, 46'(random64()));
        void'(send_config(4'h0, stream, 0, delay));
        send_key(stream);
        send_line(stream, 46'(random64()));
        if (delay % 3 == 0)
          send_line(3'(stream + 1), 46'(random64()));
        wait_quiet(60);
        if (packet_log.size() - base != lines + 1 + (delay % 3 == 0 ? 1 : 0))
          fail($sformatf("key change %0d cycles after the close: %0d packets", delay, packet_log.size() - base));
      end

    // Back-to-back key packets
    for (int i = 0; i < 4; i++) begin
      send_line(3'd6, 46'(random64()));
      send_key(3'd6);
      send_key(3'd6);
      if (i % 2)
        send_key(3'd7);
      void'(send_store(3'd6, 46'(random64()), 0, random256(), 32'h00ff_00ff));
      void'(send_store(3'd7, 46'(random64()), 1, random256(), 32'hffff_0000));
    end
    flush();

    // A store to idle stream 3 in the transfer right after its key packet
    for (int i = 0; i < 4; i++) begin
      base = packet_log.size();
      send_key(3'd3);
      void'(send_store(3'd3, 46'(random64()), 1'(i % 2), random256(), 32'hffff_ffff));
      flush();
      if (packet_log.size() - base != 1)
        fail("the store right after a key packet was not sent");
    end

    // Disable with lines open and queued, then stores to the disabled stream are dropped
    for (int i = 0; i < 6; i++)
      send_line(3'd5, 46'(random64()));
    for (int i = 0; i < 5; i++)
      void'(send_store(3'd5, 46'(random64()), 0, random256(), 32'h0000_ffff));
    void'(send_config(OP_ENABLE, 3'd5, 0));
    for (int i = 0; i < 3; i++)
      void'(send_store(3'd5, 46'(random64()), 0, random256(), 32'hffff_ffff));
    void'(send_config(OP_ENABLE, 3'd5, 1));
    void'(send_store(3'd5, 46'(random64()), 0, random256(), 32'hffff_ffff));
    flush();

    // Counter load and wrap
    void'(send_config(OP_COUNTER, 3'd1, {192'h0, 64'hffff_ffff_ffff_fffe}));
    base = packet_log.size();
    for (int i = 0; i < 3; i++)
      send_line(3'd1, 46'(random64()));
    wait_quiet();
    if (packet_log.size() - base != 3 || packet_log[base].counter != 64'hffff_ffff_ffff_fffe
        || packet_log[base + 2].counter != 64'h0)
      fail("counter load and wrap gave the wrong counters");
    void'(send_config(OP_COUNTER, 3'd1, {192'h0, 64'h0000_0001_0000_0000}));
    send_line(3'd1, 46'(random64()));
    flush();

    // Writes to disabled and to unkeyed streams
    void'(send_config(OP_ENABLE, 3'd2, 0));
    for (int i = 0; i < 5; i++)
      void'(send_store(3'd2, 46'(random64()), 1'(i % 2), random256(), 32'hffff_ffff));
    wait_quiet(60);
    check_drops();

    // Reset, write to stream 2, then key it
    pulse_rst(RST_MIN_NS + 13.1);
    wait_reset_done();
    void'(send_config(OP_TIMEOUT, 0, 0));
    void'(send_config(OP_ENABLE, 3'd2, 1));
    void'(send_store(3'd2, 46'h123, 0, random256(), 32'hffff_ffff));
    send_key(3'd2);
    base = packet_log.size();
    void'(send_store(3'd2, 46'h123, 1, random256(), 32'hffff_ffff));
    void'(send_store(3'd2, 46'h456, 1, random256(), 32'hffff_ffff));
    void'(send_store(3'd2, 46'h456, 0, random256(), 32'hffff_ffff));
    void'(send_config(OP_ENABLE, 3'd3, 1));
    send_key(3'd3);
    void'(send_store(3'd3, 46'h789, 1, random256(), 32'h0000_ffff));
    flush();
    if (packet_log.size() - base != 3 || packet_log[base + 1].addr != 46'h123
        || packet_log[base + 1].mask != 64'hffff_ffff_0000_0000)
      fail("after reset a store to unkeyed stream 2 was not dropped, or a store right after a key packet was not sent");
    read_drops(value, request_cycle);
    if (value != {1'b1, 16'd1})
      fail($sformatf("DROPS after reset reads %h, expected valid and 1", value));
    take_copy(value[15:0], request_cycle);

    // Enabled but unkeyed, and neither
    void'(send_config(OP_ENABLE, 3'd4, 1));
    for (int i = 0; i < 6; i++)
      void'(send_store(3'(4 + i % 4), 46'(random64()), 0, random256(), 32'h0f));
    wait_quiet(60);
    check_drops();
    flush();
  endtask

  // RUN: BACKPRESSURE
  task automatic test_backpressure();
    setup_streams();
    refresh_addresses();
    east_mode = 1;
    east_ready_percent = 50;
    random_traffic(6000);
    east_ready_percent = 85;
    random_traffic(4000);
    east_mode = 2;
    random_traffic(12000);
    flush();
    east_mode = 0;
  endtask

  // RUN: RESET
  // Traffic runs through each reset. For rst_n the transfer offered during the reset is swapped for a TIMEOUT packet, which
  // must be taken within a few cycles of the fifth edge after release, the first at which the port may take it.
  task automatic reset_during_traffic(bit core, bit tap, real offset_ns);
    bit [63:0] captured;
    WestItem first_after = config_item(OP_TIMEOUT, 0, 0);
    random_traffic(100 + below(400));
    traffic_on = 1;
    #(offset_ns);
    fork
      if (core)
        pulse_rst(RST_MIN_NS + below(40));
      if (tap)
        pulse_trst(TRST_MIN_NS + below(20));
      if (core) begin
        repeat (2)
          @(posedge clk);
        @(negedge clk);
        traffic_on = 0;
        west_queue.delete();
        west_current = first_after;
      end
    join
    traffic_on = 0;
    if (tap) begin
      // The first jtag_tck cycle after jtag_trst_n: IDCODE straight from Test-Logic-Reset
      bit tdo;
      tap_step(0, 0, tdo);
      tap_dr(32, 0, captured);
      if (captured[31:0] != IDCODE)
        fail($sformatf("IDCODE after jtag_trst_n reads %h", captured[31:0]));
    end
    if (core) begin
      wait_reset_done();
      repeat (2)
        @(posedge clk);
      repeat (3)
        @(posedge clk);
      if (first_after.accepted < rise_cycle + 5 || first_after.accepted > rise_cycle + 8)
        fail($sformatf("access offered through rst_n taken at cycle %0d, rst_n rose after cycle %0d", first_after.accepted,
                       rise_cycle));
      rekey_all_after_reset();
    end
    random_traffic(200 + below(300));
  endtask

  task automatic rekey_all_after_reset();
    void'(send_config(OP_TIMEOUT, 0, {240'h0, chance(50) ? 16'd0 : 16'(30 + below(200))}));
    rekey_all();
  endtask

  // A TAP-to-core transfer (MBIST start or DROPS request) with rst_n, jtag_trst_n or both asserted at a given clk cycle
  // after its update, or early, one jtag_tck cycle before it.
  task automatic reset_in_crossing(bit drops_read, bit core, bit tap, int offset_cycles, bit early = 0);
    bit [15:0] status;
    bit [16:0] value;
    longint request_cycle;
    bit [63:0] captured;
    int before_count;
    longint reset_cycle;
    longint update_cycle;
    bit may_discard = 0;
    random_traffic(100 + below(200));
    west_drain();
    if (!core && !drops_read)
      flush();
    before_count = drop_model.count();
    fork
      begin
        if (drops_read)
          tap_instruction(IR_DROPS);
        else
          mbist_start(12'h001);
        if (!drops_read && !core)
          model_mbist();
      end
      begin
        if (!drops_read)
          @(tap_update);
        if (early)
          @(tap_before_update);
        else
          @(tap_update);
        repeat (offset_cycles)
          @(posedge clk);
        #(0.2);
        reset_cycle = cycle;
        fork
          if (core)
            pulse_rst(RST_MIN_NS);
          if (tap)
            pulse_trst(TRST_MIN_NS);
        join
      end
    join
    update_cycle = tap_update_cycle;
    wait_reset_done();
    repeat (100)
      @(posedge clk);
    if (tap)
      tap_reset_by_tms();

    // jtag_trst_n alone after the core has taken its copy discards the copy with its drops. The copy is taken within the
    // DROPS wait after Update-IR and never for a reset before Update-IR, and in between either outcome passes. No drop
    // is taken after the request, so a copy takes them all.
    if (drops_read && tap && !core && !early) begin
      if (reset_cycle - update_cycle > drops_wait_cycles())
        drop_model.copy_after(update_cycle);
      else
        may_discard = 1;
    end

    // A held DROPS copy is the count from before the reset, or zero
    if (drops_read && !tap) begin
      tap_dr(17, 0, captured);
      if (captured[16] && captured[15:0] != before_count && captured[15:0] != 0)
        fail($sformatf("DROPS copy across a reset reads %0d, expected %0d or 0", captured[15:0], before_count));
    end

    // A started run ends and a pending one is dropped. Only a start that reached the TAP while rst_n alone was low may
    // still run after the reset, and report done.
    if (!drops_read) begin
      wait_mbist_idle(100000, status);
      if (status[0] && !(early && core && !tap))
        fail($sformatf("MBIST status %h after a reset in its crossing: a finished run is reported", status));
    end
    read_drops(value, request_cycle);
    if (may_discard && value == {1'b1, 16'(drop_model.count_after(update_cycle))})
      drop_model.copy_after(update_cycle);
    if (!value[16] || value[15:0] != drop_model.count())
      fail($sformatf("DROPS after a reset in a crossing reads %h, expected valid and %0d", value, drop_model.count()));
    take_copy(value[15:0], request_cycle);
    if (core)
      rekey_all_after_reset();
    else if (!drops_read)
      rekey_all();
  endtask

  // DROPS selected in the jtag_tck cycle in which rst_n rises, after another instruction was selected during the reset,
  // or DROPS itself and then a TMS reset, which cancels that copy. rst_n rises 5 ns into Update-IR, before the falling
  // edge at which DROPS takes effect, and the copy must be valid at the earliest capture that the wait of 8 jtag_tck
  // cycles allows.
  task automatic drops_after_reset(bit [3:0] other, bit tms_reset = 0);
    bit [3:0] ir;
    bit [63:0] captured;
    flush();
    away_from_edges();
    rst_n = 0;
    tap_instruction(other);
    if (tms_reset)
      tap_reset_by_tms();
    fork
      tap_ir(IR_DROPS, ir);
      begin
        @(tap_before_update);
        #(tck_half_ps / 1000.0 + 5.0);
        away_from_edges();
        release_rst();
      end
    join
    tap_idle(4);
    tap_dr(17, 0, captured);
    if (captured[16:0] != {1'b1, 16'(drop_model.count())})
      fail($sformatf("DROPS selected as rst_n rose, after instruction %b%s: read %h, expected valid and %0d", other,
                     tms_reset ? " and a TMS reset" : "", captured[16:0], drop_model.count()));
    take_copy(int'(captured[15:0]), tap_update_cycle);
    wait_reset_done();
    rekey_all_after_reset();
  endtask

  // Each case is run from one place, because the simulator copies a task into every place that calls it.
  typedef struct {
    bit drops_read;
    bit core;
    bit tap;
    int offset;
    bit early;
  } crossing_t;

  crossing_t crossings [$];
  localparam bit [3:0] SELECTED_IN_RESET [2] = '{IR_STATUS, IR_BYPASS};

  // An MBIST start and a DROPS request with the same resets
  function automatic void add_crossings(bit core, bit tap, int offset, bit early);
    crossings.push_back('{0, core, tap, offset, early});
    crossings.push_back('{1, core, tap, offset, early});
  endfunction

  task automatic test_reset();
    bit [15:0] status;
    setup_streams();
    refresh_addresses();
    east_mode = 1;
    traffic_timeout_percent = 50;

    // Each reset alone and together, at random points in traffic
    for (int i = 0; i < 13; i++)
      reset_during_traffic(i % 2 == 0, i % 2 == 1 || i == 12, i == 12 ? 0.37 : below(1000) / 97.0);
    flush();

    // An MBIST run stopped by rst_n
    mbist_start(12'hfff);
    repeat (300)
      @(posedge clk);
    pulse_rst(RST_MIN_NS);
    wait_reset_done();
    repeat (100)
      @(posedge clk);
    read_status(status);
    if (status[2:0] != 3'b100)
      fail($sformatf("MBIST stopped by rst_n: status %h, expected aborted, not busy, not done", status));
    rekey_all_after_reset();

    // An MBIST run through jtag_trst_n goes on, STATUS reads busy and a start meanwhile is ignored. At its end the results
    // are gone and the streams unkeyed. An east stall keeps the run in its drain for longer than the scans take.
    flush();
    east_stall_request = 4000;
    for (int s = 0; s < 4; s++)
      send_line(3'(2 * s), 46'(random64()));
    west_drain();
    mbist_start(12'h003);
    model_mbist();
    repeat (100)
      @(posedge clk);
    pulse_trst(TRST_MIN_NS);
    read_status(status);
    if (status != 16'h0002)
      fail($sformatf("MBIST run across jtag_trst_n: status %h while it drains, expected busy alone", status));
    mbist_start(12'hfff);
    read_status(status);
    if (status != 16'h0002)
      fail($sformatf("MBIST run across jtag_trst_n: status %h after a start during the run, expected busy alone", status));
    wait_mbist_idle(100000, status);
    if (status[2:0] != 3'b000)
      fail($sformatf("MBIST run across jtag_trst_n: status %h at its end, expected neither done nor aborted", status));
    void'(send_store(3'd1, 46'(random64()), 0, random256(), 32'hffff_ffff));
    wait_quiet(60);
    check_drops();
    rekey_all();

    // A start taken while the core is in reset waits for the reset to end, and the run then finishes
    flush();
    away_from_edges();
    rst_n = 0;
    tap_idle(4);
    mbist_start(12'h001);
    tap_idle(10);
    away_from_edges();
    release_rst();
    wait_reset_done();
    wait_mbist_idle(100000, status);
    if (status != 16'h0001)
      fail($sformatf("MBIST started while the core was in reset: status %h, expected done and no fail", status));
    rekey_all_after_reset();

    // DROPS selected as rst_n rises
    foreach (SELECTED_IN_RESET[i])
      drops_after_reset(SELECTED_IN_RESET[i]);

    // Resets in the crossings of an MBIST start and a DROPS request: rst_n in each clk cycle from the update until the
    // request has reached the core, jtag_trst_n and both resets in fewer cycles, early resets from a jtag_tck cycle
    // before the update, and a few later ones
    east_mode = 0;
    traffic_timeout_percent = 0;
    for (int offset = 0; offset <= 10; offset++) begin
      add_crossings(1, 0, offset, 0);
      add_crossings(0, 1, offset, 0);
      if (offset % 3 == 0)
        add_crossings(1, 1, offset, 0);
    end
    for (int offset = 0; offset <= 20; offset += 5) begin
      add_crossings(1, 0, offset, 1);
      add_crossings(0, 1, offset, 1);
    end
    for (int offset = 11; offset < 46; offset++) begin
      crossings.push_back('{0, 1, 0, offset, 0});
      if (offset % 2)
        crossings.push_back('{1, 1, 0, offset, 0});
      if (offset % 5 == 0)
        add_crossings(0, 1, offset, 0);
    end
    for (int offset = 40; offset <= 200; offset += 40) begin
      crossings.push_back('{1, 1, 0, offset, 0});
      crossings.push_back('{1, 0, 1, offset, 0});
    end
    foreach (crossings[i])
      reset_in_crossing(crossings[i].drops_read, crossings[i].core, crossings[i].tap, crossings[i].offset, crossings[i].early);
    flush();
  endtask

  // RUN: MBIST
  task automatic test_mbist();
    bit [63:0] captured;
    bit [15:0] status;
    bit [2:0] stream;
    WestItem late;
    setup_streams();

    // IDCODE after reset, then every code: its data register, and a TMS reset from it, which selects IDCODE again
    tap_reset_by_tms();
    tap_dr(32, 0, captured);
    if (captured[31:0] != IDCODE)
      fail($sformatf("IDCODE reads %h after reset", captured[31:0]));
    for (int code = 0; code < 16; code++) begin
      if (4'(code) == IR_MBIST_START)
        tap_instruction(IR_MBIST_START);
      else
        check_data_register(4'(code), 16'h0000);
      tap_reset_by_tms();
      tap_dr(40, random64(), captured);
      if (captured[31:0] != IDCODE)
        fail($sformatf("IDCODE reads %h after a TMS reset from instruction %b", captured[31:0], 4'(code)));
    end

    // Scans through the pause states, an instruction scan with no shift, which loads the captured 0001, and a data
    // scan with no shift
    begin
      bit [63:0] pattern = random64();
      tap_scan(1, 4, 64'(IR_BYPASS), 2, captured);
      if (captured[3:0] != 4'b0001)
        fail($sformatf("paused instruction scan captured %b", captured[3:0]));
      tap_scan(0, 33, pattern, 17, captured);
      if (captured[0] != 0 || captured[32:1] != pattern[31:0])
        fail($sformatf("paused BYPASS scan: sent %h, got %h", pattern[31:0], captured[32:0]));
      tap_scan(1, 0, 0, 0, captured);
      tap_scan(0, 0, 0, 0, captured);
      tap_scan(0, 32, 0, 11, captured);
      if (captured[31:0] != IDCODE)
        fail($sformatf("IDCODE reads %h after an instruction scan with no shift", captured[31:0]));
      tap_scan(1, 4, 64'(IR_STATUS), 4, captured);
      tap_scan(0, 40, pattern, 40, captured);
      if (captured[15:0] != 0 || captured[39:16] != pattern[23:0])
        fail($sformatf("STATUS loaded and read through Exit2 to Update: sent %h, got %h", pattern[23:0], captured[39:0]));
    end

    // A start while a run is going on is ignored, so the run lasts no longer than one on its first macros alone
    flush();
    begin
      longint alone;
      longint twice;
      longint second_start;
      longint second_update;
      mbist_start(12'h001);
      model_mbist();
      run_end(alone);
      alone -= tap_update_cycle;
      mbist_start(12'h001);
      second_start = tap_update_cycle;
      tap_dr(12, 64'hfff, captured);
      second_update = tap_update_cycle - second_start;
      run_end(twice);
      twice -= second_start;
      wait_mbist_done(20000, status);
      if (status != 16'h0001)
        fail($sformatf("MBIST with a second start: status %h, expected done and no fail", status));
      $display("mbist: a run on macro 0 took %0d cycles, and %0d with a second start %0d cycles into it", alone, twice,
               second_update);
      if (alone <= second_update + 50)
        fail("the run on macro 0 ended before the second start, so the test of an ignored start proves nothing");
      else if (twice > alone + 50)
        fail($sformatf("a start during a run was not ignored: the run took %0d cycles, %0d alone", twice, alone));
      rekey_all();
    end

    // A full run with the bridge idle
    flush();
    mbist_start(12'hfff);
    model_mbist();
    wait_mbist_done(400000, status);
    if (status != 16'h0001)
      fail($sformatf("idle MBIST run: status %h, expected done and no fail", status));
    stream = 3'(below(8));
    void'(send_store(stream, 46'(random64()), 0, random256(), 32'hffff_ffff));
    wait_quiet(60);
    if (drop_model.count() != 1)
      fail("the model did not count the store after the run as dropped");
    check_drops();
    rekey_all();
    void'(send_store(stream, 46'(random64()), 0, random256(), 32'hffff_ffff));
    flush();

    // MBIST_START is 12 bits long, and a run that names no macro still drains and unkeys
    begin
      bit [63:0] pattern = random64() & 64'hff_ffff;
      bit [16:0] copy;
      tap_instruction(IR_MBIST_START);
      tap_dr(36, pattern, captured);
      model_mbist();
      if (captured[35:12] != pattern[23:0])
        fail($sformatf("MBIST_START register: sent %h, %h came out behind 12 bits", pattern[23:0], captured[35:12]));
      wait_mbist_done(20000, status);
      if (status != 16'h0001)
        fail($sformatf("MBIST run on no macro: status %h, expected done and no fail", status));
      check_data_register(IR_STATUS, 16'h0001);

      // DROPS keeps the copy taken when it was selected, and the next selection takes a new one
      copy = {1'b1, 16'(drop_model.count())};
      check_data_register(IR_DROPS, 0);
      for (int i = 0; i < 3; i++)
        void'(send_store(3'(below(8)), 46'(random64()), 0, random256(), 32'hffff_ffff));
      west_drain();
      repeat (20)
        @(posedge clk);
      tap_dr(17, 0, captured);
      if (captured[16:0] != copy)
        fail($sformatf("DROPS read %h without a new selection, expected the earlier copy %h", captured[16:0], copy));
      check_data_register(IR_DROPS, 0);
      rekey_all();
    end

    // Transfers offered during a run are taken after it or held apart from it: keys and lines sent then must come out
    // intact, and the march must still pass
    for (int round = 0; round < 3; round++) begin
      flush();
      mbist_start(12'hfff);
      model_mbist();
      repeat (200 + 400 * round)
        @(posedge clk);
      for (int s = 0; s < 8; s++) begin
        void'(send_config(OP_ENABLE, 3'(s), 1));
        send_key(3'(s));
        send_line(3'(s), 46'(random64()));
        void'(send_store(3'(s), 46'(random64()), 1'(s % 2), random256(), random_byte_en()));
      end
      wait_mbist_idle(400000, status);
      if (status != 16'h0001)
        fail($sformatf("MBIST with transfers offered during the run: status %h, expected done and no fail", status));
    end
    flush();

    // A run started in mid-traffic: the bridge drains, then the old keys are gone
    refresh_addresses();
    east_mode = 1;
    for (int round = 0; round < 2; round++) begin
      random_traffic(1500);
      traffic_without_config();
      mbist_start(round == 0 ? 12'h801 : 12'hfff);
      model_mbist();
      repeat (200)
        @(posedge clk);
      stream = 3'(below(8));
      late = send_store(stream, 46'(random64()), 1, random256(), 32'hffff_ffff);
      wait_mbist_done(400000, status);
      if (status != 16'h0001)
        fail($sformatf("MBIST in mid-traffic: status %h, expected done and no fail", status));
      wait_quiet();
      if (pending_stores() != 0)
        fail($sformatf("%0d stores from before the MBIST run never left", pending_stores()));
      check_drops();
      rekey_all();
    end
    east_mode = 0;
    flush();
  endtask

  // One macro stuck at a bit: a run on all macros fails that macro alone, and the result holds until the next start.
  // With others set, a run on every other macro passes and a run on that macro alone fails it.
  task automatic mbist_fault_case(int macro, int address, int bit_index, bit value, bit others);
    bit [15:0] status;
    bit [11:0] faulty = 12'(1) << macro;
    $display("mbist: macro %0d stuck at %0b at address %0d, bit %0d", macro, value, address, bit_index);
    fault_macro = macro;
    fault_address = address;
    fault_bit = bit_index;
    fault_value = value;
    fault_on = 1;
    mbist_start(12'hfff);
    model_mbist();
    wait_mbist_done(20000, status);
    if (status != {faulty, 4'b0001})
      fail($sformatf("MBIST with macro %0d stuck at %0b: status %h, expected %h", macro, value, status, {faulty, 4'b0001}));
    check_data_register(IR_STATUS, {faulty, 4'b0001});
    if (others) begin
      mbist_start(~faulty);
      model_mbist();
      wait_mbist_done(20000, status);
      if (status != 16'h0001)
        fail($sformatf("MBIST on every macro but the stuck macro %0d: status %h, expected 0001", macro, status));
      mbist_start(faulty);
      model_mbist();
      wait_mbist_done(20000, status);
      if (status != {faulty, 4'b0001})
        fail($sformatf("MBIST on the stuck macro %0d alone: status %h, expected %h", macro, status, {faulty, 4'b0001}));
    end
    fault_on = 0;
  endtask

  // RUN: MBIST FAULTS
  // The bridge is idle while a fault is planted, because traffic through a stuck bit would fail on its data. The
  // fault comes from +fault_macro, +fault_address, +fault_bit and +fault_value, and without them the run plants one in
  // a line data register file, the byte valid register file, a round key SRAM above address 63 and the hash key SRAM.
  // Built without tb/macro_faults.sv, the run finds no macro models and fails.
  task automatic test_mbist_fault();
    bit [15:0] status;
    int macro;
    int address;
    int bit_index;
    int value;
    setup_streams();
    foreach (fault_sites[i])
      if (fault_sites[i] != 1)
        fail($sformatf("fault injection found %0d models for macro %0d", fault_sites[i], i));
    if (fault_strays != 0)
      fail($sformatf("fault injection found %0d models outside the 12 macros", fault_strays));
    flush();
    if ($value$plusargs("fault_macro=%d", macro)) begin
      if (!$value$plusargs("fault_address=%d", address))
        address = below(macro_depth(macro));
      if (!$value$plusargs("fault_bit=%d", bit_index))
        bit_index = below(macro_width(macro));
      if (!$value$plusargs("fault_value=%d", value))
        value = below(2);
      if (macro < 0 || macro >= MACRO_COUNT || address < 0 || address >= macro_depth(macro) || bit_index < 0
          || bit_index >= macro_width(macro) || value < 0 || value > 1)
        fail($sformatf("no such fault: macro %0d, address %0d, bit %0d, value %0d", macro, address, bit_index, value));
      else
        mbist_fault_case(macro, address, bit_index, 1'(value), 1);
    end else begin
      mbist_fault_case(below(8), below(64), below(64), 0, 1);
      mbist_fault_case(8, below(64), below(64), 1, 0);
      mbist_fault_case(9 + below(2), 64 + below(64), below(64), 1, 1);
      mbist_fault_case(11, below(64), below(256), 0, 1);
    end

    // Repaired, the macros pass and the bridge carries traffic again
    mbist_start(12'hfff);
    model_mbist();
    wait_mbist_done(20000, status);
    if (status != 16'h0001)
      fail($sformatf("MBIST after the fault was removed: status %h, expected done and no fail", status));
    rekey_all();
    for (int s = 0; s < 8; s++)
      send_line(3'(s), 46'(random64()));
    flush();
  endtask

  // RUN: RANDOM
  // Each phase draws its own mix: streams, address locality, line and configuration shares, timeouts and east stalls.
  task automatic test_random();
    bit [15:0] status;
    setup_streams();
    refresh_addresses();
    for (int phase = 0; phase < 10; phase++) begin
      east_mode = below(3);
      east_ready_percent = 30 + below(70);
      traffic_config_percent = below(9);
      traffic_timeout_percent = chance(50) ? 0 : 60;
      traffic_gap_percent = below(40);
      traffic_line_percent = below(70);
      traffic_stream_mask = chance(30) ? (8'h1 << below(8)) | (8'h1 << below(8)) : 8'hff;
      pool_size = 1 + below(6);
      if (chance(40))
        refresh_addresses();
      fork
        random_traffic(2500);
        if (phase % 2)
          check_drops();
      join
      case (phase)
        2: begin
          pulse_rst(RST_MIN_NS + below(30));
          wait_reset_done();
          rekey_all_after_reset();
        end
        5: begin
          traffic_without_config();
          mbist_start(12'(random64()));
          model_mbist();
          wait_mbist_done(400000, status);
          if (status != 16'h0001)
            fail($sformatf("MBIST in random traffic: status %h, expected done and no fail", status));
          rekey_all();
        end
        7: begin
          fork
            random_traffic(500);
            begin
              repeat (below(300))
                @(posedge clk);
              pulse_trst(TRST_MIN_NS);
            end
          join
        end
        default: ;
      endcase
      if (chance(50))
        void'(send_config(OP_TIMEOUT, 0, 0));
      rekey_all();
    end
    traffic_stream_mask = 8'hff;
    flush();
    east_mode = 0;
  endtask

  // RUN: DROPS
  // Stores to disabled or unkeyed stream 7 are the drops. Each case reads DROPS against the model and then checks that
  // the next read holds exactly the drops that the copy left behind.
  localparam bit [2:0] DROP_STREAM = 3'd7;

  function automatic WestItem send_drops(int count);
    WestItem item;
    for (int i = 0; i < count; i++)
      item = send_store(DROP_STREAM, 46'(random64()), 1'(random64()), random256(), random_byte_en());
    return item;
  endfunction

  // A long run is fed a few transfers ahead, so the port takes one a cycle without a queue of thousands.
  task automatic send_drops_paced(int count);
    for (int i = 0; i < count; i++) begin
      while (west_queue.size() >= 8)
        @(negedge clk);
      void'(send_store(DROP_STREAM, 46'(random64()), 1'(random64()), random256(), 32'hffff_ffff));
    end
    west_drain();
  endtask

  // The stated count is the case's own sum, which the model must agree with before the read is judged.
  task automatic exact_drops(string where, int stated);
    bit [16:0] value;
    longint request_cycle;
    if (drop_model.count() != stated)
      fail($sformatf("%s: the model counts %0d drops, the case %0d", where, drop_model.count(), stated));
    read_drops(value, request_cycle);
    if (value != {1'b1, 16'(stated)})
      fail($sformatf("%s: DROPS reads %h, expected valid and %0d", where, value, stated));
    take_copy(value[15:0], request_cycle);
  endtask

  task automatic drop_stream_off();
    void'(send_config(OP_ENABLE, DROP_STREAM, 0));
    west_drain();
  endtask

  // Drops, a read, more drops and a read of only those, with stores to keyed streams in between. Stream 7 is disabled
  // in the first round, enabled in the second if it has no key, and disabled again in the third.
  task automatic drops_twice_case();
    for (int round = 0; round < 3; round++) begin
      int first = 1 + below(40);
      int second = 1 + below(40);
      if (round == 1 && !streams[DROP_STREAM].keyed)
        void'(send_config(OP_ENABLE, DROP_STREAM, 1));
      if (round == 2)
        drop_stream_off();
      void'(send_drops(first));
      send_line(3'(below(7)), 46'(random64()));
      wait_quiet(60);
      exact_drops("drops before the first read", first);
      void'(send_drops(second));
      void'(send_store(3'(below(7)), 46'(random64()), 0, random256(), 32'hffff_ffff));
      wait_quiet(60);
      exact_drops("drops between two reads", second);
    end
  endtask

  // A read with no drops since the last copy, once after drops and once after a read of none
  task automatic drops_none_case();
    int sent = 1 + below(20);
    void'(send_drops(sent));
    wait_quiet(60);
    exact_drops("drops before a read of none", sent);
    for (int i = 0; i < 2; i++) begin
      send_line(3'(below(7)), 46'(random64()));
      wait_quiet(60);
      exact_drops("a read with no drops since the last", 0);
    end
  endtask

  // A burst of one drop a cycle spans the copy, so a drop falls in the copy cycle whatever the phase of the crossing. The
  // copy reads the drops before that cycle and the next read the rest, so a drop lost or counted twice shows in the sum.
  task automatic drops_copy_cycle_case();
    int burst = 96;
    int fewest = burst;
    int most = 0;
    for (int round = 0; round < 12; round++) begin
      WestItem first;
      WestItem last;
      bit [16:0] value;
      longint request_cycle;
      fork
        read_drops(value, request_cycle);
        begin
          @(tap_update);
          repeat (round * 2)
            @(posedge clk);
          first = send_drops(1);
          last = send_drops(burst - 1);
        end
      join
      west_drain();
      if (last.accepted - first.accepted != burst - 1)
        fail($sformatf("a burst of %0d drops took %0d cycles", burst, last.accepted - first.accepted + 1));
      if (!value[16] || value[15:0] == 0 || value[15:0] >= burst) begin
        fail($sformatf("the copy read %h, so it did not fall inside the burst of %0d drops", value, burst));
        continue;
      end
      if (value[15:0] < fewest)
        fewest = value[15:0];
      if (value[15:0] > most)
        most = value[15:0];
      take_copy(value[15:0], request_cycle);
      wait_quiet(60);
      exact_drops("drops from the copy cycle on", burst - int'(value[15:0]));
    end
    $display("drops: copies in a burst of %0d drops read %0d to %0d", burst, fewest, most);
  endtask

  // A saturated count reads 0xFFFF and the next read counts from the copy. Copied a second time in a burst, the count
  // left behind is not known exactly, only that the burst spans the copy.
  task automatic drops_saturated_case();
    int burst = 96;
    int later = 1 + below(40);
    bit [16:0] value;
    longint request_cycle;
    send_drops_paced(DROPS_MAX + 1 + below(20));
    wait_quiet(60);
    exact_drops("a saturated count", DROPS_MAX);
    void'(send_drops(later));
    wait_quiet(60);
    exact_drops("drops after a saturated copy", later);

    send_drops_paced(DROPS_MAX + below(20));
    wait_quiet(60);
    fork
      read_drops(value, request_cycle);
      begin
        @(tap_update);
        void'(send_drops(burst));
      end
    join
    if (value != {1'b1, 16'hffff})
      fail($sformatf("a saturated count copied in a burst: DROPS reads %h, expected valid and 65535", value));
    drop_model.copy_after(request_cycle);
    wait_quiet(60);
    read_drops(value, request_cycle);
    if (!value[16] || value[15:0] == 0 || value[15:0] >= burst)
      fail($sformatf("after a saturated copy in a burst of %0d drops, DROPS reads %h", burst, value));
    else
      void'(drop_model.copy(burst - int'(value[15:0])));
    take_copy(value[15:0], request_cycle);
    exact_drops("a read after the saturated copy in a burst", 0);
  endtask

  // rst_n from 1 to 10 cycles after Update-IR, before the request has reached the core. The reset clears the count, so
  // the copy taken after it holds no drop, and reads after it count only drops after it.
  task automatic drops_core_reset_case();
    for (int round = 0; round < 4; round++) begin
      bit [63:0] captured;
      int after = 1 + below(30);
      void'(send_drops(1 + below(30)));
      wait_quiet(60);
      fork
        tap_instruction(IR_DROPS);
        begin
          @(tap_update);
          repeat (1 + 3 * round)
            @(posedge clk);
          #(0.2);
          pulse_rst(RST_MIN_NS);
        end
      join
      wait_reset_done();
      tap_idle(10);
      tap_dr(17, 0, captured);
      if (captured[16] && captured[15:0] != 0)
        fail($sformatf("DROPS requested before rst_n reads %0d, expected no drop from before the reset", captured[15:0]));
      void'(send_drops(after));
      wait_quiet(60);
      exact_drops("drops after a reset between the request and the copy", after);
      void'(send_drops(after + round));
      wait_quiet(60);
      exact_drops("drops after the first read past the reset", after + round);
      rekey_all_after_reset();
      drop_stream_off();
    end
  endtask

  // jtag_trst_n between the core's copy and the DR scan discards the copy and its drops. The next read returns only the
  // drops since the copy, which comes within the DROPS wait after Update-IR.
  task automatic drops_tap_reset_case();
    for (int round = 0; round < 4; round++) begin
      bit tdo;
      bit [63:0] captured;
      int after = 1 + below(30);
      void'(send_drops(1 + below(30)));
      wait_quiet(60);
      tap_instruction(IR_DROPS);
      tap_idle(8 + 3 * round);
      drop_model.copy_after(cycle);
      void'(send_drops(after));
      west_drain();
      if (round % 2)
        tap_idle(4);
      pulse_trst(TRST_MIN_NS);
      tap_step(0, 0, tdo);
      tap_dr(32, 0, captured);
      if (captured[31:0] != IDCODE)
        fail($sformatf("IDCODE after jtag_trst_n reads %h", captured[31:0]));
      wait_quiet(60);
      exact_drops("drops since a copy that jtag_trst_n discarded", after);
    end
  endtask

  // +drops_clear runs every case after the run's own test, and +drops_clear=NAME runs only the case of that name
  string drops_only = "";

  function automatic bit drops_case(string name);
    return drops_only == "" || drops_only == name;
  endfunction

  // The run's own test leaves any streams keyed and any drops counted. Stream 7 is disabled and a read takes the drops
  // left, so every case starts from an empty count.
  task automatic test_drops();
    longint first_cycle;
    void'($value$plusargs("drops_clear=%s", drops_only));
    if (!(drops_only inside {"", "drops_twice", "drops_none", "drops_copy_cycle", "drops_saturated", "drops_core_reset",
                             "drops_tap_reset"}))
      fail($sformatf("unknown drops case %s", drops_only));
    flush();
    first_cycle = cycle;
    void'(send_config(OP_TIMEOUT, 0, 0));
    setup_streams(8'h7f);
    drop_stream_off();
    wait_quiet(60);
    exact_drops("drops left by the run", drop_model.count());
    if (drops_case("drops_twice"))
      drops_twice_case();
    if (drops_case("drops_none"))
      drops_none_case();
    if (drops_case("drops_copy_cycle"))
      drops_copy_cycle_case();
    if (drops_case("drops_saturated"))
      drops_saturated_case();
    if (drops_case("drops_core_reset"))
      drops_core_reset_case();
    if (drops_case("drops_tap_reset"))
      drops_tap_reset_case();
    flush();
    $display("drops_clear: %0d cycles after the run's own test", cycle - first_cycle);
  endtask

  // RUN: TAP RESET RUN
  // A start taken while rst_n holds the core in reset waits for the reset to end. Test-Logic-Reset reached with
  // jtag_tms before then cancels it, so the streams keyed after the reset keep their keys.
  localparam longint RUN_STALL_CYCLES = 500;   // above any KEY wait, below a run

  // Keyed streams carry traffic, the west goes quiet, then rst_n falls and stays low.
  task automatic traffic_then_reset();
    setup_streams();
    random_traffic(300 + below(300));
    west_drain();
    away_from_edges();
    rst_n = 0;
    tap_idle(4);
  endtask

  task automatic check_start_pending(string where);
    bit [15:0] status;
    read_status(status);
    if (status != 16'h0002)
      fail($sformatf("%s: status %h after a start during rst_n, expected busy alone", where, status));
  endtask

  // After a cancelled start: every line left east under the keys given after the reset, the west never waited as
  // long as a run, the drops are the model's and STATUS is clear.
  task automatic check_no_run(string where);
    bit [15:0] status;
    flush();
    if (west_wait_longest > RUN_STALL_CYCLES)
      fail($sformatf("%s: a transfer waited %0d cycles at the west port after the reset, as for an MBIST run", where,
                     west_wait_longest));
    check_drops();
    read_status(status);
    if (status != 16'h0000)
      fail($sformatf("%s: status %h at the end, expected 0000: Test-Logic-Reset must cancel the start", where, status));
  endtask

  // A failed case leaves the bridge and the model apart, so a core reset joins them again before the checks that follow.
  task automatic stop_after_failure(string name);
    $display("%s: no more cases of this kind after the one that failed", name);
    pulse_rst(RST_MIN_NS);
    wait_reset_done();
  endtask

  task automatic tap_reset_run_period();
    bit [15:0] status;
    longint released;
    string where = $sformatf("jtag_tck %.2f ns", tck_period_ns());

    // Control: with no TAP reset the start runs once the core leaves reset, and its results stay through a TMS reset
    traffic_then_reset();
    mbist_start(12'hfff);
    check_start_pending(where);
    tap_idle(6);
    away_from_edges();
    release_rst();
    wait_reset_done();
    model_mbist();
    wait_mbist_done(100000, status);
    if (status != 16'h0001)
      fail($sformatf("%s: start taken during rst_n with no TAP reset: status %h, expected done and no fail", where,
                     status));
    tap_reset_by_tms();
    read_status(status);
    if (status != 16'h0001)
      fail($sformatf("%s: status %h after a TMS reset, expected the held 0001", where, status));

    // The same start with a TMS reset before rst_n rises, then keys every 49 cycles and a line on each stream. The
    // start clears the held 0001, so STATUS at the end tells a cancelled start from one never taken.
    traffic_then_reset();
    mbist_start(12'hfff);
    tap_reset_by_tms();
    away_from_edges();
    release_rst();
    wait_reset_done();
    west_wait_longest = 0;
    @(posedge clk);
    released = cycle;
    fork
      begin
        for (int s = 0; s < 8; s++) begin
          while (cycle < released + 49 * s)
            @(posedge clk);
          send_key(3'(s));
          void'(send_config(OP_ENABLE, 3'(s), 1));
        end
      end
      begin
        read_status(status);
        if (status != 16'h0000)
          fail($sformatf("%s: status %h just after the reset, expected 0000: Test-Logic-Reset must cancel the start",
                         where, status));
      end
    join
    while (cycle < released + 3000)
      @(posedge clk);
    for (int s = 0; s < 8; s++)
      send_line(3'(s), 46'(random64()));
    check_no_run(where);

    // A start that the core has taken runs on through a TMS reset and reports
    mbist_start(12'hfff);
    model_mbist();
    tap_reset_by_tms();
    wait_mbist_idle(100000, status);
    if (status != 16'h0001)
      fail($sformatf("%s: run taken before a TMS reset: status %h at its end, expected done and no fail", where, status));
    rekey_all();
  endtask

  task automatic test_tap_reset_run();
    real periods [4];
    periods[0] = 47.0;
    for (int i = 1; i < 4; i++)
      periods[i] = 20.0 + below(8001) / 100.0;
    foreach (periods[i]) begin
      int errors_before = errors;
      set_tck_period(periods[i]);
      $display("tap_reset_run: jtag_tck period %.2f ns", tck_period_ns());
      tap_reset_run_period();
      if (errors > errors_before) begin
        set_tck_period(20.0);
        stop_after_failure("tap_reset_run");
        break;
      end
    end
    set_tck_period(20.0);
  endtask

  // RUN: TAP RESET POWER
  // Power-up as the ports can show it: jtag_trst_n stays high, a start is pending while rst_n is low, jtag_tms rises
  // in some TAP state and stays high, and rst_n rises at or after its minimum length from that moment.
  function automatic string power_state_name(int state);
    case (state)
      0: return "Update-DR";
      1: return "Run-Test/Idle";
      2: return "Pause-DR";
      default: return "Shift-IR";
    endcase
  endfunction

  // With rst_n low, takes a start and leaves the TAP in the given state. A scan that stops in Update-DR has its start
  // taken on the next edge. In Shift-IR three bits of DROPS are in and the fourth, a zero, enters on the first edge
  // with jtag_tms high, so the Update-IR on the way asks for a copy.
  task automatic pending_start_in(int state);
    bit tdo;
    if (state == 0) begin
      tap_instruction(IR_MBIST_START);
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(0, 0, tdo);
      for (int i = 0; i < 12; i++)
        tap_step(i == 11, 1, tdo);
      tap_step(1, 0, tdo);
      return;
    end
    mbist_start(12'hfff);
    check_start_pending(power_state_name(state));
    if (state == 2) begin
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      repeat (6)
        tap_step(0, 1, tdo);
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
    end else if (state == 3) begin
      tap_step(1, 0, tdo);
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(0, 0, tdo);
      for (int i = 0; i < 3; i++)
        tap_step(0, IR_DROPS[i], tdo);
    end
  endtask

  task automatic power_up_case(int state, real length_ns);
    real wait_ns;
    string where = $sformatf("from %s, jtag_tck %.2f ns, rst_n %.2f ns after power-up", power_state_name(state),
                             tck_period_ns(), length_ns);
    away_from_edges();
    rst_n = 0;
    tap_idle(4);
    pending_start_in(state);

    // Power-up: jtag_tms rises at a random point of the low phase and stays high. Update-DR has it high already, and
    // the state is left on the next rising edge either way.
    wait_ns = (100 + below(int'(tck_half_ps - 300))) / 1000.0;
    @(negedge jtag_tck);
    #(wait_ns);
    jtag_tms = 1;
    jtag_tdi = 0;
    #(length_ns);
    away_from_edges();
    release_rst();
    wait_reset_done();

    // Keys right after the reset, drops while one stream is disabled, then stores
    west_wait_longest = 0;
    setup_streams();
    void'(send_config(OP_ENABLE, DROP_STREAM, 0));
    void'(send_drops(1 + below(6)));
    void'(send_config(OP_ENABLE, DROP_STREAM, 1));
    for (int s = 0; s < 8; s++)
      send_line(3'(s), 46'(random64()));
    for (int i = 0; i < 8; i++)
      void'(send_store(3'(below(8)), 46'(random64()), 1'(below(2)), random256(), random_byte_en()));
    check_no_run(where);
  endtask

  task automatic test_tap_reset_power();
    bit [15:0] status;
    real periods [4] = '{20.0, 47.0, 100.0, 0.0};
    bit failed = 0;

    // Control: the scan that stops in Update-DR takes a start that runs once the core leaves reset
    away_from_edges();
    rst_n = 0;
    tap_idle(4);
    pending_start_in(0);
    tap_idle(4);
    check_start_pending("control");
    away_from_edges();
    release_rst();
    wait_reset_done();
    model_mbist();
    wait_mbist_done(100000, status);
    if (status != 16'h0001)
      fail($sformatf("control: a start from a scan that stops in Update-DR: status %h, expected done and no fail",
                     status));

    // Minimum length, a length within the next jtag_tck cycle, one after Test-Logic-Reset from any state, a long one
    for (int length_index = 0; length_index < 4 && !failed; length_index++)
      for (int state = 0; state < 4 && !failed; state++) begin
        int errors_before = errors;
        real period = periods[(length_index + state) % 4];
        real cycles;
        real length_ns;
        if (period == 0.0)
          period = 20.0 + below(8001) / 100.0;
        case (length_index)
          0: cycles = 3.0;
          1: cycles = 3.0 + below(100) / 100.0;
          2: cycles = 5.0 + below(100) / 100.0;
          default: cycles = 12.0;
        endcase
        set_tck_period(period);
        length_ns = cycles * tck_period_ns();
        if (length_ns < 4.0 * period_ns)
          length_ns = 4.0 * period_ns;
        $display("tap_reset_power: from %s, jtag_tck period %.2f ns, rst_n released %.2f jtag_tck cycles after power-up",
                 power_state_name(state), tck_period_ns(), cycles);
        power_up_case(state, length_ns);
        failed = errors > errors_before;
      end
    set_tck_period(20.0);
    if (failed)
      stop_after_failure("tap_reset_power");

    // DROPS asked for in reset, then a TMS reset: a read selected as rst_n rises must be valid at its earliest capture,
    // which a copy still owed to the cancelled request would delay
    for (int i = 0; i < 4; i++) begin
      set_tck_period(i == 0 ? 20.0 : 20.0 + below(8001) / 100.0);
      drops_after_reset(IR_DROPS, 1);
    end
    set_tck_period(20.0);
  endtask

  // MAIN
  initial begin
    bit [16:0] value;
    longint request_cycle;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    foreach (test_name[i])
      random_state = (random_state ^ 64'(test_name[i])) * 64'h0000_0100_0000_01b3;
    if (random_state == 0)
      random_state = 1;
    model_reset();
    resets = 0;
    refresh_addresses();

    if (self_test() != 0)
      fail("reference model failed its self-test");
    else
      $display("model self-test passed");

    start_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "one_stream": test_one_stream();
      "merge": test_merge();
      "fence": test_fence();
      "config": test_config();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "tap_reset_run": test_tap_reset_run();
      "tap_reset_power": test_tap_reset_power();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if ($test$plusargs("drops_clear"))
      test_drops();
    if ($test$plusargs("tap_reset")) begin
      test_tap_reset_run();
      test_tap_reset_power();
    end

    // Closing checks: nothing left behind, and the drop counter agrees
    flush();
    read_drops(value, request_cycle);
    if (!value[16] || value[15:0] != drop_model.count())
      fail($sformatf("DROPS reads %h at the end, expected valid and %0d", value, drop_model.count()));
    $display("%s: %0d transfers, %0d stores, %0d packets, %0d drops, %0d resets, %0d cycles", test_name, transfers_total,
             stores_total, packets_total, drop_model.total, resets, cycle);
    if (gap_packets > 0)
      $display("ERROR %0d packets had a gap among their first three beats", gap_packets);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(4_000_000.0);
    $display("BENCH FAIL: watchdog, the run did not finish in 4 ms of simulated time");
    $finish;
  end

endmodule

