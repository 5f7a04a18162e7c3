// One decode-syndrome bank: the 128 x 64 register file with its lane read
// register, zeroing write-back, load path and crossing-update
// read-modify-write. The read-modify-write runs in one cycle from the
// array's read data to its write port. An update to the entry written in
// the cycle before takes the forwarded entry, because the array still
// returns the old one on that edge.
module syndrome_bank
  import fec3d_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic flush,

  // lane read
  input  logic read_valid,
  input  logic [6:0] read_address,
  output logic [63:0] read_data,

  // crossing update, {address, slot, coordinate}
  input  logic update_mode,
  input  logic update_valid,
  input  logic [15:0] update_payload,

  // zeroing write-back of corrected lines
  input  logic writeback_valid,
  input  logic [6:0] writeback_address,
  input  logic [7:0] writeback_slots,

  // load path
  input  logic load_valid,
  input  logic [6:0] load_address,
  input  logic [63:0] load_data,

  // parity turns of updated lines
  output logic parity_rise,
  output logic parity_fall,

  output logic busy
);

  logic [6:0] update_address;
  logic [63:0] array_read_data;
  logic [6:0] array_read_address;
  logic array_read_enable;
  logic read_pending;
  logic modify_valid;
  logic [6:0] modify_address;
  logic [2:0] modify_slot;
  logic [5:0] modify_coordinate;
  logic modify_forward;
  logic [63:0] modify_mask;
  logic [63:0] old_entry;
  logic old_parity;
  logic [63:0] modified_entry;
  logic [63:0] last_entry;
  logic write_enable;
  logic [6:0] write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign update_address = update_payload[15:9];

  // read port: lanes in the pass axis, updates in the crossing axes
  assign array_read_address = update_mode ? update_address : read_address;
  assign array_read_enable = update_mode ? update_valid : read_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid && !update_mode;
    end
  end

  gated_register #(
    .WIDTH(64)
  ) u_read_data (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(read_pending),
    .data_in(array_read_data),
    .data_out(read_data)
  );

  // modify stage
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      modify_valid <= 1'b0;
    end else begin
      modify_valid <= update_mode && update_valid;
    end
  end

  always_ff @(posedge clk) begin
    modify_address <= update_address;
    modify_slot <= update_payload[8:6];
    modify_coordinate <= update_payload[5:0];
    modify_forward <= update_valid && modify_valid && update_address == modify_address;
  end

  assign modify_mask = {56'd0, bch_column(modify_coordinate)} << {modify_slot, 3'b000};
  assign old_entry = modify_forward ? last_entry : array_read_data;
  assign modified_entry = old_entry ^ modify_mask;

  // Every column has bit 6 set, so each update turns the line's parity.
  assign old_parity = old_entry[{modify_slot, 3'd6}];

  always_ff @(posedge clk) begin
    if (reset) begin
      parity_rise <= 1'b0;
      parity_fall <= 1'b0;
    end else begin
      parity_rise <= modify_valid && !old_parity;
      parity_fall <= modify_valid && old_parity;
    end
  end

  gated_register #(
    .WIDTH(64)
  ) u_last_entry (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(modify_valid),
    .data_in(modified_entry),
    .data_out(last_entry)
  );

  // write port
  assign write_enable = modify_valid || writeback_valid || load_valid;

  always_comb begin
    write_address = writeback_address;
    write_data = '0;
    write_mask = '0;
    for (int slot = 0; slot < 8; slot++) begin
      write_mask[8*slot +: 8] = {8{writeback_slots[slot]}};
    end
    if (load_valid) begin
      write_address = load_address;
      write_data = load_data;
      write_mask = '1;
    end
    if (modify_valid) begin
      write_address = modify_address;
      write_data = modified_entry;
      write_mask = '1;
    end
  end

  fakeregfile_128x64 u_array (
    .rdata_out(array_read_data),
    .raddr_in(array_read_address),
    .ren_in(array_read_enable),
    .rclk(clk),
    .wdata_in(write_data),
    .waddr_in(write_address),
    .wen_in(write_enable),
    .wmask_in(write_mask),
    .wclk(clk)
  );

  // Assertions judge nothing before reset has acted. The flag takes an
  // initial value instead of a reset because it must be known before the
  // first reset, and synthesis drops it because only assertions read it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // one writer per cycle
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (32'(modify_valid) + 32'(writeback_valid) + 32'(load_valid) <= 1);
    end
  end

  assign busy = read_pending || modify_valid || writeback_valid;

endmodule
