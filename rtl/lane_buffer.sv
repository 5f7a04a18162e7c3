// Output buffer of one lane. The head correction sits expanded in request
// registers beside the lane until its first crossing update, second
// crossing update and flip have each been granted; the corrections behind
// it wait as step and position. The buffer flags itself nearly full early
// enough to absorb every line still in flight when the sequencer stalls.
module lane_buffer
  import fec3d_pkg::*;
#(
  parameter int LANES = 32,
  parameter int LANE = 0,
  parameter int STEP_W = 7,
  parameter int STORAGE = 8,
  // reads that still arrive after the occupancy that first raises the stall
  parameter int IN_FLIGHT = 5
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic flush,
  input  logic [1:0] pass_axis,
  input  logic drop_crossing,
  input  logic push_valid,
  input  logic [STEP_W-1:0] push_step,
  input  logic [5:0] push_position,
  input  logic [2:0] grant,
  output logic [2:0] request_valid,
  output logic [11:0] first_line,
  output logic [5:0] first_coordinate,
  output logic [11:0] second_line,
  output logic [5:0] second_coordinate,
  output logic [1:0] flip_bank,
  output logic [7:0] flip_address,
  output logic [7:0] flip_bit,
  output logic nearly_full,
  output logic busy
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int POINTER_W = $clog2(STORAGE);
  localparam int RECORD_W = STEP_W + 6;
  localparam int HEAD_W = 2 * (12 + 6) + 2 + 8 + 8;
  localparam int FULL_LEVEL = STORAGE + 1 - IN_FLIGHT;
  localparam logic [LANE_BITS-1:0] LANE_INDEX = LANE_BITS'(LANE);

  logic [RECORD_W-1:0] storage [STORAGE];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W:0] stored;
  logic [POINTER_W:0] stored_next;
  logic head_valid;
  logic head_valid_next;
  logic [2:0] head_pending;
  logic [2:0] pending_after;
  logic retire;
  logic head_free;
  logic load_from_storage;
  logic load_from_push;
  logic load_head;
  logic store_push;
  logic [RECORD_W-1:0] load_entry;
  logic [11:0] line;
  logic [5:0] outer;
  logic [5:0] inner;
  logic [5:0] position;
  logic [17:0] point;
  logic [HEAD_W-1:0] head_next;
  logic [HEAD_W-1:0] head_requests;

  // head bookkeeping
  assign pending_after = head_pending & ~grant;
  assign retire = head_valid && pending_after == 3'b000;
  assign head_free = !head_valid || retire;
  assign load_from_storage = head_free && stored != '0;
  assign load_from_push = head_free && stored == '0 && push_valid;
  assign load_head = load_from_storage || load_from_push;
  assign store_push = push_valid && !load_from_push;

  // expand the entry that moves into the head
  assign load_entry = load_from_storage ? storage[read_pointer] : {push_step, push_position};
  assign line = {load_entry[RECORD_W-1:6], LANE_INDEX};
  assign outer = line[11:6];
  assign inner = line[5:0];
  assign position = load_entry[5:0];
  assign point = corrected_bit(pass_axis, outer, inner, position);
  assign head_next = {
    crossing_first_line(pass_axis, outer, position),
    inner,
    crossing_second_line(pass_axis, inner, position),
    outer,
    cube_bank(point[11:6], point[5:0]),
    cube_address(point[11:6], point[5:0]),
    cube_bit(point[17:12], point[11:6])
  };

  // head request registers
  gated_register #(
    .WIDTH(HEAD_W)
  ) u_head (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(load_head),
    .data_in(head_next),
    .data_out(head_requests)
  );

  assign {first_line, first_coordinate, second_line, second_coordinate,
          flip_bank, flip_address, flip_bit} = head_requests;

  // head state
  assign head_valid_next = load_head || (head_valid && !retire);

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      head_valid <= 1'b0;
      head_pending <= 3'b000;
    end else begin
      head_valid <= head_valid_next;
      if (load_head) begin
        head_pending <= {1'b1, !drop_crossing, !drop_crossing};
      end else begin
        head_pending <= pending_after;
      end
    end
  end

  assign request_valid = head_valid ? head_pending : 3'b000;

  // storage behind the head, one gated entry per slot
  for (genvar slot = 0; slot < STORAGE; slot++) begin : g_slot
    gated_register #(
      .WIDTH(RECORD_W)
    ) u_entry (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .load(store_push && write_pointer == POINTER_W'(slot)),
      .data_in({push_step, push_position}),
      .data_out(storage[slot])
    );
  end

  assign stored_next = stored + (POINTER_W+1)'(store_push) - (POINTER_W+1)'(load_from_storage);

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
    end else begin
      stored <= stored_next;
      if (store_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load_from_storage) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // stall request, registered from the next occupancy
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      nearly_full <= 1'b0;
    end else begin
      nearly_full <= (32'(stored_next) + 32'(head_valid_next)) >= FULL_LEVEL;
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

  // room for every line in flight
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(store_push && 32'(stored) == STORAGE));
    end
  end

  assign busy = head_valid || stored != '0;

endmodule
