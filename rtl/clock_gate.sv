// Clock gate: the domain's reset opens the gate so that gated flops see it
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  logic open_gate;

  assign open_gate = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(open_gate),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
