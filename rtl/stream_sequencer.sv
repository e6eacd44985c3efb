// Invocation counters per stream and the queue of closed lines with their descriptors.
module stream_sequencer (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         close_valid,
  input  logic [5:0]   close_slot,
  input  logic [2:0]   close_stream,
  input  logic [45:0]  close_addr,
  input  logic         counter_load,
  input  logic [2:0]   counter_load_stream,
  input  logic [63:0]  counter_load_value,
  output logic         line_valid,
  output logic [5:0]   line_slot,
  output logic [2:0]   line_stream,
  output logic [63:0]  line_counter,
  output logic [45:0]  line_addr,
  input  logic         line_pop,
  output logic         queue_empty,
  output logic         idle
);

  localparam int STREAMS = 8;
  localparam int DEPTH = 64;
  localparam int WIDTH = 6 + 3 + 46 + 64;

  // COUNTER LOOP
  logic [63:0] counter [STREAMS];
  logic [63:0] current;
  logic [63:0] incremented;

  assign current = counter[close_stream];
  assign incremented = current + 64'd1;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic        counter_clk;
    logic [63:0] value;

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (core_rst || (close_valid && close_stream == s) || (counter_load && counter_load_stream == s)),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (core_rst) begin
        value <= '0;
      end else if (counter_load) begin
        value <= counter_load_value;
      end else begin
        value <= incremented;
      end
    end

    assign counter[s] = value;
  end

  // LINE QUEUE
  // The descriptor is stored in queue order rather than by slot, because only the head is ever read.
  // A close that finds the queue empty goes straight into the head register.
  logic [WIDTH-1:0] queue_entry [DEPTH];
  logic [WIDTH-1:0] closing;
  logic [5:0]       write_pointer;
  logic [5:0]       read_pointer;
  logic [6:0]       queue_count;
  logic             head_free;
  logic             bypass;
  logic             push;
  logic             refill;

  assign closing = {close_slot, close_stream, close_addr, current};
  assign head_free = !line_valid || line_pop;
  assign bypass = close_valid && head_free && queue_count == 0;
  assign push = close_valid && !bypass;
  assign refill = head_free && queue_count != 0;

  for (genvar k = 0; k < DEPTH; k++) begin : g_queue
    logic             entry_clk;
    logic [WIDTH-1:0] descriptor;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == k),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      descriptor <= closing;
    end

    assign queue_entry[k] = descriptor;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (refill) begin
        read_pointer <= read_pointer + 6'd1;
      end
      queue_count <= queue_count + 7'(push) - 7'(refill);
    end
  end

  // HEAD REGISTER
  logic head_clk;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= refill || bypass || !head_free;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (refill || bypass),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {line_slot, line_stream, line_addr, line_counter} <= refill ? queue_entry[read_pointer] : closing;
  end

  assign queue_empty = !line_valid;
  assign idle = !line_valid && !close_valid;

  // ASSERTIONS
  close_without_load : assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !(close_valid && counter_load));
  queue_never_full : assert property (@(posedge clk) disable iff (core_rst !== 1'b0) push |-> queue_count < 7'(DEPTH));
  head_before_queue : assert property (@(posedge clk) disable iff (core_rst !== 1'b0) queue_count != 0 |-> line_valid);
  pop_only_valid : assert property (@(posedge clk) disable iff (core_rst !== 1'b0) line_pop |-> line_valid);

  always_ff @(posedge clk) begin
    if (!core_rst && close_valid) begin
      slot_queued_once : assert (!(line_valid && line_slot == close_slot));
      for (int k = 0; k < DEPTH; k++) begin
        if (7'(6'(k - int'(read_pointer))) < queue_count) begin
          slot_queued_once_deep : assert (queue_entry[k][WIDTH-1 -: 6] != close_slot);
        end
      end
    end
  end

endmodule
