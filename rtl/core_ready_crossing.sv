// Core-ready level: high on the core clock once its reset has ended, read on pclk
module core_ready_crossing (
  input  logic clk,
  input  logic reset,
  input  logic pclk,
  input  logic pclk_side_reset,
  output logic core_ready
);

  logic core_running;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  sync_bit u_ready_sync (
    .clk(pclk),
    .reset(pclk_side_reset),
    .async_in(core_running),
    .sync_out(core_ready)
  );

endmodule
