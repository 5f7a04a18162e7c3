// Register that loads through its own clock gate instead of a hold
// multiplexer. It has no reset; the gate opens during reset, so the
// register simply follows its input then.
module gated_register #(
  parameter int WIDTH = 16
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic load,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic load_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    data_out <= data_in;
  end

endmodule
