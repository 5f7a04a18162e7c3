// Input port driver: whole cubes, cut cubes and idle cycles
module fec3d_input_driver (
  input  logic           clk,
  input  longint         edges,
  output logic           in_valid,
  output logic           in_start,
  output logic [127:0]   in_data
);
  import fec3d_reference_pkg::*;

  // set by a test to end the cube being sent at the next edge, with the port left as it is
  bit stop;
  random_source noise;

  initial begin
    in_valid = 1'b0;
    in_start = 1'b0;
    in_data = '0;
    stop = 1'b0;
    noise = new(64'h1D1E);
  end

  // Inputs change on the falling edge, half a cycle clear of the edge that samples them.
  // Idle cycles carry noise on in_data, which the design must ignore.
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_start = 1'b0;
      in_data = {noise.next(), noise.next()};
    end
  endtask

  // words outside a cube: in_valid without in_start, or in_start without in_valid
  task automatic stray(int cycles, bit valid, bit marker);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = valid;
      in_start = marker;
      in_data = {noise.next(), noise.next()};
    end
  endtask

  // The first count words of a cube, in_start with word 0. in_valid stays high after the
  // last word until the next call drives the port. start_edge counts the edges before the
  // one that samples word 0, as the monitor counts them.
  task automatic send(reference_cube cube, int count, bit marker, output longint start_edge, output bit sent_all);
    sent_all = 1'b0;
    start_edge = -1;
    for (int word = 0; word < count; word++) begin
      @(negedge clk);
      if (stop) begin
        return;
      end
      if (word == 0) begin
        start_edge = edges;
      end
      in_valid = 1'b1;
      in_start = marker && word == 0;
      in_data = cube.input_word(word);
    end
    sent_all = count == WORDS;
  endtask

endmodule
