// Output stage: drains the decoded cube from the cycle after window_end,
// one cube word every other cycle, and sends it in input order as two
// port words. The first word carries out_start and the cube's pass count
// and overrun flag, which stay on the ports until the next cube starts.
// The output registers sit behind a clock gate that opens while words
// arrive and for the cycle that clears out_valid.
module output_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // cube being decoded and its result
  input  logic         cube_ready,
  input  logic         cube_buffer,
  input  logic         window_end,
  input  logic [3:0]   cube_passes,
  input  logic         cube_overrun,

  // drain reads, requested for the next cycle
  output logic         drain_read,
  output logic         drain_buffer,
  output logic [1:0]   drain_bank,
  output logic [7:0]   drain_address,
  input  logic [255:0] drain_data,

  // output port
  output logic         out_valid,
  output logic         out_start,
  output logic [127:0] out_data,
  output logic         out_overrun,
  output logic [3:0]   out_passes
);

  logic         decode_buffer;
  logic         draining;
  logic         request_now;
  logic [9:0]   next_pair;
  logic         held_buffer;
  logic [1:0]   held_bank;
  logic [7:0]   held_address;
  logic [3:0]   read_delay;
  logic [2:0]   first_delay;
  logic         capture_low;
  logic         capture_high;
  logic [3:0]   result_passes;
  logic         result_overrun;
  logic         output_enable;
  logic         output_clk;
  logic [127:0] high_half;

  // buffer of the cube in its window
  always_ff @(posedge clk) begin
    if (reset) begin
      decode_buffer <= 1'b0;
    end else if (cube_ready) begin
      decode_buffer <= cube_buffer;
    end
  end

  // Drain reads are requested a cycle ahead: pair 0 in the cycle of
  // window_end, pair p at window_end + 2p, each read in the next cycle.
  // Between drains the held bank and address are those of pair 0.
  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 1'b0;
      request_now <= 1'b0;
      next_pair <= 10'd0;
      held_buffer <= 1'b0;
      held_bank <= 2'd0;
      held_address <= 8'd0;
    end else if (window_end) begin
      draining <= 1'b1;
      request_now <= 1'b0;
      next_pair <= 10'd1;
      held_buffer <= decode_buffer;
    end else if (draining) begin
      request_now <= !request_now;
      if (!request_now) begin
        held_bank <= fec3d_pkg::cube_bank({next_pair[3:0], 2'b00}, next_pair[9:4]);
        held_address <= fec3d_pkg::cube_address({next_pair[3:0], 2'b00}, next_pair[9:4]);
      end else begin
        next_pair <= next_pair + 10'd1;
        if (next_pair == 10'd1023) begin
          draining <= 1'b0;
          held_bank <= 2'd0;
          held_address <= 8'd0;
        end
      end
    end
  end

  assign drain_read = window_end || request_now;
  assign drain_buffer = draining ? held_buffer : decode_buffer;
  assign drain_bank = held_bank;
  assign drain_address = held_address;

  // result of the cube, held until its first word
  always_ff @(posedge clk) begin
    if (reset) begin
      result_passes <= 4'd0;
      result_overrun <= 1'b0;
    end else if (window_end) begin
      result_passes <= cube_passes;
      result_overrun <= cube_overrun;
    end
  end

  // read data is selected two cycles after the read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_delay <= 4'd0;
      first_delay <= 3'd0;
    end else begin
      read_delay <= {read_delay[2:0], drain_read};
      first_delay <= {first_delay[1:0], window_end};
    end
  end

  assign capture_low = read_delay[2];
  assign capture_high = read_delay[3];

  // output registers
  assign output_enable = capture_low || capture_high || out_valid;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_enable),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_data <= 128'b0;
      out_passes <= 4'd0;
      out_overrun <= 1'b0;
    end else if (capture_low) begin
      out_valid <= 1'b1;
      out_start <= first_delay[2];
      out_data <= drain_data[127:0];
      if (first_delay[2]) begin
        out_passes <= result_passes;
        out_overrun <= result_overrun;
      end
    end else if (capture_high) begin
      out_valid <= 1'b1;
      out_start <= 1'b0;
      out_data <= high_half;
    end else begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_data <= 128'b0;
    end
  end

  always_ff @(posedge output_clk) begin
    if (capture_low) begin
      high_half <= drain_data[255:128];
    end
  end

endmodule
