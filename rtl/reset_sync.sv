// Reset synchroniser: asynchronous active-low reset in, synchronous
// active-high reset out. Scan flops have no asynchronous reset, so the
// reset is sampled like any other asynchronous input and then held for
// HOLD_CYCLES more edges.
module reset_sync #(
  parameter int HOLD_CYCLES = 2
) (
  input  logic clk,
  input  logic async_reset_n,
  output logic sync_reset
);

  logic first_stage;
  logic second_stage;
  logic [HOLD_CYCLES-1:0] hold_pipe;

  always_ff @(posedge clk) begin
    first_stage <= async_reset_n;
    second_stage <= first_stage;
  end

  always_ff @(posedge clk) begin
    if (!second_stage) begin
      hold_pipe <= '1;
    end else begin
      hold_pipe <= {hold_pipe[HOLD_CYCLES-2:0], 1'b0};
    end
  end

  assign sync_reset = hold_pipe[HOLD_CYCLES-1];

endmodule
