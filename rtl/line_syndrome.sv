// BCH syndrome and overall parity of one 64-bit line, bit j at position j
module line_syndrome (
  input  logic [63:0] line,
  output logic [6:0]  syndrome
);

  always_comb begin
    syndrome = 7'b0;
    for (int position = 0; position < 64; position++) begin
      syndrome = syndrome ^ ({7{line[position]}} & 7'(fec3d_pkg::bch_column(6'(position))));
    end
  end

endmodule
