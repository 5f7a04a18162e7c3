// Decode lane: takes one line syndrome of the pass axis per step and
// classifies it. A correctable line is handed to the lane's output buffer
// in the same cycle and flagged for the zeroing write-back.
module decode_lane
  import fec3d_pkg::*;
#(
  parameter int STEP_W = 7,
  parameter int CHOICES = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic flush,
  input  logic [1:0] pass_axis,
  input  logic data_valid,
  input  logic [STEP_W-1:0] data_step,
  input  logic [2:0][CHOICES-1:0][7:0] candidates,
  output logic push_valid,
  output logic [STEP_W-1:0] push_step,
  output logic [5:0] push_position,
  output logic corrected,
  output logic busy
);

  logic [CHOICES-1:0][7:0] axis_candidates;
  logic [7:0] selected;
  logic input_valid;
  logic [7:0] input_syndrome;
  logic [STEP_W-1:0] input_step;
  logic [6:0] located;

  // syndrome of the pass axis
  always_comb begin
    case (pass_axis)
      AXIS_Y: axis_candidates = candidates[1];
      AXIS_Z: axis_candidates = candidates[2];
      default: axis_candidates = candidates[0];
    endcase
  end

  // with 16 lanes the bank pair alternates with the step
  always_comb begin
    selected = axis_candidates[0];
    if (CHOICES > 1 && data_step[0]) begin
      selected = axis_candidates[CHOICES-1];
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_syndrome <= selected;
    input_step <= data_step;
  end

  // classify
  assign located = bch_locate(input_syndrome);
  assign push_valid = input_valid && located[6];
  assign push_step = input_step;
  assign push_position = located[5:0];

  // write-back flag
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      corrected <= 1'b0;
    end else begin
      corrected <= push_valid;
    end
  end

  assign busy = input_valid || corrected;

endmodule
