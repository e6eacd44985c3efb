// Schedules the AES jobs of queued lines on the round lanes, two interleaved slots, and keeps the carried tag masks.
module keystream_engine #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 line_valid,
  input  logic [2:0]           line_stream,
  input  logic [63:0]          line_counter,
  output logic                 line_pop,
  input  logic                 pop_ready,
  input  logic                 pop_buffer,
  input  logic [1:0]           pop_entry,
  input  logic                 carry_clear,
  input  logic [2:0]           carry_clear_stream,
  input  logic                 carry_clear_all,
  input  logic                 h_job_request,
  input  logic [2:0]           h_job_stream,
  output logic                 h_write,
  output logic [2:0]           h_write_stream,
  output logic [127:0]         h_write_value,
  output logic                 round_key_read,
  output logic [6:0]           round_key_addr,
  input  logic [127:0]         round_key_data,
  output logic [2:0]           rk0_stream,
  input  logic [127:0]         rk0,
  output logic                 result_valid,
  output logic                 result_buffer,
  output logic [1:0]           result_index,
  output logic [LANES*128-1:0] result_blocks,
  output logic [2:0]           mask_valid,     // 0 own mask, 1 carried mask from a finishing job, 2 carried mask copied
  output logic [2:0][1:0]      mask_entry,
  output logic [2:0][95:0]     mask_value,
  output logic                 idle
);

  localparam int DATA_JOBS = 4 / LANES;

  typedef enum logic [1:0] {
    JOB_DATA,
    JOB_MASK,
    JOB_HASH
  } job_kind_t;

  typedef enum logic [1:0] {
    CARRY_EMPTY,
    CARRY_PENDING,
    CARRY_VALID,
    CARRY_CLAIMED
  } carry_state_t;

  // SLOTS
  logic            phase;              // slot in stage B this cycle
  logic [1:0]      slot_busy;
  logic [3:0]      slot_round [2];     // round in stage B at the slot's next turn
  logic [2:0]      slot_stream [2];
  job_kind_t       slot_kind [2];
  logic [1:0]      slot_index [2];
  logic            slot_buffer [2];
  logic [1:0]      slot_entry [2];
  logic            slot_free;
  logic            finishing;

  // LINE BEING ISSUED
  logic            current_valid;
  logic            current_new;        // the cycle after the pop, when the carried mask is claimed
  logic [2:0]      current_next;       // next job: data jobs first, then the mask job
  logic            current_claimed;
  logic [2:0]      current_stream;
  logic [63:0]     current_counter;
  logic [63:0]     current_counter_next;
  logic            current_buffer;
  logic [1:0]      current_entry;
  logic            current_has_job;
  logic            mask_next;
  logic            mask_blocked;

  // ISSUE
  logic            hash_issued;
  logic            hash_waiting;
  logic            issue;
  logic            issue_hash;
  logic            issue_line;
  logic            issue_pop;
  job_kind_t       issue_kind;
  logic [2:0]      issue_stream;
  logic [63:0]     issue_counter;
  logic [2:0]      issue_job;
  logic [1:0]      issue_index;
  logic            issue_buffer;
  logic [1:0]      issue_entry;
  logic [127:0]    issue_block [LANES];
  logic [31:0]     fixed_field;

  // LANE INPUTS
  logic            load;
  logic [127:0]    load_block [LANES];
  logic [127:0]    load_key;
  logic [127:0]    round_key;
  logic            reading_last;
  logic            last_pending;
  logic            last_round;
  logic [127:0]    lane_state [LANES];

  // FINISHED JOB
  logic            finish_valid;
  job_kind_t       finish_kind;
  logic [1:0]      finish_index;
  logic            finish_buffer;
  logic [1:0]      finish_entry;
  logic [2:0]      finish_stream;
  logic            finish_mask;

  // CARRIED MASKS
  carry_state_t    carry_state [8];
  logic [63:0]     carry_counter [8];
  logic [95:0]     carry_mask [8];
  logic [1:0]      carry_entry [8];
  logic            claim;
  logic            claim_direct;
  logic            head_match;         // the queue head's counter is the one its stream carries

  // KEY SLOT
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign finishing = slot_busy[phase] && slot_round[phase] == 4'd14;
  assign slot_free = !slot_busy[phase] || finishing;

  // JOB CHOICE
  // A line is popped only when its jobs are the next to issue and the packer holds a buffer and a mask entry for it, so
  // no job runs ahead of its line and no result ever waits.
  assign hash_waiting = h_job_request && !hash_issued;
  assign mask_next = current_next == 3'(DATA_JOBS);
  assign current_has_job = current_valid && (current_next < 3'(DATA_JOBS) || (mask_next && !current_claimed));
  assign mask_blocked = LANES == 2 && mask_next && carry_state[current_stream] != CARRY_EMPTY;

  assign issue_hash = slot_free && hash_waiting;
  assign issue_line = slot_free && !hash_waiting && current_has_job && !mask_blocked;
  assign issue_pop = slot_free && !hash_waiting && !current_has_job && line_valid && pop_ready;
  assign issue = issue_hash || issue_line || issue_pop;
  assign line_pop = issue_pop;

  assign issue_kind = issue_hash ? JOB_HASH : issue_line && mask_next ? JOB_MASK : JOB_DATA;
  assign issue_stream = issue_hash ? h_job_stream : issue_pop ? line_stream : current_stream;
  assign issue_counter = issue_pop ? line_counter : current_counter;
  assign issue_job = issue_pop ? 3'd0 : current_next;
  assign issue_index = 2'(issue_job * LANES);
  assign issue_buffer = issue_pop ? pop_buffer : current_buffer;
  assign issue_entry = issue_pop ? pop_entry : current_entry;

  // BLOCK INPUTS
  // Counter block: fixed field, invocation counter, block count. The mask job takes J0 of the line and of the next one.
  assign fixed_field = {29'h1000_0000, issue_stream};
  assign current_counter_next = current_counter + 64'd1;

  for (genvar l = 0; l < LANES; l++) begin : g_block
    always_comb begin
      case (issue_kind)
        JOB_MASK: issue_block[l] = {fixed_field, l == 1 ? current_counter_next : current_counter, 32'd1};
        JOB_HASH: issue_block[l] = 128'd0;
        default:  issue_block[l] = {fixed_field, issue_counter, 32'd2 + 32'(issue_index) + 32'(l)};
      endcase
    end
  end

  assign rk0_stream = issue_stream;

  // LOAD REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      load <= 1'b0;
    end else begin
      load <= issue;
    end
  end

  logic issue_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_load
    always_ff @(posedge issue_clk) begin
      load_block[l] <= issue_block[l];
    end
  end

  always_ff @(posedge issue_clk) begin
    load_key <= rk0;
  end

  // ROUND-KEY READ
  // One read a cycle for the slot in stage B, two cycles ahead of its use: round 1 of a new job or the next round.
  assign round_key_read = issue || (slot_busy[phase] && !finishing);
  assign round_key_addr = issue ? {issue_stream, 4'd1} : {slot_stream[phase], slot_round[phase] + 4'd1};
  assign reading_last = !issue && slot_busy[phase] && slot_round[phase] == 4'd13;

  always_ff @(posedge clk) begin
    round_key <= round_key_data;
    last_pending <= reading_last;
    last_round <= last_pending;
  end

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= 2'b00;
    end else if (issue) begin
      slot_busy[phase] <= 1'b1;
    end else if (finishing) begin
      slot_busy[phase] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      slot_round[phase] <= 4'd1;
      slot_stream[phase] <= issue_stream;
      slot_kind[phase] <= issue_kind;
      slot_index[phase] <= issue_index;
      slot_buffer[phase] <= issue_buffer;
      slot_entry[phase] <= issue_entry;
    end else if (slot_busy[phase]) begin
      slot_round[phase] <= slot_round[phase] + 4'd1;
    end
  end

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    aes_round_lane u_lane (
      .clk        (clk),
      .load       (load),
      .load_block (load_block[l]),
      .load_key   (load_key),
      .round_key  (round_key),
      .last_round (last_round),
      .state      (lane_state[l])
    );

    assign result_blocks[128 * l +: 128] = lane_state[l];
  end

  // CURRENT LINE
  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_new <= 1'b0;
      hash_issued <= 1'b0;
    end else begin
      current_new <= issue_pop;
      if (issue_pop) begin
        current_valid <= 1'b1;
      end
      if (issue_hash) begin
        hash_issued <= 1'b1;
      end else if (h_write) begin
        hash_issued <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_next <= 3'd0;
      current_claimed <= 1'b0;
    end else if (issue_pop) begin
      current_next <= 3'd1;
      current_claimed <= 1'b0;
    end else begin
      if (issue_line) begin
        current_next <= current_next + 3'd1;
      end
      if (claim) begin
        current_claimed <= 1'b1;
      end
    end
  end

  logic current_clk;

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (issue_pop),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_stream <= line_stream;
    current_counter <= line_counter;
    current_buffer <= pop_buffer;
    current_entry <= pop_entry;
  end

  // FINISHED JOB
  // The result is in the lane state registers for one cycle only, the cycle after round 14's stage B.
  always_ff @(posedge clk) begin
    if (rst) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= finishing;
    end
  end

  always_ff @(posedge clk) begin
    if (finishing) begin
      finish_kind <= slot_kind[phase];
      finish_index <= slot_index[phase];
      finish_buffer <= slot_buffer[phase];
      finish_entry <= slot_entry[phase];
      finish_stream <= slot_stream[phase];
    end
  end

  assign result_valid = finish_valid && finish_kind == JOB_DATA;
  assign result_buffer = finish_buffer;
  assign result_index = finish_index;

  assign h_write = finish_valid && finish_kind == JOB_HASH;
  assign h_write_stream = finish_stream;
  assign h_write_value = lane_state[0];

  assign finish_mask = finish_valid && finish_kind == JOB_MASK;

  // OWN TAG MASK
  assign mask_valid[0] = finish_mask;
  assign mask_entry[0] = finish_entry;
  assign mask_value[0] = lane_state[0][127:32];

  // CARRIED TAG MASKS
  // A line claims its stream's carried mask in the cycle after its pop. A mask already computed is copied into the
  // line's entry then. One still in the lanes goes to the entry when it finishes, so the stream's register is free
  // again long before the stream's next mask job.
  if (LANES == 2) begin : g_carry
    logic [7:0] mask_issue;
    logic [7:0] mask_done;
    logic [7:0] claim_here;
    logic [7:0] clear_here;

    // The counter compare is made on the queue head and registered. The carried counter can only change at a mask job's
    // issue, which never falls in the pop cycle or the cycle after it.
    always_ff @(posedge clk) begin
      head_match <= carry_counter[line_stream] == line_counter;
    end

    assign claim = current_new && head_match
                   && (carry_state[current_stream] == CARRY_PENDING || carry_state[current_stream] == CARRY_VALID);
    assign claim_direct = claim && finish_mask && finish_stream == current_stream;

    assign mask_valid[1] = finish_mask && (carry_state[finish_stream] == CARRY_CLAIMED || claim_direct);
    assign mask_entry[1] = carry_state[finish_stream] == CARRY_CLAIMED ? carry_entry[finish_stream] : current_entry;
    assign mask_value[1] = lane_state[LANES - 1][127:32];

    assign mask_valid[2] = claim && carry_state[current_stream] == CARRY_VALID;
    assign mask_entry[2] = current_entry;
    assign mask_value[2] = carry_mask[current_stream];

    for (genvar s = 0; s < 8; s++) begin : g_stream
      logic        counter_clk;
      logic        mask_clk;
      logic [63:0] counter_value;
      logic [95:0] mask_value_held;

      assign mask_issue[s] = issue_line && mask_next && current_stream == 3'(s);
      assign mask_done[s] = finish_mask && finish_stream == 3'(s);
      assign claim_here[s] = claim && current_stream == 3'(s);
      assign clear_here[s] = carry_clear_all || (carry_clear && carry_clear_stream == 3'(s));

      always_ff @(posedge clk) begin
        if (rst || clear_here[s]) begin
          carry_state[s] <= CARRY_EMPTY;
        end else begin
          case (carry_state[s])
            CARRY_EMPTY: begin
              if (mask_issue[s]) begin
                carry_state[s] <= CARRY_PENDING;
              end
            end
            CARRY_PENDING: begin
              if (mask_done[s] && claim_here[s]) begin
                carry_state[s] <= CARRY_EMPTY;
              end else if (mask_done[s]) begin
                carry_state[s] <= CARRY_VALID;
              end else if (claim_here[s]) begin
                carry_state[s] <= CARRY_CLAIMED;
              end
            end
            CARRY_VALID: begin
              if (claim_here[s]) begin
                carry_state[s] <= CARRY_EMPTY;
              end
            end
            default: begin
              if (mask_done[s]) begin
                carry_state[s] <= CARRY_EMPTY;
              end
            end
          endcase
        end
      end

      always_ff @(posedge clk) begin
        if (claim_here[s]) begin
          carry_entry[s] <= current_entry;
        end
      end

      clock_gate u_counter_gate (
        .clk         (clk),
        .enable      (mask_issue[s]),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
      );

      always_ff @(posedge counter_clk) begin
        counter_value <= current_counter_next;
      end

      assign carry_counter[s] = counter_value;

      clock_gate u_mask_gate (
        .clk         (clk),
        .enable      (mask_done[s]),
        .test_enable (scan_en),
        .gated_clk   (mask_clk)
      );

      always_ff @(posedge mask_clk) begin
        mask_value_held <= lane_state[LANES - 1][127:32];
      end

      assign carry_mask[s] = mask_value_held;
    end

    // A stale mask at the claim would mean a mask computed for another counter.
    a_carried_counter: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      current_new && carry_state[current_stream] != CARRY_EMPTY |-> carry_counter[current_stream] == current_counter);
    a_mask_issue_empty: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      issue_line && mask_next |-> carry_state[current_stream] == CARRY_EMPTY);
  end else begin : g_no_carry
    assign claim = 1'b0;
    assign claim_direct = 1'b0;
    assign head_match = 1'b0;
    assign mask_valid[2:1] = 2'b00;
    assign mask_entry[2:1] = '0;
    assign mask_value[2:1] = '0;

    for (genvar s = 0; s < 8; s++) begin : g_stream
      assign carry_state[s] = CARRY_EMPTY;
      assign carry_counter[s] = 64'd0;
      assign carry_mask[s] = 96'd0;
      assign carry_entry[s] = 2'd0;
    end
  end

  assign idle = slot_busy == 2'b00 && !finish_valid && !current_has_job && !current_new;

  // ASSERTIONS
  // Each issued job reads round r of its own stream 2r - 2 cycles after the issue, sees last_round exactly in round 14's
  // stage B, and leaves its result 29 cycles after the issue.
  a_first_round_key: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    issue |-> round_key_read && round_key_addr == {issue_stream, 4'd1});

  for (genvar r = 2; r <= 14; r++) begin : g_round_check
    a_round_key: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $past(issue && !rst, 2 * r - 2) |-> round_key_read && round_key_addr == {$past(issue_stream, 2 * r - 2), 4'(r)});
  end

  a_last_round: assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(!rst, 28) |-> last_round == $past(issue, 28));
  a_result_due: assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(!rst, 29) |-> finish_valid == $past(issue, 29));
  a_lanes: assert property (@(posedge clk) LANES == 1 || LANES == 2);

endmodule
