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
  localparam int GROUP = 16;
  localparam int GROUPS = (DEPTH + GROUP - 1) / GROUP;
  localparam logic [7:0] LAST_SLOT = 8'(DEPTH - 1);
  localparam logic [7:0] SPACE_LEVEL = 8'(DEPTH - 2);

  logic [15:0] storage [DEPTH];
  logic [15:0] group_word [GROUPS];
  logic [15:0] head_flip;
  logic [7:0] head;
  logic [7:0] commit_pointer;
  logic [7:0] tail;
  logic [7:0] committed;
  logic [7:0] stored;
  logic holds_uncommitted;
  logic [7:0] tail_after_push;
  logic [7:0] stored_pushed;
  logic [7:0] committed_kept;
  logic [7:0] stored_kept;
  logic uncommitted_next;
  logic push;
  logic take;
  logic reload;
  logic reload_ready;
  logic head_settled;
  logic push_at_offset;
  logic flip_valid_next;
  logic commit_all;

  assign push = push_valid && !drop;
  assign take = flip_valid && flip_ready;
  assign commit_all = commit || commit_through;
  assign tail_after_push = !push ? tail : (tail == LAST_SLOT ? 8'd0 : tail + 8'd1);

  // The head is read through a registered first level, so a flip can
  // leave only when the head has stood still for a cycle. The applier
  // takes a flip at most every other cycle, so this costs no rate.
  assign reload_ready = committed != 8'd0 && head_settled;
  assign reload = reload_ready && (!flip_valid || take);
  assign flip_valid_next = reload || (flip_valid && !take);

  // Counts before this cycle's reload: flips in storage, and those of
  // them committed. The take from the applier arrives late, so it only
  // selects between results formed from registers.
  assign stored_pushed = stored + 8'(push);
  assign stored_kept = drop ? committed : stored_pushed;
  assign committed_kept = (!drop && commit_all) ? stored_pushed : committed;
  assign uncommitted_next = !drop && !commit_all && (holds_uncommitted || push);

  always_ff @(posedge clk) begin
    if (reset) begin
      committed <= 8'd0;
      stored <= 8'd0;
      holds_uncommitted <= 1'b0;
      occupancy <= 8'd0;
      space <= 1'b0;
      stuck <= 1'b0;
    end else begin
      committed <= reload ? committed_kept - 8'd1 : committed_kept;
      stored <= reload ? stored_kept - 8'd1 : stored_kept;
      holds_uncommitted <= uncommitted_next;
      occupancy <= (flip_valid && !take) ? stored_kept + 8'd1 : stored_kept;
      space <= reload ? stored_kept <= SPACE_LEVEL + 8'd1 : stored_kept <= SPACE_LEVEL;
      stuck <= uncommitted_next && (reload ? stored_kept > SPACE_LEVEL + 8'd1 : stored_kept > SPACE_LEVEL);
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 8'd0;
      commit_pointer <= 8'd0;
      tail <= 8'd0;
      head_settled <= 1'b0;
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
      head_settled <= !reload;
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

  // Assertions judge nothing before reset has acted. The flag takes an
  // initial value instead of a reset because it must be known before the
  // first reset, and synthesis drops it because only assertions read it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // the arbiter grants only into space
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(push && 32'(stored) == DEPTH));
    end
  end

  // First read level: the head's offset in every group of slots. A flip
  // written in this cycle at that offset is taken from the push, so that a
  // flip committed as it enters leaves as early as before.
  assign push_at_offset = push && tail[3:0] == head[3:0];

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_word[group] <= 16'd0;
      for (int offset = 0; offset < GROUP; offset++) begin
        if (GROUP * group + offset < DEPTH && head[3:0] == 4'(offset)) begin
          group_word[group] <= storage[GROUP * group + offset];
        end
      end
      if (push_at_offset && tail[7:4] == 4'(group)) begin
        group_word[group] <= push_flip;
      end
    end
  end

  // second read level: the head's group
  always_comb begin
    head_flip = 16'd0;
    for (int group = 0; group < GROUPS; group++) begin
      if (head[7:4] == 4'(group)) begin
        head_flip = group_word[group];
      end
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

  always_ff @(posedge clk) begin
    if (reload) begin
      {flip_address, flip_bit} <= head_flip;
    end
  end

endmodule
