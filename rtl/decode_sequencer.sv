// Decode sequencer: runs one window per cube. It starts the z load, starts
// the first pass once the load and the copy are done, steps the lanes
// through each pass, and at each barrier commits the pass, unless the
// cycles left can no longer drain the flip queues, in which case the pass
// is cut. In the window's last cycle it gives the cube's result.
module decode_sequencer
  import fec3d_pkg::*;
#(
  parameter int LANES = 32,
  parameter int STEP_W = 12 - $clog2(LANES)
) (
  input  logic clk,
  input  logic reset,
  input  logic [3:0] cfg_pass_limit,

  // window and load
  input  logic cube_ready,
  input  logic zload_done,
  input  logic copy_done,
  input  logic appliers_idle,
  output logic zload_start,
  output logic copy_ack,
  output logic xy_free,

  // pass control
  output logic [1:0] pass_axis,
  output logic drop_crossing,
  output logic [2:0] read_axis,
  output logic [2:0] update_axis,
  output logic update_second,
  output logic step_valid,
  output logic [STEP_W-1:0] step,
  output logic data_valid,
  output logic [STEP_W-1:0] data_step,
  output logic writeback_valid,
  output logic [STEP_W-1:0] writeback_step,
  output logic flush,
  output logic commit,
  output logic commit_through,
  output logic lane_clock_enable,
  output logic network_clock_enable,

  // state of lanes, network and stores
  input  logic [LANES-1:0] lane_busy,
  input  logic [LANES-1:0] lane_corrected,
  input  logic [LANES-1:0] buffer_nearly_full,
  input  logic network_busy,
  input  logic [2:0] store_busy,
  input  logic [3:0] flip_push,
  input  logic [3:0][7:0] queue_occupancy,
  input  logic [3:0] queue_stuck,
  input  logic [12:0] pass_odd_lines,
  output logic [2:0] odd_clear,

  // result of the window
  output logic window_end,
  output logic [3:0] cube_passes,
  output logic cube_overrun,
  output logic cube_converged,
  output logic cube_recent,
  output logic [15:0] cube_corrections,
  output logic [10:0] cube_load_end,
  output logic [10:0] cube_first_end,
  output logic [10:0] cube_passes_end,
  output logic [7:0] cube_queue_peak,
  output logic [2:0] correction_history,
  output logic queues_empty
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int STEPS = 4096 / LANES;
  localparam int PASSES = 3 * LANES / 8;
  localparam int GROUPS = LANES / 8;
  localparam logic [10:0] LAST_CYCLE = 11'(WINDOW_CYCLES - 1);
  localparam logic [STEP_W-1:0] LAST_STEP = STEP_W'(STEPS - 1);
  localparam logic [3:0] MOST_PASSES = 4'(PASSES);
  localparam logic [10:0] NEVER = 11'h7ff;

  // Cut allowance: the cut test acts two cycles after the occupancy it
  // judged, in which a bank can gain two flips (six cycles with the fall of
  // left), the commit reaches the applier two cycles after the barrier, the
  // last flip taken needs two cycles to be written, and two cycles cover the
  // applier's phase.
  localparam int CUT_ALLOWANCE = 12;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_PASS,
    PHASE_STOPPED
  } phase_t;

  phase_t phase;
  phase_t phase_next;

  logic [10:0] window_cycle;
  logic [10:0] cycles_left;
  logic window_closing;
  logic start_window;
  logic load_finished;
  logic first_start;
  logic next_start;
  logic pass_start;
  logic stop;
  logic cut;
  logic barrier;
  logic last_pass;
  logic early_commit;
  logic issue;
  logic discard_copy;
  logic [3:0] next_index;
  logic [1:0] next_axis;
  logic next_drop;
  logic [2:0] next_read_axis;
  logic xy_hold_next;

  logic [3:0] pass_limit;
  logic zload_seen;
  logic [3:0] pass_index;
  logic reading;
  logic [STEP_W-1:0] next_step;
  logic [1:0] settle;

  logic valid_d1;
  logic valid_d3;
  logic count_valid_1;
  logic count_valid_2;
  logic [STEP_W-1:0] step_d1;
  logic [STEP_W-1:0] step_d3;
  logic [GROUPS-1:0][3:0] group_sum;
  logic [GROUPS-1:0][3:0] group_corrections;
  logic [LANE_BITS:0] step_sum;
  logic [LANE_BITS:0] step_corrections;
  logic [2:0] push_count;
  logic [12:0] decoded_pass;
  logic [12:0] pushed_pass;

  logic busy_sources;
  logic busy_stage;
  logic busy_seen;
  logic stall_seen;
  logic stuck_seen;
  logic appliers_idle_seen;
  logic [7:0] occupancy_now;
  logic [7:0] occupancy_seen;
  logic [12:0] unqueued;
  logic [17:0] future_flips;
  logic [17:0] steps_unissued;
  logic [17:0] early_need;
  logic early_fits;
  logic short_of_time;

  logic [3:0] passes_completed;
  logic converged;
  logic [2:0] history;
  logic [1:0] history_count;
  logic pass_corrected;
  logic converging;
  logic [10:0] passes_end_next;
  logic [15:0] corrections_total;
  logic [10:0] load_end;
  logic [10:0] first_end;
  logic [10:0] passes_end;
  logic [7:0] queue_peak;

  // events
  assign start_window = cube_ready && (phase == PHASE_IDLE || window_end);
  assign load_finished = zload_seen || zload_done;
  assign first_start = phase == PHASE_LOAD && load_finished && copy_done && !window_closing && !window_end;
  assign cut = phase == PHASE_PASS && ((short_of_time && !commit_through) || window_closing);
  assign barrier = phase == PHASE_PASS && settle == 2'd0 && !busy_seen && !cut;
  assign last_pass = pass_index == pass_limit - 4'd1;
  assign next_start = barrier && !last_pass;
  assign pass_start = (first_start && pass_limit != 4'd0) || next_start;
  assign stop = cut || (barrier && last_pass) || (first_start && pass_limit == 4'd0);
  assign early_commit = phase == PHASE_PASS && !commit_through && !cut && !barrier && stuck_seen && early_fits;
  assign issue = reading && !stall_seen && !stop;

  // A window that ends still waiting for its z load gives back a finished
  // copy, so that the copy of the next cube can start.
  assign discard_copy = phase == PHASE_LOAD && window_closing && copy_done;

  // next pass
  assign next_index = first_start ? 4'd0 : pass_index + 4'd1;
  assign next_axis = (first_start || pass_axis == AXIS_Z) ? AXIS_X : pass_axis + 2'd1;
  assign next_drop = next_index == pass_limit - 4'd1 && next_axis == AXIS_Z;
  assign next_read_axis = 3'b001 << next_axis;

  always_comb begin
    phase_next = phase;
    if (pass_start) begin
      phase_next = PHASE_PASS;
    end
    if (stop) begin
      phase_next = PHASE_STOPPED;
    end
    if (window_end) begin
      phase_next = PHASE_IDLE;
    end
    if (start_window) begin
      phase_next = PHASE_LOAD;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
    end else begin
      phase <= phase_next;
    end
  end

  // Window timer. The window's last but one cycle is decoded a cycle
  // ahead, because the cut and the barrier wait on it.
  always_ff @(posedge clk) begin
    if (reset) begin
      window_cycle <= 11'd0;
      cycles_left <= 11'd0;
      window_closing <= 1'b0;
      window_end <= 1'b0;
      zload_start <= 1'b0;
    end else begin
      window_closing <= !start_window && phase != PHASE_IDLE && window_cycle == LAST_CYCLE - 11'd2;
      window_end <= window_closing;
      zload_start <= start_window;
      if (start_window) begin
        window_cycle <= 11'd0;
        cycles_left <= LAST_CYCLE;
      end else if (phase != PHASE_IDLE) begin
        window_cycle <= window_cycle + 11'd1;
        cycles_left <= cycles_left - 11'd1;
      end
    end
  end

  // pass state
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_index <= 4'd0;
      pass_axis <= AXIS_X;
      drop_crossing <= 1'b0;
      read_axis <= 3'b000;
      update_axis <= 3'b000;
      update_second <= 1'b0;
      reading <= 1'b0;
      next_step <= '0;
      settle <= 2'd0;
      commit_through <= 1'b0;
    end else if (pass_start) begin
      pass_index <= next_index;
      pass_axis <= next_axis;
      drop_crossing <= next_drop;
      read_axis <= next_read_axis;
      update_axis <= next_drop ? 3'b000 : ~next_read_axis;
      update_second <= next_axis == AXIS_Z;
      reading <= 1'b1;
      next_step <= '0;
      settle <= 2'd2;
      commit_through <= 1'b0;
    end else if (stop) begin
      read_axis <= 3'b000;
      update_axis <= 3'b000;
      reading <= 1'b0;
      commit_through <= 1'b0;
    end else begin
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      if (issue) begin
        next_step <= next_step + 1'b1;
      end
      if (issue && next_step == LAST_STEP) begin
        reading <= 1'b0;
      end
      if (early_commit) begin
        commit_through <= 1'b1;
      end
    end
  end

  // read steps and their delay line to the lanes and the write-back
  always_ff @(posedge clk) begin
    if (reset || cut) begin
      step_valid <= 1'b0;
      valid_d1 <= 1'b0;
      data_valid <= 1'b0;
      valid_d3 <= 1'b0;
      writeback_valid <= 1'b0;
      count_valid_1 <= 1'b0;
      count_valid_2 <= 1'b0;
    end else begin
      step_valid <= issue;
      valid_d1 <= step_valid;
      data_valid <= valid_d1;
      valid_d3 <= data_valid;
      writeback_valid <= valid_d3;
      count_valid_1 <= writeback_valid;
      count_valid_2 <= count_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    step <= next_step;
    step_d1 <= step;
    data_step <= step_d1;
    step_d3 <= data_step;
    writeback_step <= step_d3;
  end

  // corrections per step, in two adder stages
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_sum[group] = 4'd0;
      for (int slot = 0; slot < 8; slot++) begin
        group_sum[group] = group_sum[group] + 4'(lane_corrected[8*group + slot]);
      end
    end
  end

  always_comb begin
    step_sum = '0;
    for (int group = 0; group < GROUPS; group++) begin
      step_sum = step_sum + (LANE_BITS+1)'(group_corrections[group]);
    end
  end

  always_comb begin
    push_count = 3'd0;
    for (int bank = 0; bank < 4; bank++) begin
      push_count = push_count + 3'(flip_push[bank]);
    end
  end

  always_ff @(posedge clk) begin
    group_corrections <= group_sum;
    step_corrections <= step_sum;
  end

  // Corrections decoded and flips queued in this pass. The pass's
  // correction flag is a register of its own, since revision B's idle
  // stop takes it into the start of the next pass.
  always_ff @(posedge clk) begin
    if (reset || pass_start) begin
      decoded_pass <= 13'd0;
      pushed_pass <= 13'd0;
      pass_corrected <= 1'b0;
    end else begin
      if (count_valid_2) begin
        decoded_pass <= decoded_pass + 13'(step_corrections);
      end
      if (count_valid_2 && step_corrections != '0) begin
        pass_corrected <= 1'b1;
      end
      pushed_pass <= pushed_pass + 13'(push_count);
    end
  end

  // Flips the pass has still to queue. Every line of the pass axis that
  // had odd parity at the start of the pass is corrected exactly once.
  assign unqueued = pass_odd_lines - pushed_pass;
  assign future_flips = pass_odd_lines > pushed_pass ? 18'(unqueued) : 18'd0;
  assign steps_unissued = reading ? 18'(STEPS - 32'(next_step)) : 18'd0;

  // Status seen from the lanes, network and queues. Every busy source is
  // seen through the same two registers, so a correction moving from one
  // stage to the next never looks like an empty pipeline. A new pass waits
  // the same two cycles (settle) before it can pass its barrier.
  assign busy_sources = reading || step_valid || valid_d1 || data_valid || valid_d3 || writeback_valid
                        || count_valid_1 || count_valid_2 || lane_busy != '0 || network_busy || store_busy != 3'd0;

  always_comb begin
    occupancy_now = queue_occupancy[0];
    for (int bank = 1; bank < 4; bank++) begin
      if (queue_occupancy[bank] > occupancy_now) begin
        occupancy_now = queue_occupancy[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_stage <= 1'b0;
      busy_seen <= 1'b0;
      stall_seen <= 1'b0;
      stuck_seen <= 1'b0;
      appliers_idle_seen <= 1'b0;
      occupancy_seen <= 8'd0;
    end else begin
      busy_stage <= busy_sources;
      busy_seen <= busy_stage;
      stall_seen <= buffer_nearly_full != '0;
      stuck_seen <= queue_stuck != 4'd0;
      appliers_idle_seen <= appliers_idle;
      occupancy_seen <= occupancy_now;
    end
  end

  // Cut and early commit tests, registered. The early-commit test of a
  // new pass stays false for its first two cycles, in which its inputs
  // still hold the last pass's state.
  always_ff @(posedge clk) begin
    if (reset) begin
      early_need <= 18'd0;
      early_fits <= 1'b0;
      short_of_time <= 1'b0;
    end else begin
      early_need <= 18'd2 * (18'(occupancy_seen) + future_flips) + steps_unissued + 18'(CUT_ALLOWANCE);
      early_fits <= !pass_start && settle != 2'd2 && 18'(cycles_left) >= early_need;
      short_of_time <= 18'(cycles_left) < 18'd2 * 18'(occupancy_seen) + 18'(CUT_ALLOWANCE);
    end
  end

  // Window record. A window holds at most 12 passes of 4,096 corrections,
  // so the correction count never reaches its saturation value.
  assign converging = barrier && !converged && !pass_corrected && history[1:0] == 2'b00 && history_count >= 2'd2
                      && occupancy_seen == 8'd0 && appliers_idle_seen;

  // the cycle of convergence, else of the last pass's end or cut
  always_comb begin
    passes_end_next = passes_end;
    if (converging || (stop && !converged)) begin
      passes_end_next = window_cycle;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start_window) begin
      pass_limit <= cfg_pass_limit > MOST_PASSES ? MOST_PASSES : cfg_pass_limit;
      zload_seen <= 1'b0;
      passes_completed <= 4'd0;
      converged <= 1'b0;
      history <= 3'b000;
      history_count <= 2'd0;
      corrections_total <= 16'd0;
      load_end <= NEVER;
      first_end <= NEVER;
      passes_end <= NEVER;
      queue_peak <= 8'd0;
    end else begin
      if (zload_done) begin
        zload_seen <= 1'b1;
      end
      if (occupancy_seen > queue_peak) begin
        queue_peak <= occupancy_seen;
      end
      if (first_start) begin
        load_end <= window_cycle;
      end
      if (barrier) begin
        passes_completed <= passes_completed + 4'd1;
        history <= {history[1:0], pass_corrected};
        if (history_count != 2'd3) begin
          history_count <= history_count + 2'd1;
        end
        corrections_total <= corrections_total + 16'(decoded_pass);
        if (converging) begin
          converged <= 1'b1;
        end
        if (pass_index == 4'd0) begin
          first_end <= window_cycle;
        end
      end
      passes_end <= passes_end_next;
    end
  end

  // result, loaded into the window's last cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      cube_passes <= 4'd0;
      cube_overrun <= 1'b0;
      cube_converged <= 1'b0;
      cube_recent <= 1'b0;
      cube_corrections <= 16'd0;
      cube_load_end <= 11'd0;
      cube_first_end <= 11'd0;
      cube_passes_end <= 11'd0;
      cube_queue_peak <= 8'd0;
    end else if (window_closing) begin
      cube_passes <= converged ? pass_limit : passes_completed;
      cube_overrun <= !converged && passes_completed < pass_limit;
      cube_converged <= converged;
      cube_recent <= history != 3'b000;
      cube_corrections <= corrections_total;
      cube_load_end <= load_end;
      cube_first_end <= first_end;
      cube_passes_end <= passes_end_next;
      cube_queue_peak <= occupancy_seen > queue_peak ? occupancy_seen : queue_peak;
    end
  end

  assign correction_history = history;
  assign queues_empty = occupancy_seen == 8'd0;

  // Handshakes, queue control and clock enables. The x and y stores are
  // taken in the cycle of copy_ack, also when no pass follows.
  assign xy_hold_next = phase_next == PHASE_PASS && !(pass_start ? next_drop : drop_crossing);

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_ack <= 1'b0;
      xy_free <= 1'b1;
      flush <= 1'b0;
      commit <= 1'b0;
      odd_clear <= 3'b000;
      lane_clock_enable <= 1'b0;
      network_clock_enable <= 1'b0;
    end else begin
      copy_ack <= first_start || discard_copy;
      xy_free <= !(xy_hold_next || cut || flush || first_start || discard_copy);
      flush <= cut;
      commit <= barrier || early_commit;
      odd_clear <= barrier ? read_axis : 3'b000;
      lane_clock_enable <= phase == PHASE_PASS || phase_next == PHASE_PASS;
      network_clock_enable <= phase == PHASE_PASS || phase_next == PHASE_PASS || occupancy_seen != 8'd0;
    end
  end

  // Assertions judge nothing before reset has acted. The flag takes an
  // initial value instead of a reset because it must be known before the
  // first reset, and synthesis drops it because only assertions read it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // the odd-parity count of the pass axis is the pass's corrections
  always_ff @(posedge clk) begin
    if (reset_seen && !reset && phase == PHASE_PASS) begin
      assert (pushed_pass <= pass_odd_lines);
      assert (!barrier || (decoded_pass == pass_odd_lines && pushed_pass == pass_odd_lines));
    end
  end

endmodule
