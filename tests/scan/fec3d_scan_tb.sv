// Scan shift through every chain of the fec3d netlist.
// Each chain takes its own pattern at scan_in and must return it at scan_out
// after exactly its length, inverted when its length is odd, because the
// scan flops have only an inverting output. Lengths and clocks come from the
// chains report that stitching writes (+chains=FILE).
`timescale 1ns/1ps

module fec3d_scan_tb;

  localparam int CHAINS = 32;
  localparam int PATTERN_BITS = 1200;
  localparam int RESET_CYCLES = 16;
  localparam int MOST_PRINTED = 4;
  localparam real PERIOD_NS = 10.0;
  localparam real PCLK_OFFSET_NS = 3.0;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         in_valid;
  logic         in_start;
  logic [127:0] in_data;
  logic         out_valid;
  logic         out_start;
  logic [127:0] out_data;
  logic         out_overrun;
  logic [3:0]   out_passes;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [3:0]   pstrb;
  logic [2:0]   pprot;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  int chain_length [CHAINS];
  bit chain_on_pclk [CHAINS];
  bit chain_seen [CHAINS];
  bit pattern [CHAINS][PATTERN_BITS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int shift_cycles;
  int pclk_cycles;
  bit shifting;
  int errors;

  fec3d dut (
    .in_valid(in_valid),
    .in_start(in_start),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_start(out_start),
    .out_data(out_data),
    .out_overrun(out_overrun),
    .out_passes(out_passes),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .pprot(pprot),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clocks, pclk at its own phase
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET_NS);
    forever #(PERIOD_NS / 2.0) pclk = ~pclk;
  end

  task automatic stop_on_report(string message);
    $error("chains report: %s", message);
    $display("SCAN FAIL");
    $finish;
  endtask

  // chains report
  task automatic read_chains();
    string path;
    string line;
    string clock;
    int file;
    int index;
    int length;

    if (!$value$plusargs("chains=%s", path)) begin
      stop_on_report("none given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      stop_on_report($sformatf("cannot open %s", path));
    end

    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d %s %d flops", index, clock, length) != 3) begin
        continue;
      end
      if (index < 0 || index >= CHAINS || chain_seen[index]) begin
        stop_on_report($sformatf("bad or repeated chain %0d", index));
      end
      if (length < 1 || length >= PATTERN_BITS) begin
        stop_on_report($sformatf("chain %0d has %0d flops, not fewer than the pattern's bits", index, length));
      end
      if (clock != "clk" && clock != "pclk") begin
        stop_on_report($sformatf("chain %0d on unknown clock %s", index, clock));
      end
      chain_seen[index] = 1'b1;
      chain_length[index] = length;
      chain_on_pclk[index] = (clock == "pclk");
    end
    $fclose(file);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chain_seen[chain]) begin
        stop_on_report($sformatf("chain %0d missing", chain));
      end
    end
  endtask

  // Alternating bits, then the chain number, then a pseudo-random run that
  // never repeats within a chain's length, so a chain one flop short or long
  // cannot match.
  task automatic make_patterns();
    bit [15:0] lfsr;

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 ^ 16'(chain * 16'h0101);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        if (bit_index < 16) begin
          pattern[chain][bit_index] = bit_index[0];
        end else if (bit_index < 24) begin
          pattern[chain][bit_index] = chain[23 - bit_index];
        end else begin
          pattern[chain][bit_index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  function automatic bit expected_out(int chain, int cycle);
    return pattern[chain][cycle - chain_length[chain]] ^ chain_length[chain][0];
  endfunction

  // Bit `cycle` goes in before the cycle's rising edge, and the chain's
  // output is read before the next bit goes in.
  task automatic shift_edge(bit on_pclk, int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_on_pclk[chain] != on_pclk) begin
        continue;
      end

      if (cycle >= chain_length[chain] && cycle < chain_length[chain] + PATTERN_BITS) begin
        compared[chain]++;
        if (scan_out[chain] !== expected_out(chain, cycle)) begin
          mismatches[chain]++;
          if (mismatches[chain] <= MOST_PRINTED) begin
            $error("chain %0d, shift cycle %0d: scan_out %b, expected %b", chain, cycle,
                   scan_out[chain], expected_out(chain, cycle));
          end
        end
      end

      scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
    end
  endtask

  always @(negedge clk) begin
    if (shifting) begin
      shift_edge(1'b0, shift_cycles);
      shift_cycles++;
    end
  end

  always @(negedge pclk) begin
    if (shifting) begin
      shift_edge(1'b1, pclk_cycles);
      pclk_cycles++;
    end
  end

  // watchdog
  initial begin
    #(PERIOD_NS * (3 * PATTERN_BITS + 10 * RESET_CYCLES));
    $error("watchdog: the shift did not finish");
    $display("SCAN FAIL");
    $finish;
  end

  initial begin
    int longest;

    read_chains();
    make_patterns();

    // shift mode throughout, functional inputs idle
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    in_valid = 1'b0;
    in_start = 1'b0;
    in_data = '0;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
    shifting = 1'b0;
    shift_cycles = 0;
    pclk_cycles = 0;

    // both resets
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    // shift
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
    @(posedge clk);
    shifting = 1'b1;
    wait (shift_cycles >= longest + PATTERN_BITS + 1 && pclk_cycles >= longest + PATTERN_BITS + 1);
    shifting = 1'b0;

    // results
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %s %5d flops  %s  %0d bits compared, %0d wrong", chain,
               chain_on_pclk[chain] ? "pclk" : "clk ", chain_length[chain],
               chain_length[chain][0] ? "inverting    " : "non-inverting",
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != PATTERN_BITS) begin
        errors++;
      end
    end
    if (errors != 0) begin
      $error("%0d of %0d chains failed", errors, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
