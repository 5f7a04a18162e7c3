// Flip-queue crossings met by the bench, bound into each queue by make bench-chase only

// A crossing is a push at the head's offset in another group of slots, followed in the
// next cycle by the reload of the head's committed flip from the first read level, which
// still holds the word that the push wrote. Its distance is taken from the head to the
// tail in the cycle of the push, so it is a multiple of 16 from 16 to DEPTH - 16.
module fec3d_chase_probe #(
  parameter int DEPTH = 176
) (
  input logic clk,
  input logic reset,
  input logic push,
  input logic reload,
  input logic space,
  input logic [7:0] head,
  input logic [7:0] tail,
  input logic [7:0] committed
);

  localparam int GROUP = 16;
  localparam int STEPS = DEPTH / GROUP;

  logic reset_seen = 1'b0;
  logic was_reset;
  logic offset_push;
  int offset_distance;
  int distance;
  int crossings [STEPS];
  int largest;
  int full_cycles;
  string met;

  initial begin
    for (int step = 0; step < STEPS; step++) begin
      crossings[step] = 0;
    end
    largest = 0;
    full_cycles = 0;
  end

  always_comb begin
    distance = int'(tail) - int'(head);
    if (distance < 0) begin
      distance += DEPTH;
    end
  end

  always_ff @(posedge clk) begin
    was_reset <= reset;
    if (reset) begin
      reset_seen <= 1'b1;
      offset_push <= 1'b0;
    end else begin
      offset_push <= push && tail[3:0] == head[3:0] && tail[7:4] != head[7:4];
      offset_distance <= distance;
    end
  end

  // each crossing at its distance, the largest distance, and cycles without space
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      if (offset_push && reload && committed != 8'd0) begin
        crossings[offset_distance / GROUP]++;
      end
      if (distance > largest) begin
        largest <= distance;
      end
      if (!space && !was_reset) begin
        full_cycles <= full_cycles + 1;
      end
    end
  end

  final begin
    met = "";
    for (int step = 1; step < STEPS; step++) begin
      if (crossings[step] > 0) begin
        met = {met, $sformatf(" %0d", GROUP * step)};
      end
    end
    $display("CHASE %m crossings%s", met);
    $display("CHASE %m largest distance %0d, %0d cycles without space", largest, full_cycles);
  end

endmodule

bind flip_queue fec3d_chase_probe #(.DEPTH(DEPTH)) u_chase_probe (.*);
