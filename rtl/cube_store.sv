// Cube store: two buffers of four skewed banks. The fill buffer takes the
// fill register's pairs while it drains the cube before; the decode buffer
// serves the z former and the flip appliers. Every bank access is requested
// one cycle ahead and registered at the bank, and each bank column keeps
// its own copy of the fill pair for its two macros. Read data is registered
// beside each macro and selected from there.
module cube_store (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // fill register
  input  logic              fill_valid,
  input  logic              fill_buffer,
  input  logic [1:0]        fill_bank,
  input  logic [7:0]        fill_address,
  input  logic [255:0]      fill_data,

  // cube being decoded
  input  logic              cube_ready,
  input  logic              cube_buffer,

  // drain, requested for the next cycle
  input  logic              drain_read,
  input  logic              drain_buffer,
  input  logic [1:0]        drain_bank,
  input  logic [7:0]        drain_address,
  output logic [255:0]      drain_data,

  // z load
  input  logic              zload_start,
  output logic [3:0]        zs_wr_valid,
  output logic [3:0][6:0]   zs_wr_address,
  output logic [3:0][63:0]  zs_wr_data,
  output logic              zload_done,

  // flips
  input  logic [3:0]        flip_valid,
  input  logic [3:0][7:0]   flip_address,
  input  logic [3:0][7:0]   flip_bit,
  output logic [3:0]        flip_ready,
  output logic              appliers_idle
);

  logic                   decode_buffer;
  logic [1:0]             decode_role;
  logic [1:0]             decode_next;
  logic [3:0][7:0]        decode_address;
  logic [255:0]           column_data [4];
  logic [7:0]             drain_select [3];
  logic [1:0][3:0][255:0] read_data;
  logic                   z_read;
  logic [3:0][7:0]        z_address;
  logic                   loading_next;
  logic [3:0]             flip_read;
  logic [3:0]             flip_write;
  logic [3:0][7:0]        flip_word;
  logic [3:0][15:0]       flip_group;
  logic [3:0][15:0]       flip_offset;
  logic [3:0]             applier_idle;

  // Buffer under decode; the first cube after reset fills buffer 0. The
  // z former and each buffer's port logic have their own copy.
  always_ff @(posedge clk) begin
    if (reset) begin
      decode_buffer <= 1'b1;
      decode_role <= 2'b10;
    end else if (cube_ready) begin
      decode_buffer <= cube_buffer;
      decode_role <= {cube_buffer, !cube_buffer};
    end
  end

  // Role of the next cycle. Z reads start in the cycle of cube_ready and
  // follow it; flips never start in that cycle.
  assign decode_next = cube_ready ? {cube_buffer, !cube_buffer} : decode_role;

  // z reads and flips never meet, so the flip alone picks the address
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      decode_address[bank] = (flip_read[bank] || flip_write[bank]) ? flip_word[bank] : z_address[bank];
    end
  end

  // fill pair, one copy per bank column
  for (genvar bank = 0; bank < 4; bank++) begin : g_column
    always_ff @(posedge clk) begin
      if (fill_valid && (fill_bank == 2'(bank))) begin
        column_data[bank] <= fill_data;
      end
    end
  end

  // banks
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      cube_bank u_bank (
        .clk(clk),
        .reset(reset),
        .decode_role(decode_next[buffer]),
        .fill_request(fill_valid && (fill_buffer == 1'(buffer)) && (fill_bank == 2'(bank))),
        .fill_address(fill_address),
        .drain_read(drain_read && (drain_buffer == 1'(buffer)) && (drain_bank == 2'(bank))),
        .drain_address(drain_address),
        .z_read(z_read && decode_next[buffer]),
        .flip_read(flip_read[bank] && decode_role[buffer]),
        .flip_write(flip_write[bank] && decode_role[buffer]),
        .decode_address(decode_address[bank]),
        .fill_data(column_data[bank]),
        .flip_group(flip_group[bank]),
        .flip_offset(flip_offset[bank]),
        .read_data(read_data[buffer][bank])
      );
    end
  end

  // drain data, selected two cycles after its read
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_select[0] <= 8'd0;
      drain_select[1] <= 8'd0;
      drain_select[2] <= 8'd0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        drain_select[0][bank] <= drain_read && ({drain_buffer, drain_bank} == 3'(bank));
      end
      drain_select[1] <= drain_select[0];
      drain_select[2] <= drain_select[1];
    end
  end

  always_comb begin
    drain_data = 256'b0;
    for (int bank = 0; bank < 8; bank++) begin
      drain_data = drain_data | ({256{drain_select[2][bank]}} & read_data[bank / 4][bank % 4]);
    end
  end

  // z former on the decode buffer, from the cycle after cube_ready
  z_former u_z_former (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load_start(cube_ready),
    .decode_buffer(decode_buffer),
    .bank_data(read_data),
    .z_read(z_read),
    .z_address(z_address),
    .loading_next(loading_next),
    .zs_wr_valid(zs_wr_valid),
    .zs_wr_address(zs_wr_address),
    .zs_wr_data(zs_wr_data),
    .zload_done(zload_done)
  );

  // flip appliers, held off while the z former reads
  for (genvar bank = 0; bank < 4; bank++) begin : g_applier
    flip_applier u_applier (
      .clk(clk),
      .reset(reset),
      .blocked_next(loading_next),
      .flip_valid(flip_valid[bank]),
      .flip_address(flip_address[bank]),
      .flip_bit(flip_bit[bank]),
      .flip_ready(flip_ready[bank]),
      .access_read(flip_read[bank]),
      .access_write(flip_write[bank]),
      .access_address(flip_word[bank]),
      .access_group(flip_group[bank]),
      .access_offset(flip_offset[bank]),
      .idle(applier_idle[bank])
    );
  end

  assign appliers_idle = &applier_idle;

  // Assertions judge nothing before reset has acted. The flag takes an
  // initial value instead of a reset because it must be known before the
  // first reset, and synthesis drops it because only assertions read it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // every flip lands before the buffer changes role
  flips_done_at_ready: assert property (@(posedge clk) disable iff (reset || !reset_seen) !cube_ready || (appliers_idle && (flip_read == 4'd0)));

  // The z former starts on cube_ready, one cycle ahead of zload_start,
  // because its first read is requested a cycle before it is made.
  load_follows_ready: assert property (@(posedge clk) disable iff (reset || !reset_seen) $past(cube_ready && !reset) == zload_start);

endmodule
