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

  // syndrome byte: [5:0] BCH syndrome, [6] overall parity, [7] spare (0)
  function automatic logic [7:0] bch_column(input logic [5:0] position);
    logic [7:0] column;
    column = 8'b0100_0000;
    for (int unsigned j = 0; j < 63; j++) begin
      if (position == 6'(j)) begin
        column[5:0] = gf_alpha_pow(j);
      end
    end
    return column;
  endfunction

  // classify one syndrome: {correctable, position}
  function automatic logic [6:0] bch_locate(input logic [7:0] syndrome);
    logic [6:0] result;
    result = 7'b0;
    if (syndrome[6]) begin
      result = {1'b1, 6'd63};
      for (int unsigned j = 0; j < 63; j++) begin
        if (syndrome[5:0] == gf_alpha_pow(j)) begin
          result = {1'b1, 6'(j)};
        end
      end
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

endpackage
