// Cube store: two buffers of four skewed banks. The fill buffer takes the
// fill register's pairs while it drains the cube before; the decode buffer
// serves the z former and the flip appliers. A fill write that meets a
// drain read on its bank waits one cycle, which is always free because the
// drain reads every other cycle and the fill register holds each pair for
// two. Read data is registered beside each macro and selected from there.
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

  // drain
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
  logic                   fill_conflict;
  logic                   fill_waiting;
  logic [7:0]             drain_select [2];
  logic [255:0]           read_data [2][4];
  logic [3:0][255:0]      decode_data;
  logic                   z_read;
  logic [3:0][7:0]        z_address;
  logic                   loading;
  logic [3:0]             flip_read;
  logic [3:0]             flip_write;
  logic [3:0][7:0]        flip_word;
  logic [3:0][7:0]        flip_position;
  logic [3:0]             applier_idle;

  // buffer under decode; the first cube after reset fills buffer 0
  always_ff @(posedge clk) begin
    if (reset) begin
      decode_buffer <= 1'b1;
    end else if (cube_ready) begin
      decode_buffer <= cube_buffer;
    end
  end

  // a fill that meets a drain read on its bank retries in the next cycle
  assign fill_conflict = fill_valid && drain_read && (drain_buffer == fill_buffer) && (drain_bank == fill_bank);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_waiting <= 1'b0;
    end else begin
      fill_waiting <= fill_conflict;
    end
  end

  // banks
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      cube_bank u_bank (
        .clk(clk),
        .reset(reset),
        .decode_role(decode_buffer == 1'(buffer)),
        .fill_request(fill_valid && (fill_buffer == 1'(buffer)) && (fill_bank == 2'(bank))),
        .fill_retry(fill_waiting && (fill_buffer == 1'(buffer)) && (fill_bank == 2'(bank))),
        .fill_address(fill_address),
        .fill_data(fill_data),
        .drain_read(drain_read && (drain_buffer == 1'(buffer)) && (drain_bank == 2'(bank))),
        .drain_address(drain_address),
        .z_read(z_read && (decode_buffer == 1'(buffer))),
        .z_address(z_address[bank]),
        .flip_read(flip_read[bank] && (decode_buffer == 1'(buffer))),
        .flip_write(flip_write[bank] && (decode_buffer == 1'(buffer))),
        .flip_address(flip_word[bank]),
        .flip_bit(flip_position[bank]),
        .read_data(read_data[buffer][bank])
      );
    end
  end

  // drain data, selected two cycles after its read
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_select[0] <= 8'd0;
      drain_select[1] <= 8'd0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        drain_select[0][bank] <= drain_read && ({drain_buffer, drain_bank} == 3'(bank));
      end
      drain_select[1] <= drain_select[0];
    end
  end

  always_comb begin
    drain_data = 256'b0;
    for (int bank = 0; bank < 8; bank++) begin
      drain_data = drain_data | ({256{drain_select[1][bank]}} & read_data[bank / 4][bank % 4]);
    end
  end

  // z former on the decode buffer
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      decode_data[bank] = decode_buffer ? read_data[1][bank] : read_data[0][bank];
    end
  end

  z_former u_z_former (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .zload_start(zload_start),
    .bank_data(decode_data),
    .z_read(z_read),
    .z_address(z_address),
    .loading(loading),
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
      .blocked(loading),
      .flip_valid(flip_valid[bank]),
      .flip_address(flip_address[bank]),
      .flip_bit(flip_bit[bank]),
      .flip_ready(flip_ready[bank]),
      .access_read(flip_read[bank]),
      .access_write(flip_write[bank]),
      .access_address(flip_word[bank]),
      .access_bit(flip_position[bank]),
      .idle(applier_idle[bank])
    );
  end

  assign appliers_idle = &applier_idle;

  // every flip lands before the buffer changes role
  flips_done_at_ready: assert property (@(posedge clk) disable iff (reset) !cube_ready || appliers_idle);

endmodule
