// Flip applier of one bank index: takes a committed flip, reads its word
// in the next cycle and writes it back inverted in the cycle after, so it
// takes at most one flip every two cycles
module flip_applier (
  input  logic       clk,
  input  logic       reset,
  input  logic       blocked,
  input  logic       flip_valid,
  input  logic [7:0] flip_address,
  input  logic [7:0] flip_bit,
  output logic       flip_ready,
  output logic       access_read,
  output logic       access_write,
  output logic [7:0] access_address,
  output logic [7:0] access_bit,
  output logic       idle
);

  logic holding;
  logic write_phase;
  logic take;

  assign flip_ready = !blocked && (!holding || write_phase);
  assign take = flip_valid && flip_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      holding <= 1'b0;
      write_phase <= 1'b0;
    end else if (take) begin
      holding <= 1'b1;
      write_phase <= 1'b0;
    end else if (holding && !write_phase) begin
      write_phase <= 1'b1;
    end else begin
      holding <= 1'b0;
      write_phase <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      access_address <= flip_address;
      access_bit <= flip_bit;
    end
  end

  assign access_read = holding && !write_phase;
  assign access_write = holding && write_phase;
  assign idle = !holding;

endmodule
