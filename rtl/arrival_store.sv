// Arriving-syndrome store: one fakeram_256x128 with its port mux and read register
module arrival_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  logic         enable;
  logic [7:0]   address;
  logic [127:0] macro_data;

  assign enable = write | read;
  assign address = write ? write_address : read_address;

  fakeram_256x128 u_macro (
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

  // Assertions judge nothing before reset has acted. The flag takes an
  // initial value instead of a reset because it must be known before the
  // first reset, and synthesis drops it because only assertions read it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // one access per cycle
  single_access: assert property (@(posedge clk) disable iff (reset || !reset_seen) !(write && read));

endmodule
