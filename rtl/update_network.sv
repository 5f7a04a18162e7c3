// Update network: carries each lane's corrections to the syndrome banks
// of the two crossing axes and to the flip queue of the corrected bit's
// cube bank. Lane requests are registered again beside the arbiters; a
// request copy is held back for the two cycles in which its grant is on
// its way to the lane, so no correction is granted twice.
module update_network
  import fec3d_pkg::*;
#(
  parameter int LANES = 32,
  parameter int STEP_W = 7
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic flush,
  input  logic [1:0] pass_axis,
  input  logic drop_crossing,
  input  logic commit,
  input  logic commit_through,

  // corrections from the lanes
  input  logic [LANES-1:0] push_valid,
  input  logic [LANES-1:0][STEP_W-1:0] push_step,
  input  logic [LANES-1:0][5:0] push_position,
  output logic [LANES-1:0] nearly_full,
  output logic busy,

  // crossing updates, {address, slot, coordinate} per bank
  output logic [3:0] first_valid,
  output logic [3:0][15:0] first_payload,
  output logic [3:0] second_valid,
  output logic [3:0][15:0] second_payload,

  // flip queues
  output logic [3:0] flip_push,
  output logic [3:0][7:0] queue_occupancy,
  output logic [3:0] queue_stuck,
  input  logic [3:0] flip_ready,
  output logic [3:0] flip_valid,
  output logic [3:0][7:0] flip_address,
  output logic [3:0][7:0] flip_bit
);

  localparam int KINDS = 3;

  logic [LANES-1:0][2:0] lane_request;
  logic [LANES-1:0][2:0] lane_grant;
  logic [LANES-1:0][11:0] first_line;
  logic [LANES-1:0][5:0] first_coordinate;
  logic [LANES-1:0][11:0] second_line;
  logic [LANES-1:0][5:0] second_coordinate;
  logic [LANES-1:0][1:0] lane_flip_bank;
  logic [LANES-1:0][7:0] lane_flip_address;
  logic [LANES-1:0][7:0] lane_flip_bit;
  logic [LANES-1:0] buffer_busy;

  logic [KINDS-1:0][LANES-1:0][1:0] request_bank;
  logic [KINDS-1:0][3:0][LANES-1:0] held_request;
  logic [KINDS-1:0][LANES-1:0][15:0] held_payload;
  logic [KINDS-1:0][3:0][LANES-1:0] grant_now;
  logic [KINDS-1:0][3:0][LANES-1:0] grant_registered;
  logic [KINDS-1:0][LANES-1:0] granted_now;
  logic [KINDS-1:0][LANES-1:0] granted_before;
  logic [KINDS-1:0][3:0] out_valid;
  logic [KINDS-1:0][3:0][15:0] out_payload;
  logic [3:0] queue_space;

  // lane output buffers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_buffer
    lane_buffer #(
      .LANES(LANES),
      .LANE(lane),
      .STEP_W(STEP_W)
    ) u_buffer (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .flush(flush),
      .pass_axis(pass_axis),
      .drop_crossing(drop_crossing),
      .push_valid(push_valid[lane]),
      .push_step(push_step[lane]),
      .push_position(push_position[lane]),
      .grant(lane_grant[lane]),
      .request_valid(lane_request[lane]),
      .first_line(first_line[lane]),
      .first_coordinate(first_coordinate[lane]),
      .second_line(second_line[lane]),
      .second_coordinate(second_coordinate[lane]),
      .flip_bank(lane_flip_bank[lane]),
      .flip_address(lane_flip_address[lane]),
      .flip_bit(lane_flip_bit[lane]),
      .nearly_full(nearly_full[lane]),
      .busy(buffer_busy[lane])
    );
  end

  // grants of any bank, per kind and lane
  always_comb begin
    for (int kind = 0; kind < KINDS; kind++) begin
      granted_now[kind] = '0;
      granted_before[kind] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        granted_now[kind] = granted_now[kind] | grant_now[kind][bank];
        granted_before[kind] = granted_before[kind] | grant_registered[kind][bank];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        lane_grant[lane][kind] = granted_before[kind][lane];
      end
    end
  end

  // Request copies beside the arbiters, already sorted by bank so that
  // no arbiter compares bank numbers on its way to the grant.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      request_bank[0][lane] = line_bank(first_line[lane]);
      request_bank[1][lane] = line_bank(second_line[lane]);
      request_bank[2][lane] = lane_flip_bank[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (reset || flush) begin
            held_request[kind][bank][lane] <= 1'b0;
          end else begin
            held_request[kind][bank][lane] <= lane_request[lane][kind] && !granted_now[kind][lane] && !granted_before[kind][lane]
                                              && request_bank[kind][lane] == 2'(bank);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      held_payload[0][lane] <= {line_address(first_line[lane]), line_slot(first_line[lane]), first_coordinate[lane]};
      held_payload[1][lane] <= {line_address(second_line[lane]), line_slot(second_line[lane]), second_coordinate[lane]};
      held_payload[2][lane] <= {lane_flip_address[lane], lane_flip_bit[lane]};
    end
  end

  // arbiters: first crossing, second crossing, flip queue, per bank
  for (genvar kind = 0; kind < KINDS; kind++) begin : g_kind
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic accept;

      if (kind == 2) begin : g_queue_accept
        assign accept = queue_space[bank];
      end else begin : g_bank_accept
        assign accept = 1'b1;
      end

      update_arbiter #(
        .LANES(LANES),
        .PAYLOAD_W(16)
      ) u_arbiter (
        .clk(clk),
        .reset(reset),
        .flush(flush),
        .accept(accept),
        .request(held_request[kind][bank]),
        .request_payload(held_payload[kind]),
        .grant(grant_now[kind][bank]),
        .grant_registered(grant_registered[kind][bank]),
        .out_valid(out_valid[kind][bank]),
        .out_payload(out_payload[kind][bank])
      );
    end
  end

  assign first_valid = out_valid[0];
  assign first_payload = out_payload[0];
  assign second_valid = out_valid[1];
  assign second_payload = out_payload[1];
  assign flip_push = out_valid[2];

  // flip queues
  for (genvar bank = 0; bank < 4; bank++) begin : g_queue
    flip_queue u_queue (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .drop(flush),
      .commit(commit),
      .commit_through(commit_through),
      .push_valid(out_valid[2][bank]),
      .push_flip(out_payload[2][bank]),
      .space(queue_space[bank]),
      .stuck(queue_stuck[bank]),
      .occupancy(queue_occupancy[bank]),
      .flip_ready(flip_ready[bank]),
      .flip_valid(flip_valid[bank]),
      .flip_address(flip_address[bank]),
      .flip_bit(flip_bit[bank])
    );
  end

  assign busy = buffer_busy != '0 || held_request != '0 || out_valid != '0;

endmodule
