// Y-line syndromes of the arriving cube. Each accepted word adds its two
// rows to the 64 accumulators of the current plane. A finished plane moves
// to the holding register, which writes its four words to the y store one
// every eight cycles, in the same slot as the x-store writes. The holding
// register remembers whether it belongs to the latest cube started, so that
// a dropped cube's pending words are cancelled and never counted.
module y_line_former (
  input  logic         clk,
  input  logic         reset,
  input  logic         accept,
  input  logic         cube_start,
  input  logic         cube_drop,
  input  logic [10:0]  word_index,
  input  logic [127:0] word,
  output logic         store_write,
  output logic [7:0]   store_address,
  output logic [127:0] store_data,
  output logic         store_latest
);

  logic [5:0]       row_pair;
  logic             plane_first;
  logic             plane_last;
  logic [6:0]       column_even;
  logic [6:0]       column_odd;
  logic [6:0]       accumulator [64];
  logic [6:0]       accumulator_next [64];
  logic [6:0]       holding [64];
  logic [5:0]       holding_plane;
  logic             holding_busy;
  logic [1:0]       holding_slice;
  logic [2:0]       holding_phase;

  // columns of the word's two rows
  assign row_pair = {word_index[4:0], 1'b0};
  assign plane_first = word_index[4:0] == 5'd0;
  assign plane_last = word_index[4:0] == 5'd31;
  assign column_even = 7'(fec3d_pkg::bch_column(row_pair));
  assign column_odd = 7'(fec3d_pkg::bch_column(row_pair | 6'd1));

  // accumulate one plane
  always_comb begin
    for (int x = 0; x < 64; x++) begin
      accumulator_next[x] = plane_first ? 7'b0 : accumulator[x];
      accumulator_next[x] = accumulator_next[x] ^ ({7{word[x]}} & column_even);
      accumulator_next[x] = accumulator_next[x] ^ ({7{word[64 + x]}} & column_odd);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      accumulator <= accumulator_next;
    end
  end

  // holding register
  always_ff @(posedge clk) begin
    if (accept && plane_last) begin
      holding <= accumulator_next;
      holding_plane <= word_index[10:5];
    end
  end

  assign store_write = holding_busy && (holding_phase == 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      holding_busy <= 1'b0;
      holding_slice <= 2'd0;
      holding_phase <= 3'd0;
      store_latest <= 1'b0;
    end else if (accept && plane_last) begin
      holding_busy <= 1'b1;
      holding_slice <= 2'd0;
      holding_phase <= 3'd0;
      store_latest <= 1'b1;
    end else begin
      // a dropped cube's pending words are never written
      if (cube_drop && store_latest) begin
        holding_busy <= 1'b0;
      end else if (store_write && (holding_slice == 2'd3)) begin
        holding_busy <= 1'b0;
      end

      if (store_write) begin
        holding_slice <= holding_slice + 2'd1;
      end

      if (holding_busy) begin
        holding_phase <= holding_phase + 3'd1;
      end

      if (cube_start) begin
        store_latest <= 1'b0;
      end
    end
  end

  // one store word: 16 lines of x[5:4] = slice
  assign store_address = {holding_plane, holding_slice};

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      store_data[8 * slot +: 8] = {1'b0, holding[{holding_slice, 4'(slot)}]};
    end
  end

endmodule
