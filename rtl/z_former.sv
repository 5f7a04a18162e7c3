// Z-line syndromes of the cube being decoded. From zload_start the former
// reads four consecutive z of one y-group per cycle, one word from each
// bank, and runs a Horner step on 256 lines at once, highest z first, so
// every step multiplies by a fixed alpha^4. After the sixteen reads of a
// group its 256 syndromes go to the z store as 32 entries in 8 cycles,
// while the next group accumulates. Its data registers sit behind a clock
// gate that opens only while a group is summed or written.
module z_former (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              zload_start,
  input  logic [3:0][255:0] bank_data,
  output logic              z_read,
  output logic [3:0][7:0]   z_address,
  output logic              loading,
  output logic [3:0]        zs_wr_valid,
  output logic [3:0][6:0]   zs_wr_address,
  output logic [3:0][63:0]  zs_wr_data,
  output logic              zload_done
);

  logic [7:0]   read_count;
  logic [3:0]   read_group;
  logic [3:0]   read_step;
  logic         stage_valid [2];
  logic         stage_first [2];
  logic         stage_last [2];
  logic [3:0]   stage_group [2];
  logic         group_end;
  logic         writing;
  logic [2:0]   write_slice;
  logic [3:0]   write_group;
  logic         data_enable;
  logic         data_clk;
  logic [1:0]   rotation;
  logic [3:0]   depth_bits [256];
  logic [6:0]   contribution [256];
  logic [6:0]   syndrome [256];
  logic [6:0]   syndrome_next [256];
  logic [6:0]   hold [7][32];
  logic [6:0]   output_slice [32];

  // multiply by alpha^4 in GF(2^6) with x^6 + x + 1
  function automatic logic [5:0] times_alpha4(input logic [5:0] value);
    logic [5:0] product;
    product = value;
    for (int step = 0; step < 4; step++) begin
      product = {product[4:0], 1'b0} ^ (product[5] ? 6'b000011 : 6'b000000);
    end
    return product;
  endfunction

  // read sequence: group g, z from 60..63 down to 0..3
  assign read_group = read_count[7:4];
  assign read_step = ~read_count[3:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      z_read <= 1'b0;
      read_count <= 8'd0;
    end else if (zload_start) begin
      z_read <= 1'b1;
      read_count <= 8'd0;
    end else if (z_read) begin
      read_count <= read_count + 8'd1;
      if (read_count == 8'd255) begin
        z_read <= 1'b0;
      end
    end
  end

  // bank i holds z = 4 step + ((i - g) mod 4)
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      z_address[bank] = {read_step, 2'(bank) - read_group[1:0], read_group[3:2]};
    end
  end

  // macro, then read register
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid[0] <= 1'b0;
      stage_valid[1] <= 1'b0;
      stage_last[0] <= 1'b0;
      stage_last[1] <= 1'b0;
    end else begin
      stage_valid[0] <= z_read;
      stage_valid[1] <= stage_valid[0];
      stage_last[0] <= z_read && (read_count[3:0] == 4'd15);
      stage_last[1] <= stage_last[0];
    end
  end

  always_ff @(posedge clk) begin
    stage_first[0] <= read_count[3:0] == 4'd0;
    stage_group[0] <= read_group;
    stage_first[1] <= stage_first[0];
    stage_group[1] <= stage_group[0];
  end

  assign group_end = stage_last[1];

  // entry writes, 8 cycles per group
  always_ff @(posedge clk) begin
    if (reset) begin
      writing <= 1'b0;
      write_slice <= 3'd0;
      write_group <= 4'd0;
    end else if (group_end) begin
      writing <= 1'b1;
      write_slice <= 3'd0;
      write_group <= stage_group[1];
    end else if (writing) begin
      write_slice <= write_slice + 3'd1;
      if (write_slice == 3'd7) begin
        writing <= 1'b0;
      end
    end
  end

  assign zload_done = writing && (write_slice == 3'd7) && (write_group == 4'd15);

  always_ff @(posedge clk) begin
    if (reset) begin
      loading <= 1'b0;
    end else if (zload_start) begin
      loading <= 1'b1;
    end else if (zload_done) begin
      loading <= 1'b0;
    end
  end

  // data clock
  assign data_enable = stage_valid[1] || writing;

  clock_gate u_data_gate (
    .clk(clk),
    .enable(data_enable),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  // Horner step on 256 lines; bank (g + j) mod 4 holds z offset j
  assign rotation = stage_group[1][1:0];

  always_comb begin
    for (int line = 0; line < 256; line++) begin
      for (int offset = 0; offset < 4; offset++) begin
        depth_bits[line][offset] = bank_data[2'(offset) + rotation][line];
      end
    end
  end

  // z = 63 is the parity position and adds no BCH term
  always_comb begin
    for (int line = 0; line < 256; line++) begin
      contribution[line] = {^depth_bits[line], 2'b00, depth_bits[line][3] && !stage_first[1], depth_bits[line][2:0]};
      syndrome_next[line] = stage_first[1] ? 7'b0 : {syndrome[line][6], times_alpha4(syndrome[line][5:0])};
      syndrome_next[line] = syndrome_next[line] ^ contribution[line];
    end
  end

  always_ff @(posedge data_clk) begin
    syndrome <= syndrome_next;
  end

  // 32 lines per write, the rest held and shifted down
  always_ff @(posedge data_clk) begin
    if (group_end) begin
      for (int line = 0; line < 32; line++) begin
        output_slice[line] <= syndrome_next[line];
      end
      for (int slice = 0; slice < 7; slice++) begin
        for (int line = 0; line < 32; line++) begin
          hold[slice][line] <= syndrome_next[32 * (slice + 1) + line];
        end
      end
    end else begin
      output_slice <= hold[0];
      for (int slice = 0; slice < 6; slice++) begin
        hold[slice] <= hold[slice + 1];
      end
    end
  end

  // entry of 8 lines per bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      zs_wr_valid[bank] = writing;
      zs_wr_address[bank] = {write_group, write_slice};
      for (int slot = 0; slot < 8; slot++) begin
        zs_wr_data[bank][8 * slot +: 8] = {1'b0, output_slice[8 * bank + slot]};
      end
    end
  end

endmodule
