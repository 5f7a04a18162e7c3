// Shared constants, code functions and store addressing
package fec3d_pkg;

  // window and sizes
  localparam int WINDOW_CYCLES = 2044;
  localparam int WINDOW_W = 11;
  localparam int CUBE_WORDS = 2048;
  localparam int SYN_W = 8;
  localparam int ENTRY_W = 64;
  localparam int STORE_BANKS = 4;
  localparam int STORE_ADDR_W = 7;
  localparam int CUBE_BANKS = 4;
  localparam int CUBE_ADDR_W = 8;
  localparam int CUBE_WORD_W = 256;
  localparam int FLIP_BIT_W = 8;
  localparam int FLIPQ_DEPTH = 176;

  // axes
  localparam logic [1:0] AXIS_X = 2'd0;
  localparam logic [1:0] AXIS_Y = 2'd1;
  localparam logic [1:0] AXIS_Z = 2'd2;

  // alpha^j in GF(2^6) with x^6 + x + 1
  function automatic logic [5:0] gf_alpha_pow(input int unsigned j);
    logic [5:0] value;
    value = 6'b000001;
    for (int unsigned step = 0; step < j % 63; step++) begin
      value = {value[4:0], 1'b0} ^ (value[5] ? 6'b000011 : 6'b000000);
    end
    return value;
  endfunction

  // Field tables, built at elaboration. The column table gives alpha^j for
  // j = 0..62 and 0 for the parity bit at 63; the log table gives the
  // position of a single error, with a zero syndrome mapped to 63.
  function automatic logic [63:0][5:0] gf_column_table();
    logic [63:0][5:0] table_value;
    table_value = '0;
    for (int unsigned j = 0; j < 63; j++) begin
      table_value[j] = gf_alpha_pow(j);
    end
    return table_value;
  endfunction

  function automatic logic [63:0][5:0] gf_log_table();
    logic [63:0][5:0] table_value;
    logic [5:0] element;
    table_value = '0;
    table_value[0] = 6'd63;
    for (int unsigned j = 0; j < 63; j++) begin
      element = gf_alpha_pow(j);
      table_value[element] = 6'(j);
    end
    return table_value;
  endfunction

  localparam logic [63:0][5:0] GF_COLUMN = gf_column_table();
  localparam logic [63:0][5:0] GF_LOG = gf_log_table();

  // syndrome byte: [5:0] BCH syndrome, [6] overall parity, [7] spare (0)
  function automatic logic [7:0] bch_column(input logic [5:0] position);
    return {2'b01, GF_COLUMN[position]};
  endfunction

  // classify one syndrome: {correctable, position}
  function automatic logic [6:0] bch_locate(input logic [7:0] syndrome);
    logic [6:0] result;
    result = 7'b0;
    if (syndrome[6]) begin
      result = {1'b1, GF_LOG[syndrome[5:0]]};
    end
    return result;
  endfunction

  // Syndrome stores: line index L = 64 * outer + inner
  // x-line (y, z): outer z, inner y; y-line (x, z): outer z, inner x;
  // z-line (x, y): outer y, inner x. Entry E = L / 8, slot L % 8,
  // bank E % 4, bank address E / 4.
  function automatic logic [2:0] line_slot(input logic [11:0] line);
    return line[2:0];
  endfunction

  function automatic logic [1:0] line_bank(input logic [11:0] line);
    return line[4:3];
  endfunction

  function automatic logic [6:0] line_address(input logic [11:0] line);
    return {line[11:6], line[5]};
  endfunction

  // Cube buffers: word (g, z) with g = y / 4 in bank (g + z) % 4 at
  // address 4z + g / 4; bit 64 (y % 4) + x
  function automatic logic [1:0] cube_bank(input logic [5:0] y, input logic [5:0] z);
    logic [5:0] sum;
    sum = {2'b00, y[5:2]} + z;
    return sum[1:0];
  endfunction

  function automatic logic [7:0] cube_address(input logic [5:0] y, input logic [5:0] z);
    return {z, y[5:4]};
  endfunction

  function automatic logic [7:0] cube_bit(input logic [5:0] x, input logic [5:0] y);
    return {y[1:0], x};
  endfunction

  // Crossing lines of a correction at position p of line (outer, inner)
  // in the pass axis. The first crossing takes the column of the inner
  // coordinate and the second that of the outer coordinate.
  function automatic logic [11:0] crossing_first_line(
    input logic [1:0] axis,
    input logic [5:0] outer,
    input logic [5:0] position
  );
    logic [11:0] line;
    line = {outer, position};
    if (axis == AXIS_Z) begin
      line = {position, outer};
    end
    return line;
  endfunction

  function automatic logic [11:0] crossing_second_line(
    input logic [1:0] axis,
    input logic [5:0] inner,
    input logic [5:0] position
  );
    logic [11:0] line;
    line = {position, inner};
    if (axis == AXIS_X) begin
      line = {inner, position};
    end
    return line;
  endfunction

  // corrected bit as {x, y, z}
  function automatic logic [17:0] corrected_bit(
    input logic [1:0] axis,
    input logic [5:0] outer,
    input logic [5:0] inner,
    input logic [5:0] position
  );
    logic [17:0] point;
    point = {position, inner, outer};
    if (axis == AXIS_Y) begin
      point = {inner, position, outer};
    end
    if (axis == AXIS_Z) begin
      point = {inner, outer, position};
    end
    return point;
  endfunction

endpackage
