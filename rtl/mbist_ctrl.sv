// March C- controller that tests the selected macros in parallel at clk speed.
module mbist_ctrl (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        request,        // synchronized start request from the TAP
  input  logic [11:0] request_mask,   // held by the TAP while request is high
  output logic        mbist_request,
  input  logic        bist_grant,
  output logic        mbist_active,
  output logic        mbist_unkey,
  output logic        run_busy,
  output logic        run_done,
  output logic [11:0] run_fail,       // held from run_done until the next start
  output logic [11:0] bist_enable,
  output logic        bist_write,
  output logic        bist_read,
  output logic [6:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_clear,
  input  logic [11:0] bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    MARCH,
    SETTLE,
    FINISH,
    DONE
  } run_state_t;

  run_state_t  state;
  logic        request_seen;
  logic        start;
  logic [11:0] macro_mask;
  logic        deep;
  logic [2:0]  element;
  logic [6:0]  address;
  logic        second_op;
  logic [6:0]  last_address;
  logic        descending;
  logic        element_end;
  logic        march_end;
  logic        two_ops;
  logic        op_write;
  logic        op_data;
  logic [3:0]  settle_count;

  // START
  // request_seen is set through a core reset, so a request held across rst_n starts nothing.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= request;
    end
  end

  assign start = state == IDLE && request && !request_seen;

  always_ff @(posedge clk) begin
    if (start) begin
      macro_mask <= request_mask;
    end
  end

  // MARCH SEQUENCE
  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  // Every macro sees the same sequence, and a 64-word macro skips addresses 64 to 127.
  assign deep = macro_mask[9] || macro_mask[10];
  assign last_address = deep ? 7'd127 : 7'd63;
  assign descending = element == 3'd3 || element == 3'd4;
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign op_write = element == 3'd0 || second_op;
  assign op_data = second_op ? element[0] : element == 3'd2 || element == 3'd4;
  assign element_end = (!two_ops || second_op) && address == (descending ? 7'd0 : last_address);
  assign march_end = element_end && element == 3'd5;

  always_ff @(posedge clk) begin
    if (state != MARCH) begin
      element <= 3'd0;
      address <= 7'd0;
      second_op <= 1'b0;
    end else if (two_ops && !second_op) begin
      second_op <= 1'b1;
    end else if (element_end) begin
      element <= element + 3'd1;
      address <= element == 3'd2 || element == 3'd3 ? last_address : 7'd0;
      second_op <= 1'b0;
    end else begin
      address <= descending ? address - 7'd1 : address + 7'd1;
      second_op <= 1'b0;
    end
  end

  // RUN CONTROL
  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (bist_grant) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (march_end) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (settle_count == 4'd0) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= DONE;
        end
        default: begin
          if (!request && !bist_grant) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The last read is checked three cycles after it leaves here; the wait also covers bus registers
  // that the units add on the way to their wrappers.
  always_ff @(posedge clk) begin
    if (state != SETTLE) begin
      settle_count <= 4'd11;
    end else begin
      settle_count <= settle_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      run_fail <= bist_fail & macro_mask;
    end
  end

  // OUTPUTS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      mbist_request <= 1'b0;
      mbist_active <= 1'b0;
      mbist_unkey <= 1'b0;
      run_busy <= 1'b0;
      run_done <= 1'b0;
      bist_enable <= 12'd0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      mbist_request <= state == DRAIN || state == MARCH || state == SETTLE || state == FINISH || start;
      mbist_active <= state == MARCH || state == SETTLE || (state == DRAIN && bist_grant);
      mbist_unkey <= state == FINISH;
      run_busy <= state != IDLE || start;
      run_done <= state == FINISH || (state == DONE && (request || bist_grant));
      bist_enable <= state == MARCH || state == SETTLE || (state == DRAIN && bist_grant) ? macro_mask : 12'd0;
      bist_write <= state == MARCH && op_write;
      bist_read <= state == MARCH && !op_write;
      bist_clear <= state == DRAIN && bist_grant;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    bist_data <= op_data;
  end

endmodule
