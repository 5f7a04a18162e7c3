// Reference of the product code: field, encoder, error injection and pass-by-pass decoder
package fec3d_reference_pkg;

  localparam int SIDE = 64;
  localparam int LINES = 4096;
  localparam int WORDS = 2048;
  localparam int MOST_PASSES = 12;
  localparam int NOT_CONVERGED = 99;

  // Failures and the bench's verdict
  class bench_log;
    static int errors = 0;
    static int most_printed = 25;

    static function void error(string text);
      errors++;
      if (errors <= most_printed) begin
        $display("error: %s (at %0t)", text, $realtime);
      end
    endfunction

    static function void note(string text);
      $display("note: %s", text);
    endfunction
  endclass

  // Random numbers of the bench's own, so that every simulator draws the same cubes
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0) begin
        state = 64'd1;
      end
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      value = next();
      return int'(value[62:31] % 32'(limit));
    endfunction
  endclass

  // Field x^6 + x + 1 and the line code
  class line_code;
    static bit [7:0] column[64];
    static int position_of[64];
    static bit [7:0] byte_syndrome[8][256];

    static function void build();
      bit [5:0] power;
      bit [7:0] sum;
      power = 6'd1;
      for (int j = 0; j < 63; j++) begin
        column[j] = {2'b01, power};
        position_of[power] = j;
        power = {power[4:0], 1'b0} ^ (power[5] ? 6'b000011 : 6'b000000);
      end
      column[63] = 8'b0100_0000;
      position_of[0] = 63;

      for (int k = 0; k < 8; k++) begin
        for (int value = 0; value < 256; value++) begin
          sum = 8'd0;
          for (int i = 0; i < 8; i++) begin
            if (value[i]) begin
              sum ^= column[8 * k + i];
            end
          end
          byte_syndrome[k][value] = sum;
        end
      end
    endfunction

    static function bit [7:0] syndrome(bit [63:0] line);
      bit [7:0] sum;
      sum = 8'd0;
      for (int k = 0; k < 8; k++) begin
        sum ^= byte_syndrome[k][line[8 * k +: 8]];
      end
      return sum;
    endfunction

    // error position of an odd-parity syndrome
    static function int locate(bit [7:0] value);
      return position_of[value[5:0]];
    endfunction
  endclass

  // One cube: the coded bits, the bits as sent, and the reference decoding of them.
  // Lines are stored as x-lines, word 64 z + y, bit x.
  class reference_cube;
    bit [63:0] coded[LINES];
    bit [63:0] sent[LINES];
    bit [63:0] expected[LINES];
    int errors;
    int corrections[MOST_PASSES];
    int converged_after;
    int flip_pass[$];
    int flip_line[$];
    int flip_bit[$];
    int expected_passes;
    string name;
    bit [7:0] syndromes[3][LINES];

    // loop bounds held in variables, which keeps Verilator from unrolling the loops
    int side;
    int lines;
    int passes_most;

    function new(string cube_name);
      name = cube_name;
      side = SIDE;
      lines = LINES;
      passes_most = MOST_PASSES;
      errors = 0;
      converged_after = NOT_CONVERGED;
      expected_passes = -1;
      for (int pass = 0; pass < passes_most; pass++) begin
        corrections[pass] = 0;
      end
      for (int line = 0; line < lines; line++) begin
        coded[line] = 64'd0;
        sent[line] = 64'd0;
        expected[line] = 64'd0;
      end
    endfunction

    static function int line_of(int x, int y, int z);
      return SIDE * z + y;
    endfunction

    function bit get_bit(int x, int y, int z);
      return sent[SIDE * z + y][x];
    endfunction

    function void flip(int x, int y, int z);
      sent[SIDE * z + y][x] = ~sent[SIDE * z + y][x];
    endfunction

    // systematic encoding of every line, x then y then z
    function void encode(random_source source, bit all_zero);
      bit [63:0] slice[8];
      bit [7:0] check;
      bit [63:0] line;
      for (int index = 0; index < lines; index++) begin
        coded[index] = all_zero ? 64'd0 : source.next();
      end

      for (int index = 0; index < lines; index++) begin
        line = coded[index];
        line[5:0] = 6'd0;
        line[63] = 1'b0;
        check = line_code::syndrome(line);
        line[5:0] = check[5:0];
        line[63] = ^line[62:0];
        coded[index] = line;
      end

      for (int z = 0; z < side; z++) begin
        for (int b = 0; b < 8; b++) begin
          slice[b] = 64'd0;
        end
        for (int y = 6; y < side - 1; y++) begin
          for (int b = 0; b < 6; b++) begin
            if (line_code::column[y][b]) begin
              slice[b] ^= coded[SIDE * z + y];
            end
          end
        end
        for (int b = 0; b < 6; b++) begin
          coded[SIDE * z + b] = slice[b];
        end
        line = 64'd0;
        for (int y = 0; y < side - 1; y++) begin
          line ^= coded[SIDE * z + y];
        end
        coded[SIDE * z + 63] = line;
      end

      for (int y = 0; y < side; y++) begin
        for (int b = 0; b < 8; b++) begin
          slice[b] = 64'd0;
        end
        for (int z = 6; z < side - 1; z++) begin
          for (int b = 0; b < 6; b++) begin
            if (line_code::column[z][b]) begin
              slice[b] ^= coded[SIDE * z + y];
            end
          end
        end
        for (int b = 0; b < 6; b++) begin
          coded[SIDE * b + y] = slice[b];
        end
        line = 64'd0;
        for (int z = 0; z < side - 1; z++) begin
          line ^= coded[SIDE * z + y];
        end
        coded[SIDE * 63 + y] = line;
      end

      for (int index = 0; index < lines; index++) begin
        sent[index] = coded[index];
      end
    endfunction

    // distinct random error positions in the planes first_z to last_z
    function void inject_random(random_source source, int count, int first_z, int last_z);
      int x;
      int y;
      int z;
      int done;
      done = 0;
      while (done < count) begin
        x = source.below(SIDE);
        y = source.below(SIDE);
        z = first_z + source.below(last_z - first_z + 1);
        if (sent[SIDE * z + y][x] == coded[SIDE * z + y][x]) begin
          flip(x, y, z);
          done++;
        end
      end
    endfunction

    function int count_errors();
      int total;
      total = 0;
      for (int index = 0; index < lines; index++) begin
        total += $countones(sent[index] ^ coded[index]);
      end
      return total;
    endfunction

    function bit [127:0] input_word(int word);
      int z;
      int y;
      z = word / 32;
      y = 2 * (word % 32);
      return {sent[SIDE * z + y + 1], sent[SIDE * z + y]};
    endfunction

    function bit [127:0] expected_word(int word);
      int z;
      int y;
      z = word / 32;
      y = 2 * (word % 32);
      return {expected[SIDE * z + y + 1], expected[SIDE * z + y]};
    endfunction

    // Syndromes of all three axes, then the passes x, y, z, x, ...; every line of a pass is
    // decoded from its syndrome as it stood at the pass start, so the line order is free.
    function void decode();
      bit [63:0] slice[8];
      bit [7:0] value;
      int axis;
      int outer;
      int inner;
      int position;
      int x;
      int y;
      int z;
      int quiet;

      errors = count_errors();
      flip_pass.delete();
      flip_line.delete();
      flip_bit.delete();

      for (int index = 0; index < lines; index++) begin
        syndromes[0][index] = line_code::syndrome(sent[index]);
      end
      for (int plane = 0; plane < side; plane++) begin
        for (int b = 0; b < 8; b++) begin
          slice[b] = 64'd0;
        end
        for (int y_line = 0; y_line < side; y_line++) begin
          for (int b = 0; b < 7; b++) begin
            if (line_code::column[y_line][b]) begin
              slice[b] ^= sent[SIDE * plane + y_line];
            end
          end
        end
        for (int x_bit = 0; x_bit < side; x_bit++) begin
          for (int b = 0; b < 8; b++) begin
            value[b] = slice[b][x_bit];
          end
          syndromes[1][SIDE * plane + x_bit] = value;
        end
      end
      for (int row = 0; row < side; row++) begin
        for (int b = 0; b < 8; b++) begin
          slice[b] = 64'd0;
        end
        for (int z_plane = 0; z_plane < side; z_plane++) begin
          for (int b = 0; b < 7; b++) begin
            if (line_code::column[z_plane][b]) begin
              slice[b] ^= sent[SIDE * z_plane + row];
            end
          end
        end
        for (int x_bit = 0; x_bit < side; x_bit++) begin
          for (int b = 0; b < 8; b++) begin
            value[b] = slice[b][x_bit];
          end
          syndromes[2][SIDE * row + x_bit] = value;
        end
      end

      converged_after = NOT_CONVERGED;
      quiet = 0;
      for (int pass = 0; pass < passes_most; pass++) begin
        axis = pass % 3;
        corrections[pass] = 0;
        for (int index = 0; index < lines; index++) begin
          value = syndromes[axis][index];
          if (value[6]) begin
            position = line_code::locate(value);
            outer = index / SIDE;
            inner = index % SIDE;
            syndromes[axis][index] = 8'd0;
            if (axis == 0) begin
              x = position;
              y = inner;
              z = outer;
            end else if (axis == 1) begin
              x = inner;
              y = position;
              z = outer;
            end else begin
              x = inner;
              y = outer;
              z = position;
            end
            if (axis != 0) begin
              syndromes[0][SIDE * z + y] ^= line_code::column[x];
            end
            if (axis != 1) begin
              syndromes[1][SIDE * z + x] ^= line_code::column[y];
            end
            if (axis != 2) begin
              syndromes[2][SIDE * y + x] ^= line_code::column[z];
            end
            flip_pass.push_back(pass);
            flip_line.push_back(SIDE * z + y);
            flip_bit.push_back(x);
            corrections[pass]++;
          end
        end
        quiet = corrections[pass] == 0 ? quiet + 1 : 0;
        if (quiet >= 3 && converged_after == NOT_CONVERGED) begin
          converged_after = pass + 1;
        end
      end
    endfunction

    // the cube after a number of completed passes
    function void build_expected(int passes);
      for (int index = 0; index < lines; index++) begin
        expected[index] = sent[index];
      end
      foreach (flip_pass[entry]) begin
        if (flip_pass[entry] < passes) begin
          expected[flip_line[entry]][flip_bit[entry]] = ~expected[flip_line[entry]][flip_bit[entry]];
        end
      end
      expected_passes = passes;
    endfunction

    function int residual_errors(int passes);
      int total;
      build_expected(passes);
      total = 0;
      for (int index = 0; index < lines; index++) begin
        total += $countones(expected[index] ^ coded[index]);
      end
      return total;
    endfunction

    function int corrections_in(int passes);
      int total;
      total = 0;
      for (int pass = 0; pass < passes && pass < passes_most; pass++) begin
        total += corrections[pass];
      end
      return total;
    endfunction

    // a correction in any of the last three of the completed passes
    function bit recent(int passes);
      bit found;
      found = 1'b0;
      for (int pass = passes - 3; pass < passes; pass++) begin
        if (pass >= 0 && pass < MOST_PASSES && corrections[pass] != 0) begin
          found = 1'b1;
        end
      end
      return found;
    endfunction

    function string pass_summary();
      string text;
      text = "";
      for (int pass = 0; pass < passes_most; pass++) begin
        text = {text, $sformatf(" %0d", corrections[pass])};
      end
      return text;
    endfunction
  endclass

endpackage
