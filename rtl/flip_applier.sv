// Flip applier of one bank index: takes a committed flip, reads its word
// in the next cycle and writes it back inverted in the cycle after, so it
// takes at most one flip every two cycles. Its accesses are requested one
// cycle ahead, because the bank port registers its controls, and the
// inverted bit is decoded a cycle before its write.
module flip_applier (
  input  logic       clk,
  input  logic       reset,
  input  logic       blocked_next,
  input  logic       flip_valid,
  input  logic [7:0] flip_address,
  input  logic [7:0] flip_bit,
  output logic       flip_ready,
  output logic       access_read,
  output logic       access_write,
  output logic [7:0] access_address,
  output logic [15:0] access_group,
  output logic [15:0] access_offset,
  output logic       idle
);

  logic       holding;
  logic       write_phase;
  logic       take;
  logic       holding_next;
  logic       write_phase_next;
  logic [7:0] held_address;
  logic [7:0] held_bit;

  assign take = flip_valid && flip_ready;

  always_comb begin
    if (take) begin
      holding_next = 1'b1;
      write_phase_next = 1'b0;
    end else if (holding && !write_phase) begin
      holding_next = 1'b1;
      write_phase_next = 1'b1;
    end else begin
      holding_next = 1'b0;
      write_phase_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      holding <= 1'b0;
      write_phase <= 1'b0;
      flip_ready <= 1'b0;
    end else begin
      holding <= holding_next;
      write_phase <= write_phase_next;
      flip_ready <= !blocked_next && (!holding_next || write_phase_next);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      held_address <= flip_address;
      held_bit <= flip_bit;
    end
  end

  // bit of the write, decoded in the read cycle
  always_ff @(posedge clk) begin
    if (holding && !write_phase) begin
      for (int index = 0; index < 16; index++) begin
        access_group[index] <= held_bit[7:4] == 4'(index);
        access_offset[index] <= held_bit[3:0] == 4'(index);
      end
    end
  end

  // requests for the next cycle
  assign access_read = take;
  assign access_write = holding && !write_phase;
  assign access_address = take ? flip_address : held_address;
  assign idle = !holding;

endmodule
