// One cube bank: a fakeram7_256x256 with its port register and read
// register. Every access is requested one cycle ahead, so that chip
// enable, write enable and address come straight from registers. A flip
// reads the word in one cycle and writes it back with the bit inverted in
// the next, straight from the macro's read data, because a register there
// would let a second flip to the word read the old value.
module cube_bank (
  input  logic         clk,
  input  logic         reset,

  // requests for the next cycle
  input  logic         decode_role,
  input  logic         fill_request,
  input  logic [7:0]   fill_address,
  input  logic         drain_read,
  input  logic [7:0]   drain_address,
  input  logic         z_read,
  input  logic         flip_read,
  input  logic         flip_write,
  input  logic [7:0]   decode_address,

  // data of this cycle's write
  input  logic [255:0] fill_data,
  input  logic [15:0]  flip_group,
  input  logic [15:0]  flip_offset,
  output logic [255:0] read_data
);

  logic         fill_waiting;
  logic         fill_write;
  logic         fill_enable;
  logic [7:0]   address;
  logic         port_enable;
  logic         port_write;
  logic         port_flip;
  logic [7:0]   port_address;
  logic [255:0] write_data;
  logic [255:0] macro_data;
  logic [255:0] flip_mask;

  // A fill that meets a drain read waits one cycle. The fill data is held
  // for two cycles and the drain reads every other cycle, so the wait
  // always ends in a write.
  assign fill_write = (fill_request && !drain_read) || fill_waiting;

  // The drain reads a buffer from the end of its window, while it still
  // has the decode role until the next cube is ready, so the drain goes
  // first. The other requests come only to the buffer of their role.
  assign fill_enable = fill_request || fill_waiting;

  always_comb begin
    if (drain_read) begin
      address = drain_address;
    end else if (fill_enable) begin
      address = fill_address;
    end else begin
      address = decode_address;
    end
  end

  // port register
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_waiting <= 1'b0;
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_flip <= 1'b0;
    end else begin
      fill_waiting <= fill_request && drain_read;
      port_enable <= drain_read || fill_enable || z_read || flip_read || flip_write;
      port_write <= fill_write || flip_write;
      port_flip <= flip_write;
    end
  end

  always_ff @(posedge clk) begin
    port_address <= address;
  end

  // flip read-modify-write
  always_comb begin
    for (int position = 0; position < 256; position++) begin
      flip_mask[position] = flip_group[position / 16] && flip_offset[position % 16];
    end
  end

  assign write_data = port_flip ? (macro_data ^ flip_mask) : fill_data;

  fakeram7_256x256 u_macro (
    .rd_out(macro_data),
    .addr_in(port_address),
    .we_in(port_write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(port_enable)
  );

  always_ff @(posedge clk) begin
    read_data <= macro_data;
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

  // one access per cycle, each from its own role
  single_access: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    (3'(fill_write) + 3'(drain_read) + 3'(z_read) + 3'(flip_read) + 3'(flip_write)) <= 3'd1);
  role_access: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    decode_role ? !fill_enable : !(z_read || flip_read || flip_write));

endmodule
