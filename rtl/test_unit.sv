// Test access port, memory BIST and the crossings between jtag_tck and clk.
module test_unit (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        clear_n,
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  input  logic        jtag_trst_n,
  output logic        mbist_request,
  input  logic        bist_grant,
  output logic        mbist_active,
  output logic        mbist_unkey,
  input  logic [15:0] drop_count,
  output logic        drops_taken,
  output logic [11:0] bist_enable,
  output logic        bist_write,
  output logic        bist_read,
  output logic [6:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_clear,
  input  logic [11:0] bist_fail
);

  logic        tap_start;
  logic [11:0] tap_mask;
  logic        tap_drops_select;
  logic        tap_reset;
  logic [15:0] status;
  logic [16:0] drops;

  logic        start_pending;     // tck: a start taken while the core is in reset
  logic        start_request;     // tck: held until the run ends or the core resets
  logic [11:0] start_mask;        // tck: held with start_request
  logic        status_done;
  logic        status_aborted;
  logic [11:0] status_fail;
  logic        drops_pending;
  logic        drops_request;
  logic        drops_valid;
  logic [15:0] drops_value;

  logic        core_reset_seen;
  logic        busy_seen;
  logic        done_seen;
  logic        drops_ack_seen;

  logic        request_clk;
  logic        run_busy;
  logic        run_done;
  logic [11:0] run_fail;
  logic        drops_request_clk;
  logic        drops_ack;
  logic [15:0] drops_copy;

  // TAP
  jtag_tap u_tap (
    .tck          (jtag_tck),
    .trst_n       (jtag_trst_n),
    .tms          (jtag_tms),
    .tdi          (jtag_tdi),
    .tdo          (jtag_tdo),
    .mbist_start  (tap_start),
    .mbist_mask   (tap_mask),
    .drops_select (tap_drops_select),
    .test_logic_reset (tap_reset),
    .status       (status),
    .drops        (drops)
  );

  assign status = {status_fail, 1'b0, status_aborted, start_pending || start_request || busy_seen, status_done};
  assign drops = {drops_valid, drops_value};

  // CLK TO TCK SYNCHRONIZERS
  sync_cell u_core_reset_sync (
    .clk     (jtag_tck),
    .clear_n (jtag_trst_n),
    .d       (core_rst),
    .q       (core_reset_seen)
  );

  sync_cell u_busy_sync (
    .clk     (jtag_tck),
    .clear_n (jtag_trst_n),
    .d       (run_busy),
    .q       (busy_seen)
  );

  sync_cell u_done_sync (
    .clk     (jtag_tck),
    .clear_n (jtag_trst_n),
    .d       (run_done),
    .q       (done_seen)
  );

  sync_cell u_drops_ack_sync (
    .clk     (jtag_tck),
    .clear_n (jtag_trst_n),
    .d       (drops_ack),
    .q       (drops_ack_seen)
  );

  // MBIST REQUEST AND RESULTS (TCK)
  // A start needs both busy and done seen low, because the two may fall a tck cycle apart. A start taken
  // while the core is in reset waits for the reset to end, and a request that the reset meets is aborted.
  // Test-Logic-Reset, however reached, cancels a start still waiting for the core, as jtag_trst_n does; a request
  // already passed to the core runs on and reports, and the held results stay.
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      start_pending <= 1'b0;
      start_request <= 1'b0;
      start_mask <= 12'd0;
      status_done <= 1'b0;
      status_aborted <= 1'b0;
      status_fail <= 12'd0;
    end else if (tap_start && !start_pending && !start_request && !busy_seen && !done_seen) begin
      start_pending <= 1'b1;
      start_mask <= tap_mask;
      status_done <= 1'b0;
      status_aborted <= 1'b0;
      status_fail <= 12'd0;
    end else if (start_pending && tap_reset) begin
      start_pending <= 1'b0;
    end else if (start_pending && !core_reset_seen) begin
      start_pending <= 1'b0;
      start_request <= 1'b1;
    end else if (start_request && done_seen) begin
      start_request <= 1'b0;
      status_done <= 1'b1;
      status_fail <= run_fail;
    end else if (start_request && core_reset_seen) begin
      start_request <= 1'b0;
      status_aborted <= 1'b1;
    end
  end

  // DROP COUNT SNAPSHOT (TCK)
  // Test-Logic-Reset cancels a copy asked for and not yet returned, and keeps the copy held.
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      drops_pending <= 1'b0;
      drops_request <= 1'b0;
      drops_valid <= 1'b0;
      drops_value <= 16'd0;
    end else if (tap_drops_select) begin
      drops_pending <= 1'b1;
      drops_valid <= 1'b0;
    end else if (tap_reset) begin
      drops_pending <= 1'b0;
      drops_request <= 1'b0;
    end else if (drops_pending && !drops_request && !drops_ack_seen) begin
      drops_pending <= 1'b0;
      drops_request <= 1'b1;
    end else if (drops_request && drops_ack_seen) begin
      drops_request <= 1'b0;
      drops_valid <= !drops_pending;
      drops_value <= drops_copy;
    end
  end

  // TCK TO CLK SYNCHRONIZERS
  sync_cell u_request_sync (
    .clk     (clk),
    .clear_n (clear_n),
    .d       (start_request),
    .q       (request_clk)
  );

  sync_cell u_drops_request_sync (
    .clk     (clk),
    .clear_n (clear_n),
    .d       (drops_request),
    .q       (drops_request_clk)
  );

  // DROP COUNT SNAPSHOT (CLK)
  always_ff @(posedge clk) begin
    if (core_rst) begin
      drops_ack <= 1'b0;
    end else begin
      drops_ack <= drops_request_clk;
    end
  end

  // The copy loads in the first cycle of a request, and the drop counter clears in the same cycle.
  assign drops_taken = drops_request_clk && !drops_ack;

  always_ff @(posedge clk) begin
    if (drops_taken) begin
      drops_copy <= drop_count;
    end
  end

  // MBIST CONTROLLER
  mbist_ctrl u_mbist (
    .clk           (clk),
    .core_rst      (core_rst),
    .request       (request_clk),
    .request_mask  (start_mask),
    .mbist_request (mbist_request),
    .bist_grant    (bist_grant),
    .mbist_active  (mbist_active),
    .mbist_unkey   (mbist_unkey),
    .run_busy      (run_busy),
    .run_done      (run_done),
    .run_fail      (run_fail),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail)
  );

endmodule
