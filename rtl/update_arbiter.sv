// Round-robin arbiter of one syndrome bank or flip queue. It picks one of
// the lane requests addressed to its bank, starting after the lane it
// granted last, and registers the winner's payload beside its destination.
// The registered grant goes back to the lanes.
module update_arbiter #(
  parameter int LANES = 32,
  parameter int PAYLOAD_W = 16
) (
  input  logic clk,
  input  logic reset,
  input  logic flush,
  input  logic accept,
  input  logic [LANES-1:0] request,
  input  logic [LANES-1:0][PAYLOAD_W-1:0] request_payload,
  output logic [LANES-1:0] grant,
  output logic [LANES-1:0] grant_registered,
  output logic out_valid,
  output logic [PAYLOAD_W-1:0] out_payload
);

  logic [LANES-1:0] above_last;
  logic [LANES-1:0] preferred;
  logic [LANES-1:0] first_preferred;
  logic [LANES-1:0] first_any;
  logic [LANES-1:0] winner;
  logic [PAYLOAD_W-1:0] selected;

  // Bit i tells whether any bit below i is set. The spread doubles its
  // reach at each level, so the depth grows with log2 of the lanes.
  function automatic logic [LANES-1:0] any_below(input logic [LANES-1:0] value);
    logic [LANES-1:0] spread;
    spread = value << 1;
    for (int reach = 1; reach < LANES; reach = reach * 2) begin
      spread = spread | (spread << reach);
    end
    return spread;
  endfunction

  // lowest request above the last grant, else the lowest
  assign preferred = request & above_last;
  assign first_preferred = preferred & ~any_below(preferred);
  assign first_any = request & ~any_below(request);
  assign winner = preferred != '0 ? first_preferred : first_any;

  // The payload follows the winner whether or not the destination accepts,
  // which keeps the accept signal off the payload path.
  assign grant = accept ? winner : '0;

  always_comb begin
    selected = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected = selected | (winner[lane] ? request_payload[lane] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      above_last <= '0;
    end else if (grant != '0) begin
      above_last <= any_below(grant);
    end
  end

  // winner beside the destination
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      grant_registered <= '0;
      out_valid <= 1'b0;
    end else begin
      grant_registered <= grant;
      out_valid <= grant != '0;
    end
  end

  always_ff @(posedge clk) begin
    out_payload <= selected;
  end

endmodule
