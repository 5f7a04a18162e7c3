// Event count kept on the core clock and read on pclk. The count crosses as
// a Gray code through one synchroniser per bit, so a sample is at most one
// count off while the bus skew stays under one core clock period. The pclk
// copy follows the synchronised code, and count_changing flags the edge at
// which it moves.
module gray_count_crossing #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             clk_side_reset,
  input  logic             increment,
  input  logic             pclk,
  input  logic             pclk_side_reset,
  output logic [WIDTH-1:0] count,
  output logic             count_changing
);

  logic [WIDTH-1:0] binary_count;
  logic [WIDTH-1:0] binary_next;
  logic [WIDTH-1:0] gray_count;
  logic [WIDTH-1:0] gray_synchronised;
  logic [WIDTH-1:0] gray_seen;

  // core side count
  assign binary_next = binary_count + WIDTH'(1);

  always_ff @(posedge clk) begin
    if (clk_side_reset) begin
      binary_count <= '0;
      gray_count <= '0;
    end else if (increment) begin
      binary_count <= binary_next;
      gray_count <= binary_next ^ (binary_next >> 1);
    end
  end

  // per-bit synchronisers
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    sync_bit u_sync (
      .clk(pclk),
      .reset(pclk_side_reset),
      .async_in(gray_count[bit_index]),
      .sync_out(gray_synchronised[bit_index])
    );
  end

  // pclk copy and change
  assign count_changing = gray_synchronised != gray_seen;

  always_ff @(posedge pclk) begin
    if (pclk_side_reset) begin
      gray_seen <= '0;
    end else begin
      gray_seen <= gray_synchronised;
    end
  end

  // Gray to binary
  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      count[bit_index] = ^(gray_seen >> bit_index);
    end
  end

endmodule
