// Input stage of the cube path. The port registers feed the framing check,
// which takes the 2,048 words of a cube from in_start and drops a partial
// cube on a gap or an early in_start. Accepted words form the x-line and
// y-line syndromes, written to the arriving stores one word per eight
// cycles each, and are packed in pairs into the fill register, which holds
// each pair for two cycles so that the cube store can delay its write.
module input_stage (
  input  logic             clk,
  input  logic             reset,

  // input port
  input  logic             in_valid,
  input  logic             in_start,
  input  logic [127:0]     in_data,

  // fill register
  output logic             fill_valid,
  output logic             fill_buffer,
  output logic [1:0]       fill_bank,
  output logic [7:0]       fill_address,
  output logic [255:0]     fill_data,

  // cube events
  output logic             cube_ready,
  output logic             cube_buffer,
  output logic             cube_accepted,
  output logic             framing_error,

  // copy to the decode stores
  input  logic             xy_free,
  input  logic             copy_ack,
  output logic             copy_done,
  output logic [3:0]       xs_wr_valid,
  output logic [3:0][6:0]  xs_wr_address,
  output logic [3:0][63:0] xs_wr_data,
  output logic [3:0]       ys_wr_valid,
  output logic [3:0][6:0]  ys_wr_address,
  output logic [3:0][63:0] ys_wr_data
);

  // cube_ready follows the last word on the port by this many cycles
  localparam int FILL_TO_READY = 3;

  logic         port_live;
  logic         port_valid;
  logic         port_start;
  logic [127:0] port_data;
  logic         receiving;
  logic [10:0]  word_count;
  logic         start_word;
  logic         next_word;
  logic         accept;
  logic         drop;
  logic         last_word;
  logic [10:0]  word_index;
  logic [9:0]   pair_index;
  logic         fill_side;
  logic [FILL_TO_READY-2:0] ready_pipe;
  logic [127:0] low_half;
  logic [6:0]   x_low_syndrome;
  logic [6:0]   x_high_syndrome;
  logic [6:0]   x_collect [16];
  logic         x_write;
  logic [7:0]   x_write_address;
  logic [127:0] x_write_data;
  logic         y_write;
  logic [7:0]   y_write_address;
  logic [127:0] y_write_data;
  logic         y_write_latest;
  logic         copy_read;
  logic [7:0]   copy_address;
  logic [127:0] x_read_data;
  logic [127:0] y_read_data;

  // The port registers take the pins with no gate in front. A word seen
  // in the last cycle of reset is dropped by port_live instead.
  always_ff @(posedge clk) begin
    port_valid <= in_valid;
    port_start <= in_start;
    port_data <= in_data;
  end

  always_ff @(posedge clk) begin
    port_live <= !reset;
  end

  // framing
  assign start_word = port_live && port_valid && port_start;
  assign next_word = port_live && port_valid && !port_start && receiving;
  assign accept = start_word || next_word;
  assign drop = receiving && (!port_valid || port_start);
  assign word_index = start_word ? 11'd0 : word_count;
  assign last_word = next_word && (word_count == 11'(fec3d_pkg::CUBE_WORDS - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      receiving <= 1'b0;
      word_count <= 11'd0;
    end else begin
      receiving <= accept && !last_word;
      if (accept) begin
        word_count <= word_index + 11'd1;
      end
    end
  end

  // cube events
  always_ff @(posedge clk) begin
    if (reset) begin
      framing_error <= 1'b0;
      ready_pipe <= '0;
      fill_side <= 1'b0;
      cube_buffer <= 1'b0;
    end else begin
      framing_error <= drop;
      ready_pipe <= {ready_pipe[FILL_TO_READY-3:0], last_word};
      if (last_word) begin
        fill_side <= !fill_side;
        cube_buffer <= fill_side;
      end
    end
  end

  assign cube_ready = ready_pipe[FILL_TO_READY-2];
  assign cube_accepted = cube_ready;

  // fill packing
  assign pair_index = word_index[10:1];

  always_ff @(posedge clk) begin
    if (accept && !word_index[0]) begin
      low_half <= port_data;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && word_index[0]) begin
      fill_data <= {port_data, low_half};
      fill_buffer <= fill_side;
      fill_bank <= fec3d_pkg::cube_bank({pair_index[3:0], 2'b00}, pair_index[9:4]);
      fill_address <= fec3d_pkg::cube_address({pair_index[3:0], 2'b00}, pair_index[9:4]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= accept && word_index[0];
    end
  end

  // x-line syndromes, rows 2p and 2p+1
  line_syndrome u_x_low (
    .line(port_data[63:0]),
    .syndrome(x_low_syndrome)
  );

  line_syndrome u_x_high (
    .line(port_data[127:64]),
    .syndrome(x_high_syndrome)
  );

  // eight words shift in, the first one ends in slots 0 and 1
  always_ff @(posedge clk) begin
    if (accept) begin
      for (int slot = 0; slot < 14; slot++) begin
        x_collect[slot] <= x_collect[slot + 2];
      end
      x_collect[14] <= x_low_syndrome;
      x_collect[15] <= x_high_syndrome;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      x_write <= 1'b0;
    end else begin
      x_write <= accept && (word_index[2:0] == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (accept && (word_index[2:0] == 3'd7)) begin
      x_write_address <= word_index[10:3];
    end
  end

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      x_write_data[8 * slot +: 8] = {1'b0, x_collect[slot]};
    end
  end

  // y-line syndromes
  y_line_former u_y_lines (
    .clk(clk),
    .reset(reset),
    .accept(accept),
    .cube_start(start_word),
    .cube_drop(drop),
    .word_index(word_index),
    .word(port_data),
    .store_write(y_write),
    .store_address(y_write_address),
    .store_data(y_write_data),
    .store_latest(y_write_latest)
  );

  // arriving stores
  arrival_store u_x_store (
    .clk(clk),
    .reset(reset),
    .write(x_write),
    .write_address(x_write_address),
    .write_data(x_write_data),
    .read(copy_read),
    .read_address(copy_address),
    .read_data(x_read_data)
  );

  arrival_store u_y_store (
    .clk(clk),
    .reset(reset),
    .write(y_write),
    .write_address(y_write_address),
    .write_data(y_write_data),
    .read(copy_read),
    .read_address(copy_address),
    .read_data(y_read_data)
  );

  // copy to the decode stores
  copy_engine u_copy (
    .clk(clk),
    .reset(reset),
    .xy_free(xy_free),
    .copy_ack(copy_ack),
    .cube_start(start_word),
    .cube_drop(drop),
    .x_write(x_write),
    .y_write(y_write),
    .y_write_address(y_write_address),
    .y_write_latest(y_write_latest),
    .x_read_data(x_read_data),
    .y_read_data(y_read_data),
    .copy_read(copy_read),
    .copy_address(copy_address),
    .copy_done(copy_done),
    .xs_wr_valid(xs_wr_valid),
    .xs_wr_address(xs_wr_address),
    .xs_wr_data(xs_wr_data),
    .ys_wr_valid(ys_wr_valid),
    .ys_wr_address(ys_wr_address),
    .ys_wr_data(ys_wr_data)
  );

endmodule
