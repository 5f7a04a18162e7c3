// Carries a configuration value from pclk to the core clock with a
// two-phase request and acknowledge. A write, or a reset on the pclk side,
// marks the value pending; it is launched when no transfer is in flight and
// held until the acknowledge returns, and the core side takes it when the
// synchronised request toggles.
module config_handshake #(
  parameter int WIDTH = 4,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             pclk,
  input  logic             pclk_side_reset,
  input  logic [WIDTH-1:0] value,
  input  logic             value_written,
  output logic             busy,
  input  logic             clk,
  input  logic             clk_side_reset,
  output logic [WIDTH-1:0] core_value
);

  logic             pending;
  logic             request;
  logic [WIDTH-1:0] held_value;
  logic             acknowledge;
  logic             launch;
  logic             request_synchronised;
  logic             request_taken;

  // pclk side
  assign launch = pending & (request == acknowledge);

  // Pending is set in reset, so the value is sent again after either
  // domain's reset and the core never keeps its reset value behind a
  // register that says otherwise.
  always_ff @(posedge pclk) begin
    if (pclk_side_reset) begin
      pending <= 1'b1;
      request <= 1'b0;
      held_value <= RESET_VALUE;
    end else begin
      if (value_written) begin
        pending <= 1'b1;
      end else if (launch) begin
        pending <= 1'b0;
      end

      if (launch) begin
        request <= ~request;
        held_value <= value;
      end
    end
  end

  assign busy = pending | (request != acknowledge);

  // request into the core domain
  sync_bit u_request_sync (
    .clk(clk),
    .reset(clk_side_reset),
    .async_in(request),
    .sync_out(request_synchronised)
  );

  always_ff @(posedge clk) begin
    if (clk_side_reset) begin
      request_taken <= 1'b0;
      core_value <= RESET_VALUE;
    end else if (request_synchronised != request_taken) begin
      request_taken <= request_synchronised;
      core_value <= held_value;
    end
  end

  // acknowledge back to pclk
  sync_bit u_acknowledge_sync (
    .clk(pclk),
    .reset(pclk_side_reset),
    .async_in(request_taken),
    .sync_out(acknowledge)
  );

endmodule
