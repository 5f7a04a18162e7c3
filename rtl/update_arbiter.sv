// Round-robin arbiter of one syndrome bank or flip queue. It picks one of
// the lane requests addressed to its bank, starting after the lane it
// granted last, and registers the winner's payload beside its destination.
// The registered grant goes back to the lanes.
module update_arbiter #(
  parameter int LANES = 32,
  parameter int BANK = 0,
  parameter int PAYLOAD_W = 16
) (
  input  logic clk,
  input  logic reset,
  input  logic flush,
  input  logic accept,
  input  logic [LANES-1:0] request_valid,
  input  logic [LANES-1:0][1:0] request_bank,
  input  logic [LANES-1:0][PAYLOAD_W-1:0] request_payload,
  output logic [LANES-1:0] grant,
  output logic [LANES-1:0] grant_registered,
  output logic out_valid,
  output logic [PAYLOAD_W-1:0] out_payload
);

  localparam logic [1:0] BANK_INDEX = 2'(BANK);

  logic [LANES-1:0] eligible;
  logic [LANES-1:0] above_last;
  logic [LANES-1:0] preferred;
  logic [LANES-1:0] candidates;
  logic [PAYLOAD_W-1:0] selected;

  // requests for this bank
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      eligible[lane] = accept && request_valid[lane] && request_bank[lane] == BANK_INDEX;
    end
  end

  // lowest request above the last grant, else the lowest
  assign preferred = eligible & above_last;
  assign candidates = preferred != '0 ? preferred : eligible;
  assign grant = candidates & (~candidates + 1'b1);

  always_comb begin
    selected = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected = selected | (grant[lane] ? request_payload[lane] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      above_last <= '0;
    end else if (grant != '0) begin
      above_last <= ~((grant << 1) - 1'b1);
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
