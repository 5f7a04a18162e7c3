// Decoder core: the decode sequencer, the three line-syndrome stores, the
// decode lanes and the update network with the flip queues. Lanes run on
// their own gated clock, and so do the update network and queues.
module decoder_core
  import fec3d_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [3:0] cfg_pass_limit,

  // cube path
  input  logic cube_ready,
  input  logic cube_buffer,
  output logic zload_start,
  input  logic [3:0] zs_wr_valid,
  input  logic [3:0][6:0] zs_wr_address,
  input  logic [3:0][63:0] zs_wr_data,
  input  logic zload_done,
  output logic xy_free,
  input  logic [3:0] xs_wr_valid,
  input  logic [3:0][6:0] xs_wr_address,
  input  logic [3:0][63:0] xs_wr_data,
  input  logic [3:0] ys_wr_valid,
  input  logic [3:0][6:0] ys_wr_address,
  input  logic [3:0][63:0] ys_wr_data,
  input  logic copy_done,
  output logic copy_ack,

  // committed flips
  output logic [3:0] flip_valid,
  output logic [3:0][7:0] flip_address,
  output logic [3:0][7:0] flip_bit,
  input  logic [3:0] flip_ready,
  input  logic appliers_idle,

  // result of each window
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
  localparam int STEP_W = 12 - LANE_BITS;
  localparam int CHOICES = 32 / LANES;
  localparam int ENTRIES_PER_STEP = LANES / 8;

  logic lane_clk;
  logic network_clk;
  logic lane_clock_enable;
  logic network_clock_enable;

  logic [1:0] pass_axis;
  logic drop_crossing;
  logic [2:0] read_axis;
  logic [2:0] update_axis;
  logic update_second;
  logic step_valid;
  logic [STEP_W-1:0] step;
  logic data_valid;
  logic [STEP_W-1:0] data_step;
  logic writeback_valid;
  logic [STEP_W-1:0] writeback_step;
  logic flush;
  logic commit;
  logic commit_through;

  logic [2:0][3:0][63:0] store_data;
  logic [2:0] store_busy;
  logic [2:0][3:0] load_valid;
  logic [2:0][3:0][6:0] load_address;
  logic [2:0][3:0][63:0] load_data;
  logic [2:0] second_source;
  logic [2:0] odd_clear;
  logic [2:0][12:0] odd_lines;
  logic [12:0] pass_odd_lines;

  logic [LANES-1:0] push_valid;
  logic [LANES-1:0][STEP_W-1:0] push_step;
  logic [LANES-1:0][5:0] push_position;
  logic [LANES-1:0] lane_corrected;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] nearly_full;
  logic network_busy;

  logic [3:0] first_valid;
  logic [3:0][15:0] first_payload;
  logic [3:0] second_valid;
  logic [3:0][15:0] second_payload;
  logic [3:0] flip_push;
  logic [3:0][7:0] queue_occupancy;
  logic [3:0] queue_stuck;

  // The decode buffer is chosen by the cube path, which also owns the z
  // former and the flip appliers; the core needs no copy of it.
  logic unused_buffer;
  assign unused_buffer = cube_buffer;

  // clock gates
  clock_gate u_lane_gate (
    .clk(clk),
    .enable(lane_clock_enable),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(lane_clk)
  );

  clock_gate u_network_gate (
    .clk(clk),
    .enable(network_clock_enable),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(network_clk)
  );

  decode_sequencer #(
    .LANES(LANES),
    .STEP_W(STEP_W)
  ) u_sequencer (
    .clk(clk),
    .reset(reset),
    .cfg_pass_limit(cfg_pass_limit),
    .cube_ready(cube_ready),
    .zload_done(zload_done),
    .copy_done(copy_done),
    .appliers_idle(appliers_idle),
    .zload_start(zload_start),
    .copy_ack(copy_ack),
    .xy_free(xy_free),
    .pass_axis(pass_axis),
    .drop_crossing(drop_crossing),
    .read_axis(read_axis),
    .update_axis(update_axis),
    .update_second(update_second),
    .step_valid(step_valid),
    .step(step),
    .data_valid(data_valid),
    .data_step(data_step),
    .writeback_valid(writeback_valid),
    .writeback_step(writeback_step),
    .flush(flush),
    .commit(commit),
    .commit_through(commit_through),
    .lane_clock_enable(lane_clock_enable),
    .network_clock_enable(network_clock_enable),
    .lane_busy(lane_busy),
    .lane_corrected(lane_corrected),
    .buffer_nearly_full(nearly_full),
    .network_busy(network_busy),
    .store_busy(store_busy),
    .flip_push(flip_push),
    .queue_occupancy(queue_occupancy),
    .queue_stuck(queue_stuck),
    .pass_odd_lines(pass_odd_lines),
    .odd_clear(odd_clear),
    .window_end(window_end),
    .cube_passes(cube_passes),
    .cube_overrun(cube_overrun),
    .cube_converged(cube_converged),
    .cube_recent(cube_recent),
    .cube_corrections(cube_corrections),
    .cube_load_end(cube_load_end),
    .cube_first_end(cube_first_end),
    .cube_passes_end(cube_passes_end),
    .cube_queue_peak(cube_queue_peak),
    .correction_history(correction_history),
    .queues_empty(queues_empty)
  );

  // syndrome stores: x and y loaded by the copy, z by the z former
  assign load_valid = {zs_wr_valid, ys_wr_valid, xs_wr_valid};
  assign load_address = {zs_wr_address, ys_wr_address, xs_wr_address};
  assign load_data = {zs_wr_data, ys_wr_data, xs_wr_data};

  // The x store takes the first crossing of y and z passes, the z store
  // the second crossing of x and y passes; the y store takes the first
  // crossing of x passes and the second of z passes.
  assign second_source = {1'b1, update_second, 1'b0};

  for (genvar axis = 0; axis < 3; axis++) begin : g_store
    syndrome_store #(
      .LANES(LANES),
      .STEP_W(STEP_W)
    ) u_store (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .flush(flush),
      .read_enable(read_axis[axis]),
      .read_valid(step_valid),
      .read_step(step),
      .read_data(store_data[axis]),
      .update_enable(update_axis[axis]),
      .update_second(second_source[axis]),
      .first_valid(first_valid),
      .first_payload(first_payload),
      .second_valid(second_valid),
      .second_payload(second_payload),
      .writeback_valid(writeback_valid),
      .writeback_step(writeback_step),
      .lane_corrected(lane_corrected),
      .load_valid(load_valid[axis]),
      .load_address(load_address[axis]),
      .load_data(load_data[axis]),
      .odd_clear(odd_clear[axis]),
      .odd_lines(odd_lines[axis]),
      .busy(store_busy[axis])
    );
  end

  assign pass_odd_lines = pass_axis == AXIS_Z ? odd_lines[2] : (pass_axis == AXIS_Y ? odd_lines[1] : odd_lines[0]);

  // decode lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0][CHOICES-1:0][7:0] candidates;

    // lane i decodes slot i % 8 of entry i / 8 of the step
    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
      for (genvar choice = 0; choice < CHOICES; choice++) begin : g_choice
        localparam int BANK = (choice * ENTRIES_PER_STEP + lane / 8) % 4;
        assign candidates[axis][choice] = store_data[axis][BANK][8 * (lane % 8) +: 8];
      end
    end

    decode_lane #(
      .STEP_W(STEP_W),
      .CHOICES(CHOICES)
    ) u_lane (
      .clk(lane_clk),
      .reset(reset),
      .flush(flush),
      .pass_axis(pass_axis),
      .data_valid(data_valid),
      .data_step(data_step),
      .candidates(candidates),
      .push_valid(push_valid[lane]),
      .push_step(push_step[lane]),
      .push_position(push_position[lane]),
      .corrected(lane_corrected[lane]),
      .busy(lane_busy[lane])
    );
  end

  update_network #(
    .LANES(LANES),
    .STEP_W(STEP_W)
  ) u_network (
    .clk(network_clk),
    .reset(reset),
    .scan_en(scan_en),
    .flush(flush),
    .pass_axis(pass_axis),
    .drop_crossing(drop_crossing),
    .commit(commit),
    .commit_through(commit_through),
    .push_valid(push_valid),
    .push_step(push_step),
    .push_position(push_position),
    .nearly_full(nearly_full),
    .busy(network_busy),
    .first_valid(first_valid),
    .first_payload(first_payload),
    .second_valid(second_valid),
    .second_payload(second_payload),
    .flip_push(flip_push),
    .queue_occupancy(queue_occupancy),
    .queue_stuck(queue_stuck),
    .flip_ready(flip_ready),
    .flip_valid(flip_valid),
    .flip_address(flip_address),
    .flip_bit(flip_bit)
  );

endmodule
