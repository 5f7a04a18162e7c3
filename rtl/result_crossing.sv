// Result word held on the core clock from one load to the next and captured
// on pclk when the qualifying count has moved. The capture comes two or
// more pclk cycles after the load and long before the next one, since a
// cube takes 2,048 core cycles, so the word is stable when it is taken.
module result_crossing #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             clk_side_reset,
  input  logic             load,
  input  logic [WIDTH-1:0] result,
  input  logic             pclk,
  input  logic             pclk_side_reset,
  input  logic             capture,
  output logic [WIDTH-1:0] captured
);

  logic [WIDTH-1:0] held;

  // core side hold
  always_ff @(posedge clk) begin
    if (clk_side_reset) begin
      held <= '0;
    end else if (load) begin
      held <= result;
    end
  end

  // pclk capture
  always_ff @(posedge pclk) begin
    if (pclk_side_reset) begin
      captured <= '0;
    end else if (capture) begin
      captured <= held;
    end
  end

endmodule
