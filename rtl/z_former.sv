// Z-line syndromes of the cube being decoded. From load_start the former
// reads four consecutive z of one y-group per cycle, one word from each
// bank, and runs a Horner step on 256 lines at once, highest z first, so
// every step multiplies by a fixed alpha^4. The words are first put in z
// order into a depth register, so the long wires from the banks end in a
// register and the step and the hold load have a cycle of their own. After
// the sixteen reads of a group its 256 syndromes go to the z store as 32
// entries in 8 cycles, while the next group accumulates.
module z_former (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   load_start,
  input  logic                   decode_buffer,
  input  logic [1:0][3:0][255:0] bank_data,
  output logic                   z_read,
  output logic [3:0][7:0]        z_address,
  output logic                   loading_next,
  output logic [3:0]             zs_wr_valid,
  output logic [3:0][6:0]        zs_wr_address,
  output logic [3:0][63:0]       zs_wr_data,
  output logic                   zload_done
);

  logic         reading;
  logic [7:0]   read_count;
  logic [3:0]   read_group;
  logic [3:0]   read_step;
  logic         stage_valid [4];
  logic         stage_first [4];
  logic         stage_last [4];
  logic [3:0]   stage_group [4];
  logic [3:0][7:0] source_select [4];
  logic         group_end;
  logic         writing;
  logic [2:0]   write_slice;
  logic [3:0]   write_group;
  logic         loading;
  logic         data_enable;
  logic         data_clk;
  logic [3:0]   depth_next [256];
  logic [3:0]   depth [256];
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

  // Reads are requested a cycle ahead: z_read and z_address give the read
  // of the next cycle, from the cycle of load_start on.
  assign z_read = load_start || reading;
  assign read_group = read_count[7:4];
  assign read_step = ~read_count[3:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
    end else begin
      reading <= load_start || (reading && (read_count != 8'd255));
    end
  end

  // the count rests at 0 between loads, so load_start requests read 0
  always_ff @(posedge clk) begin
    if (reading) begin
      read_count <= read_count + 8'd1;
    end else begin
      read_count <= {7'd0, load_start};
    end
  end

  // group g, z from 60..63 down to 0..3; bank i holds z = 4 step + ((i - g) mod 4)
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      z_address[bank] = {read_step, 2'(bank) - read_group[1:0], read_group[3:2]};
    end
  end

  // read, macro, read register, depth register
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 4; stage++) begin
        stage_valid[stage] <= 1'b0;
        stage_last[stage] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= z_read;
      stage_last[0] <= z_read && (read_count[3:0] == 4'd15);
      for (int stage = 1; stage < 4; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
        stage_last[stage] <= stage_last[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_first[0] <= read_count[3:0] == 4'd0;
    stage_group[0] <= read_group;
    for (int stage = 1; stage < 4; stage++) begin
      stage_first[stage] <= stage_first[stage - 1];
      stage_group[stage] <= stage_group[stage - 1];
    end
  end

  assign group_end = stage_last[3];

  // Z offset j comes from bank (g + j) mod 4 of the decode buffer. Each
  // quarter of the lines has its own copy of the selects to keep their
  // fan-out low.
  always_ff @(posedge clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      for (int offset = 0; offset < 4; offset++) begin
        for (int source = 0; source < 8; source++) begin
          source_select[quarter][offset][source] <= (1'(source / 4) == decode_buffer) && (2'(source % 4) == 2'(offset) + stage_group[1][1:0]);
        end
      end
    end
  end

  // entry writes, 8 cycles per group
  always_ff @(posedge clk) begin
    if (reset) begin
      writing <= 1'b0;
      write_slice <= 3'd0;
      write_group <= 4'd0;
    end else if (group_end) begin
      writing <= 1'b1;
      write_slice <= 3'd0;
      write_group <= stage_group[3];
    end else if (writing) begin
      write_slice <= write_slice + 3'd1;
      if (write_slice == 3'd7) begin
        writing <= 1'b0;
      end
    end
  end

  assign zload_done = writing && (write_slice == 3'd7) && (write_group == 4'd15);

  // appliers are held off from the first read to the last write
  assign loading_next = load_start || (loading && !zload_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      loading <= 1'b0;
    end else begin
      loading <= loading_next;
    end
  end

  // data clock
  assign data_enable = stage_valid[2] || stage_valid[3] || writing;

  clock_gate u_data_gate (
    .clk(clk),
    .enable(data_enable),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  // depth register
  always_comb begin
    for (int line = 0; line < 256; line++) begin
      for (int offset = 0; offset < 4; offset++) begin
        depth_next[line][offset] = 1'b0;
        for (int source = 0; source < 8; source++) begin
          depth_next[line][offset] = depth_next[line][offset] | (source_select[line / 64][offset][source] && bank_data[source / 4][source % 4][line]);
        end
      end
    end
  end

  always_ff @(posedge data_clk) begin
    depth <= depth_next;
  end

  // Horner step on 256 lines; z = 63 is the parity position and adds no BCH term
  always_comb begin
    for (int line = 0; line < 256; line++) begin
      contribution[line] = {^depth[line], 2'b00, depth[line][3] && !stage_first[3], depth[line][2:0]};
      syndrome_next[line] = stage_first[3] ? 7'b0 : {syndrome[line][6], times_alpha4(syndrome[line][5:0])};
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
