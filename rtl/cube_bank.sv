// One cube bank: a fakeram7_256x256 with its port mux and read register.
// A flip reads the word in one cycle and writes it back with the bit
// inverted in the next, straight from the macro's read data, because a
// register there would let a second flip to the word read the old value.
module cube_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         decode_role,
  input  logic         fill_request,
  input  logic         fill_retry,
  input  logic [7:0]   fill_address,
  input  logic [255:0] fill_data,
  input  logic         drain_read,
  input  logic [7:0]   drain_address,
  input  logic         z_read,
  input  logic [7:0]   z_address,
  input  logic         flip_read,
  input  logic         flip_write,
  input  logic [7:0]   flip_address,
  input  logic [7:0]   flip_bit,
  output logic [255:0] read_data
);

  logic         fill_write;
  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [255:0] write_data;
  logic [255:0] macro_data;
  logic [255:0] flip_mask;

  // A fill request that meets a drain read waits for its retry in the
  // next cycle. The address follows the drain and the buffer's role, so
  // the wait is not on the address path. A buffer keeps its decode role
  // until the next cube is ready, and its drain starts before that.
  assign fill_write = (fill_request && !drain_read) || fill_retry;
  assign enable = fill_write || drain_read || z_read || flip_read || flip_write;
  assign write = fill_write || flip_write;

  always_comb begin
    if (drain_read) begin
      address = drain_address;
    end else if (!decode_role) begin
      address = fill_address;
    end else if (z_read) begin
      address = z_address;
    end else begin
      address = flip_address;
    end
  end

  // flip read-modify-write
  assign flip_mask = 256'(1) << flip_bit;
  assign write_data = flip_write ? (macro_data ^ flip_mask) : fill_data;

  fakeram7_256x256 u_macro (
    .rd_out(macro_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

  // one access per cycle, each from its own role
  single_access: assert property (@(posedge clk) disable iff (reset)
    (3'(fill_write) + 3'(drain_read) + 3'(z_read) + 3'(flip_read) + 3'(flip_write)) <= 3'd1);
  role_access: assert property (@(posedge clk) disable iff (reset)
    decode_role ? !(fill_request || fill_retry) : !(z_read || flip_read || flip_write));

endmodule
