// Flip queue of one cube bank. Flips enter at the tail uncommitted; a
// commit moves the commit pointer to the tail, and a drop moves the tail
// back to it. Only committed flips leave, through the output register at
// the head, to the bank's flip applier. Each entry loads on its own gated
// clock, which costs far fewer cells than a hold multiplexer per bit.
module flip_queue
  import fec3d_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic drop,
  input  logic commit,
  input  logic commit_through,
  input  logic push_valid,
  input  logic [15:0] push_flip,
  output logic space,
  output logic stuck,
  output logic [7:0] occupancy,
  input  logic flip_ready,
  output logic flip_valid,
  output logic [7:0] flip_address,
  output logic [7:0] flip_bit
);

  localparam int DEPTH = FLIPQ_DEPTH;
  localparam logic [7:0] LAST_SLOT = 8'(DEPTH - 1);
  localparam logic [7:0] SPACE_LEVEL = 8'(DEPTH - 2);

  logic [15:0] storage [DEPTH];
  logic [15:0] head_flip;
  logic [7:0] head;
  logic [7:0] commit_pointer;
  logic [7:0] tail;
  logic [7:0] committed;
  logic [7:0] uncommitted;
  logic [7:0] tail_after_push;
  logic [7:0] committed_next;
  logic [7:0] uncommitted_next;
  logic [7:0] stored_next;
  logic push;
  logic take;
  logic reload;
  logic flip_valid_next;
  logic commit_all;

  assign push = push_valid && !drop;
  assign take = flip_valid && flip_ready;
  assign reload = (!flip_valid || take) && committed != 8'd0;
  assign commit_all = commit || commit_through;
  assign tail_after_push = !push ? tail : (tail == LAST_SLOT ? 8'd0 : tail + 8'd1);

  // counts
  always_comb begin
    committed_next = committed - 8'(reload);
    uncommitted_next = uncommitted + 8'(push);
    if (drop) begin
      uncommitted_next = 8'd0;
    end else if (commit_all) begin
      committed_next = committed_next + uncommitted_next;
      uncommitted_next = 8'd0;
    end
  end

  assign stored_next = committed_next + uncommitted_next;
  assign flip_valid_next = reload || (flip_valid && !take);

  always_ff @(posedge clk) begin
    if (reset) begin
      committed <= 8'd0;
      uncommitted <= 8'd0;
      occupancy <= 8'd0;
      space <= 1'b0;
      stuck <= 1'b0;
    end else begin
      committed <= committed_next;
      uncommitted <= uncommitted_next;
      occupancy <= stored_next + 8'(flip_valid_next);
      space <= stored_next <= SPACE_LEVEL;
      stuck <= stored_next > SPACE_LEVEL && uncommitted_next != 8'd0;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 8'd0;
      commit_pointer <= 8'd0;
      tail <= 8'd0;
    end else begin
      if (reload) begin
        head <= head == LAST_SLOT ? 8'd0 : head + 8'd1;
      end
      if (drop) begin
        tail <= commit_pointer;
      end else begin
        tail <= tail_after_push;
      end
      if (!drop && commit_all) begin
        commit_pointer <= tail_after_push;
      end
    end
  end

  // storage, one gated entry per slot
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    gated_register #(
      .WIDTH(16)
    ) u_entry (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .load(push && tail == 8'(slot)),
      .data_in(push_flip),
      .data_out(storage[slot])
    );
  end

  // the arbiter grants only into space
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && 32'(committed) + 32'(uncommitted) == DEPTH));
    end
  end

  // head output register
  always_ff @(posedge clk) begin
    if (reset) begin
      flip_valid <= 1'b0;
    end else begin
      flip_valid <= flip_valid_next;
    end
  end

  always_comb begin
    head_flip = 16'd0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (head == 8'(slot)) begin
        head_flip = storage[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reload) begin
      {flip_address, flip_bit} <= head_flip;
    end
  end

endmodule
