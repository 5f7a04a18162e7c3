// White-box assertions, bound into the design's modules. Sign-off's bench may not reach
// inside the design, so these are built only into our own runs of the bench on the RTL
// (revision B's bench target, and the assertion runs in the specification's Verification
// section), never into design.json. A failure counts as a bench error.

// Assertions judge nothing before the first reset, and a flag of each checker's own
// records it, as in the RTL's assertions.

// The z former's reads and the flip appliers' hold-off
module z_former_checks (
  input logic clk,
  input logic reset,
  input logic z_read,
  input logic loading_next
);
  import fec3d_reference_pkg::*;

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // every read of the z load comes with the appliers held off
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!z_read || loading_next)
        else bench_log::error($sformatf("%m: z former reads while the flip appliers are not held off"));
    end
  end
endmodule

// Flip applier phases and ready flag
module flip_applier_checks (
  input logic clk,
  input logic reset,
  input logic holding,
  input logic write_phase,
  input logic flip_ready,
  input logic flip_valid
);
  import fec3d_reference_pkg::*;

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      // the write phase is the second cycle of holding a flip, so idle is never reported in it
      assert (!write_phase || holding)
        else bench_log::error($sformatf("%m: write phase without a held flip"));
      // a take is followed by its read and its write, so the applier is not ready in the read cycle
      assert (!(holding && !write_phase) || !flip_ready)
        else bench_log::error($sformatf("%m: ready in the read cycle of a held flip"));
    end
  end
endmodule

// Clock gates: the domain's reset opens each one
module clock_gate_checks (
  input logic clk,
  input logic reset,
  input logic open_gate
);
  import fec3d_reference_pkg::*;

  always_ff @(posedge clk) begin
    if (reset) begin
      assert (open_gate)
        else bench_log::error($sformatf("%m: gate closed during reset, so its flops keep their start values"));
    end
  end
endmodule

// Decode lane write-back flag
module decode_lane_checks (
  input logic clk,
  input logic reset,
  input logic flush,
  input logic corrected
);
  import fec3d_reference_pkg::*;

  logic reset_seen = 1'b0;
  logic cleared;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    cleared <= reset || flush;
  end

  // the flag is clear in the cycle after a reset or a flush
  always_ff @(posedge clk) begin
    if (reset_seen && cleared) begin
      assert (!corrected)
        else bench_log::error($sformatf("%m: write-back flag set after a reset or flush"));
    end
  end
endmodule

// Syndrome bank lane read
module syndrome_bank_checks (
  input logic clk,
  input logic reset,
  input logic read_pending
);
  import fec3d_reference_pkg::*;

  logic reset_seen = 1'b0;
  logic was_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    was_reset <= reset;
  end

  // no lane read is pending in the cycle after a reset
  always_ff @(posedge clk) begin
    if (reset_seen && was_reset) begin
      assert (!read_pending)
        else bench_log::error($sformatf("%m: lane read pending after a reset"));
    end
  end
endmodule

// Syndrome store: with 16 lanes, banks 0 and 1 are read at even steps and 2 and 3 at odd
module syndrome_store_checks #(
  parameter int LANES = 32,
  parameter int STEP_W = 7
) (
  input logic clk,
  input logic reset,
  input logic [STEP_W-1:0] read_step,
  input logic [3:0] bank_reads
);
  import fec3d_reference_pkg::*;

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset && LANES == 16) begin
      for (int bank = 0; bank < 4; bank++) begin
        assert (!bank_reads[bank] || read_step[0] == 1'(bank / 2))
          else bench_log::error($sformatf("%m: bank %0d read at step %0d", bank, read_step));
      end
    end
  end
endmodule

// Flip queue: the drop after a cut writes no entry
module flip_queue_checks (
  input logic clk,
  input logic reset,
  input logic drop,
  input logic push
);
  import fec3d_reference_pkg::*;

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(drop && push))
        else bench_log::error($sformatf("%m: an entry written in the cycle of a drop"));
    end
  end
endmodule

// Configuration handshake, core side
module config_handshake_checks (
  input logic clk,
  input logic clk_side_reset,
  input logic request_taken
);
  import fec3d_reference_pkg::*;

  logic reset_seen = 1'b0;
  logic was_reset;

  always_ff @(posedge clk) begin
    if (clk_side_reset) begin
      reset_seen <= 1'b1;
    end
    was_reset <= clk_side_reset;
  end

  // A reset takes the taken-request flag to the reset value of the request toggle, 0, so
  // the acknowledge that goes back says that no transfer is in flight.
  always_ff @(posedge clk) begin
    if (reset_seen && was_reset) begin
      assert (request_taken == 1'b0)
        else bench_log::error($sformatf("%m: taken-request flag 1 after a core-side reset"));
    end
  end
endmodule

// Decode sequencer: the cube's result changes only in the cycle after the window closes
module decode_sequencer_checks (
  input logic clk,
  input logic reset,
  input logic window_closing,
  input logic [10:0] cube_first_end,
  input logic [10:0] cube_load_end,
  input logic [10:0] cube_passes_end
);
  import fec3d_reference_pkg::*;

  logic reset_seen = 1'b0;
  logic loaded;
  logic [32:0] result_before;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    loaded <= reset || window_closing;
    result_before <= {cube_first_end, cube_load_end, cube_passes_end};
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !loaded) begin
      assert ({cube_first_end, cube_load_end, cube_passes_end} == result_before)
        else bench_log::error($sformatf("%m: window timing result changed outside the window's last cycle"));
    end
  end
endmodule

bind z_former z_former_checks u_checks (.*);
bind flip_applier flip_applier_checks u_checks (.*);
bind clock_gate clock_gate_checks u_checks (.*);
bind decode_lane decode_lane_checks u_checks (.*);
bind syndrome_bank syndrome_bank_checks u_checks (.*);
bind syndrome_store syndrome_store_checks #(.LANES(LANES), .STEP_W(STEP_W)) u_checks (
  .clk(clk),
  .reset(reset),
  .read_step(read_step),
  .bank_reads({g_bank[3].bank_read, g_bank[2].bank_read, g_bank[1].bank_read, g_bank[0].bank_read})
);
bind flip_queue flip_queue_checks u_checks (.*);
bind config_handshake config_handshake_checks u_checks (.*);
bind decode_sequencer decode_sequencer_checks u_checks (.*);
