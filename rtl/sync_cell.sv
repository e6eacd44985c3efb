// Two-stage synchronizer for one level from another clock domain.
module sync_cell (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic second_stage;

  // The asynchronous clear keeps both stages out of the scan chains.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= d;
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
