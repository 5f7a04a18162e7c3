// Top-level testbench of fec3d: clocks, resets, watchdog and the runs named by +test
module fec3d_tb;
  import fec3d_reference_pkg::*;

  // register map
  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_CTRL = 12'h004;
  localparam bit [11:0] ADDRESS_STATUS = 12'h008;
  localparam bit [11:0] ADDRESS_IRQ_STATUS = 12'h00C;
  localparam bit [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam bit [11:0] ADDRESS_CUBES = 12'h014;
  localparam bit [11:0] ADDRESS_OVERRUNS = 12'h018;
  localparam bit [11:0] ADDRESS_FRAMING = 12'h01C;
  localparam bit [11:0] ADDRESS_LAST_CUBE = 12'h020;
  localparam bit [11:0] ADDRESS_UNCONVERGED = 12'h024;
  localparam bit [11:0] ADDRESS_LAST_TIMING = 12'h028;
  localparam bit [11:0] ADDRESS_LAST_END = 12'h02C;

  localparam bit [2:0] CUBE_DONE = 3'b001;
  localparam bit [2:0] OVERRUN = 3'b010;
  localparam bit [2:0] FRAMING_ERROR = 3'b100;

  // The specification's minimum reset lengths, and the edge of each clock after the reset
  // input rises after which its domain accepts transfers (counted from 1)
  localparam real CORE_RESET_MIN_NS = 60.0;
  localparam real APB_RESET_MIN_NS = 60.0;
  localparam int CORE_ACCEPT_EDGE = 4;
  localparam int APB_ACCEPT_EDGE = 4;
  localparam int NEVER_REACHED = 2047;
  localparam int OVERRUNS_REPEATED = 7;
  // first read steps, of 16 lanes, of the late corrections in the full_queue_step cubes
  localparam int FULL_QUEUE_STEPS[4] = '{67, 98, 134, 160};
  localparam int FULL_QUEUE_CUBES = 3 + $size(FULL_QUEUE_STEPS);
  localparam int Z_COMMIT_SQUARES = 56;
  // a pass whose only correction is made in its last read step takes one cycle more
  localparam string LAST_STEP_CUBE = "last_step_error";
  localparam int LAST_STEP_EXTRA_CYCLES = 1;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int WINDOW_CYCLES = 2044;
  localparam int CUBE_BITS = 262144;

  // ports
  logic          clk;
  logic          rst_n;
  logic          pclk;
  logic          presetn;
  logic          in_valid;
  logic          in_start;
  logic [127:0]  in_data;
  logic          out_valid;
  logic          out_start;
  logic [127:0]  out_data;
  logic          out_overrun;
  logic [3:0]    out_passes;
  logic [11:0]   paddr;
  logic          psel;
  logic          penable;
  logic          pwrite;
  logic [31:0]   pwdata;
  logic [3:0]    pstrb;
  logic [2:0]    pprot;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic          irq;
  logic          scan_en;
  logic          test_mode;
  logic [31:0]   scan_in;
  logic [31:0]   scan_out;

  longint edges;

  fec3d dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .in_valid    (in_valid),
    .in_start    (in_start),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_start   (out_start),
    .out_data    (out_data),
    .out_overrun (out_overrun),
    .out_passes  (out_passes),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .pstrb       (pstrb),
    .pprot       (pprot),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // the driver's port, with an in_start forced in while the core must ignore it
  logic driven_valid;
  logic driven_start;
  bit in_start_ignored;

  fec3d_input_driver driver (
    .clk      (clk),
    .edges    (edges),
    .in_valid (driven_valid),
    .in_start (driven_start),
    .in_data  (in_data)
  );

  assign in_valid = driven_valid || in_start_ignored;
  assign in_start = driven_start || in_start_ignored;

  fec3d_output_monitor monitor (
    .clk         (clk),
    .rst_n       (rst_n),
    .edges       (edges),
    .out_valid   (out_valid),
    .out_start   (out_start),
    .out_data    (out_data),
    .out_overrun (out_overrun),
    .out_passes  (out_passes)
  );

  fec3d_apb_master apb (
    .pclk    (pclk),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .pstrb   (pstrb),
    .pprot   (pprot),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr),
    .irq     (irq)
  );

  // run settings
  string test;
  int seed;
  real clk_period_ns;
  random_source random;
  int lanes;
  int most_passes;
  int revision;
  int pass_limit;
  int framing_expected;
  longint edge_limit;
  bit load_exact;
  int last_peak;
  int last_passes_end;

  // workload figures read over APB
  int load_cycles_most;
  int first_pass_cycles_most;
  int passes_end_most;
  int queue_peak_most;

  initial begin
    edges = 0;
    in_start_ignored = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 32'd0;
    rst_n = 1'b1;
    presetn = 1'b1;
    test = "workload";
    seed = 1;
    clk_period_ns = 0.709;
    lanes = 32;
    most_passes = 12;
    revision = 8'h0A;
    pass_limit = 12;
    framing_expected = 0;
    edge_limit = 200000;
    load_exact = 1'b0;
    last_peak = 0;
    last_passes_end = 0;
    load_cycles_most = 0;
    first_pass_cycles_most = 0;
    passes_end_most = 0;
    queue_peak_most = 0;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    random = new(64'(seed) * 64'd1_000_003 + 64'(test.len()) * 64'd7919 + 64'(test.getc(0)));
    line_code::build();
  end

  // clocks: the core clock at +period_ns, the APB clock at 10 ns from a random phase
  initial begin
    int high_ps;
    int low_ps;
    clk = 1'b0;
    #1ps;
    high_ps = int'(clk_period_ns * 500.0);
    low_ps = int'(clk_period_ns * 1000.0) - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #1ps;
    #(real'(random.below(10000)) / 1000.0);
    forever begin
      #(PCLK_PERIOD_NS / 2.0) pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0) pclk = 1'b0;
    end
  end

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // watchdog
  always @(posedge clk) begin
    if (edges > edge_limit) begin
      bench_log::error($sformatf("watchdog: run %s not finished after %0d cycles", test, edge_limit));
      finish_run();
    end
    if (bench_log::errors >= bench_log::most_printed) begin
      finish_run();
    end
  end

  // verdict
  function automatic void finish_run();
    if (bench_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", bench_log::errors, test);
    end
    $finish;
  endfunction

  // ---------------------------------------------------------------- helpers

  // waits end on falling edges, where the design's outputs are steady
  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(negedge pclk);
  endtask

  function automatic reference_cube new_cube(string name, int error_count);
    reference_cube cube;
    cube = new(name);
    cube.encode(random, 1'b0);
    cube.inject_random(random, error_count, 0, SIDE - 1);
    cube.decode();
    return cube;
  endfunction

  // gap idle cycles, then the cube whole; the monitor expects it with the pass limit of its
  // window, which is the one set now unless limit says otherwise
  task automatic send_cube(reference_cube cube, int gap, int limit = -1);
    longint start_edge;
    bit sent_all;
    int window_limit;
    if (gap > 0) begin
      driver.idle(gap);
    end
    driver.send(cube, WORDS, 1'b1, start_edge, sent_all);
    window_limit = limit >= 0 ? limit : pass_limit;
    if (sent_all) begin
      monitor.expect_cube(cube, start_edge, window_limit < most_passes ? window_limit : most_passes);
    end
  endtask

  task automatic wait_drained();
    longint deadline;
    deadline = edges + 3 * WORDS + 4200;
    while (monitor.in_flight() > 0 && edges < deadline) begin
      @(negedge clk);
    end
    if (monitor.in_flight() > 0) begin
      bench_log::error($sformatf("%0d cubes still in flight", monitor.in_flight()));
    end
    clk_cycles(4);
  endtask

  task automatic wait_cube_out(int count);
    longint deadline;
    deadline = edges + 3 * WORDS + 4200;
    while (monitor.cubes_out < count && edges < deadline) begin
      @(negedge clk);
    end
    if (monitor.cubes_out < count) begin
      bench_log::error($sformatf("cube %0d never came out", count));
    end
  endtask

  // some cycles into the window of the n-th cube sent whole, well before the next window
  task automatic wait_core_window(int count);
    while (monitor.cubes_expected < count) begin
      @(negedge clk);
    end
    clk_cycles(200);
  endtask

  // Both resets fall after time 0, so that their asserting edge is seen, and rise a little apart.
  task automatic start_up();
    bit [31:0] data;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(200.0 + real'(random.below(20000)) / 1000.0);
    fork
      begin
        #(real'(random.below(20000)) / 1000.0);
        rst_n = 1'b1;
      end
      begin
        #(real'(random.below(20000)) / 1000.0);
        presetn = 1'b1;
      end
    join
    apb.read(ADDRESS_ID, data);
    if (data[31:16] !== 16'hFEC3 || (data[15:8] !== 8'h0A && data[15:8] !== 8'h1A && data[15:8] !== 8'h0B) || (data[7:0] !== 8'd32 && data[7:0] !== 8'd16)) begin
      bench_log::error($sformatf("ID reads %h", data));
    end
    lanes = data[7:0] == 8'd16 ? 16 : 32;
    most_passes = 3 * lanes / 8;
    pass_limit = most_passes;
    revision = data[15:8];
    wait_core_ready();
    apb.waits = 0;
    $display("run %s, seed %0d, clk %0.3f ns, LANES %0d, revision %h", test, seed, clk_period_ns, lanes, revision);
  endtask

  task automatic wait_core_ready();
    bit [31:0] data;
    int polls;
    polls = 0;
    data = 32'd0;
    while (data[0] !== 1'b1 && polls < 50) begin
      apb.read(ADDRESS_STATUS, data);
      polls++;
    end
    if (data[0] !== 1'b1) begin
      bench_log::error("STATUS.CORE_READY never rose");
    end
  endtask

  // CTRL write, then wait for its transfer to the core clock
  task automatic set_pass_limit(int value);
    apb.write(ADDRESS_CTRL, 32'(value));
    wait_ctrl_idle();
    pass_limit = value;
  endtask

  task automatic wait_ctrl_idle();
    bit [31:0] data;
    int polls;
    polls = 0;
    data = 32'd2;
    while (data[1] !== 1'b0 && polls < 50) begin
      apb.read(ADDRESS_STATUS, data);
      polls++;
    end
    if (data[1] !== 1'b0) begin
      bench_log::error("STATUS.CTRL_BUSY stuck");
    end
  endtask

  // IRQ_STATUS must hold the bits in must, may hold those in may; then the bits in clear are cleared
  task automatic check_irq_status(bit [2:0] must, bit [2:0] may, bit [2:0] clear, string where);
    bit [31:0] data;
    apb.read(ADDRESS_IRQ_STATUS, data);
    if ((data[2:0] & must) !== must || (data[2:0] & ~(must | may)) !== 3'b000 || data[31:3] !== 29'd0) begin
      bench_log::error($sformatf("%s: IRQ_STATUS %h, expected bits %b (and maybe %b)", where, data, must, may));
    end
    if (clear != 3'b000) begin
      apb.write(ADDRESS_IRQ_STATUS, 32'(clear));
    end
  endtask

  // irq against IRQ_STATUS and IRQ_ENABLE, while no event is in flight
  task automatic check_irq_line(string where);
    bit [31:0] status;
    bit [31:0] enable;
    bit [31:0] unconverged;
    bit wanted;
    apb.read(ADDRESS_IRQ_STATUS, status);
    apb.read(ADDRESS_IRQ_ENABLE, enable);
    apb.read(ADDRESS_UNCONVERGED, unconverged);
    pclk_cycles(3);
    wanted = |(status[2:0] & enable[2:0]) && (revision != 8'h0B || unconverged[7:0] == 8'd0);
    if (irq !== wanted) begin
      bench_log::error($sformatf("%s: irq %b with IRQ_STATUS %h, IRQ_ENABLE %h, UNCONVERGED %h", where, irq, status, enable, unconverged));
    end
  endtask

  // The result registers of the cube that came out last, against the reference, and the counts
  task automatic check_last_cube(string where);
    bit [31:0] data;
    bit [31:0] timing;
    bit [31:0] ending;
    int load;
    int first_end;
    int passes_end;
    int peak;
    apb.read(ADDRESS_LAST_CUBE, data);
    if (data[3:0] !== 4'(monitor.last_passes) || data[4] !== monitor.last_overrun || data[5] !== monitor.last_converged ||
        data[6] !== monitor.last_recent || data[15:7] !== 9'd0) begin
      bench_log::error($sformatf("%s: LAST_CUBE %h; passes %0d, overrun %0b, converged %0b, recent %0b expected", where, data,
                                 monitor.last_passes, monitor.last_overrun, monitor.last_converged, monitor.last_recent));
    end
    if (data[31:16] !== 16'(monitor.last_corrections > 65535 ? 65535 : monitor.last_corrections)) begin
      bench_log::error($sformatf("%s: LAST_CUBE corrections %0d, reference %0d", where, data[31:16], monitor.last_corrections));
    end
    apb.read_expect(ADDRESS_CUBES, 32'(monitor.cubes_since_reset), 32'hFFFF_FFFF, " (CUBES)");
    apb.read_expect(ADDRESS_OVERRUNS, 32'(monitor.overruns_since_reset), 32'hFFFF_FFFF, " (OVERRUNS)");
    apb.read_expect(ADDRESS_FRAMING, 32'(framing_expected), 32'hFFFF_FFFF, " (FRAMING)");
    apb.read(ADDRESS_LAST_TIMING, timing);
    apb.read(ADDRESS_LAST_END, ending);
    load = int'(timing[10:0]);
    first_end = int'(timing[26:16]);
    passes_end = int'(ending[10:0]);
    peak = int'(ending[23:16]);
    last_peak = peak;
    last_passes_end = passes_end;
    if (timing[15:11] !== 5'd0 || timing[31:27] !== 5'd0 || ending[15:11] !== 5'd0 || ending[31:24] !== 8'd0) begin
      bench_log::error($sformatf("%s: reserved bits set in LAST_TIMING %h or LAST_END %h", where, timing, ending));
    end
    if (!window_field(load) || !window_field(first_end) || !window_field(passes_end) ||
        (monitor.last_passes > 0 && first_end != NEVER_REACHED && !(load < first_end && first_end <= passes_end)) ||
        (monitor.last_passes > 0 && !monitor.last_converged && first_end == NEVER_REACHED) ||
        (monitor.last_limit > 0 && load == NEVER_REACHED)) begin
      bench_log::error($sformatf("%s: phases out of order: load %0d, first pass end %0d, last pass end %0d", where, load, first_end, passes_end));
    end
    check_timing_fields(where, load, first_end, passes_end);
    // The flip queues hold the flips of corrections, and every committed flip of the
    // cube before was applied by the end of its window. A cube whose x, y and z passes
    // correct nothing never changes, so none of its passes queues a flip, and a cube
    // decoded with PASS_LIMIT = 0 runs no pass: each reads a peak of 0.
    if ((monitor.last_limit == 0 || monitor.last_all_pass_corrections == 0) && peak != 0) begin
      bench_log::error($sformatf("%s: queue peak %0d with pass limit %0d and %0d corrections in all passes; no flip entered a queue",
                                 where, peak, monitor.last_limit, monitor.last_all_pass_corrections));
    end
    $display("cube %0d registers: load %0d, first pass end %0d, passes end %0d, queue peak %0d",
             monitor.cubes_out, load, first_end, passes_end, peak);
    if (load > load_cycles_most) begin
      load_cycles_most = load;
    end
    if (first_end - load > first_pass_cycles_most) begin
      first_pass_cycles_most = first_end - load;
    end
    if (passes_end > passes_end_most) begin
      passes_end_most = passes_end;
    end
    if (peak > queue_peak_most) begin
      queue_peak_most = peak;
    end
  endtask

  // LAST_TIMING and LAST_END against their definitions. The first pass starts when the
  // z load ends, in window cycle 266 at the earliest, and exactly then in runs that set
  // load_exact, where every window before started its final z pass by about window cycle
  // 2,000, so that the copy of the next cube ran during that pass. A pass takes 4,096 / LANES read
  // steps and 10 more cycles to its barrier, exactly that when it corrects nothing. A
  // cube that converged reached its first barrier and ends at the barrier of the pass
  // after which the reference converged; one cut in its first pass never reached it.
  task automatic check_timing_fields(string where, int load, int first_end, int passes_end);
    int pass_cycles;
    int ending_pass;
    bit wrong;
    pass_cycles = 4096 / lanes + 10;
    ending_pass = monitor.last_converged ? monitor.last_converged_after : monitor.last_passes;
    wrong = 1'b0;
    if (monitor.last_limit > 0) begin
      wrong |= load < 266;
      wrong |= load_exact && load != 266;
      if (monitor.last_passes == 0) begin
        wrong |= first_end != NEVER_REACHED || passes_end == NEVER_REACHED || passes_end <= load;
      end else begin
        wrong |= first_end == NEVER_REACHED || first_end < load + pass_cycles;
        wrong |= passes_end == NEVER_REACHED || passes_end < first_end + (ending_pass - 1) * pass_cycles;
        if (monitor.last_quiet_from == 0) begin
          wrong |= first_end != load + pass_cycles;
        end
        if (monitor.last_name.substr(0, LAST_STEP_CUBE.len() - 1) == LAST_STEP_CUBE) begin
          wrong |= first_end != load + pass_cycles + LAST_STEP_EXTRA_CYCLES;
        end
        if (!monitor.last_overrun && monitor.last_quiet_from <= 1) begin
          wrong |= passes_end != first_end + (ending_pass - 1) * pass_cycles;
        end
        if (monitor.last_overrun) begin
          wrong |= passes_end <= first_end + (ending_pass - 1) * pass_cycles;
        end
      end
    end
    if (wrong) begin
      bench_log::error($sformatf("%s: LAST_TIMING load %0d, first pass end %0d, LAST_END %0d; %0d of %0d passes, converged after %0d, passes from %0d corrected nothing",
                                 where, load, first_end, passes_end, monitor.last_passes, monitor.last_limit, monitor.last_converged_after,
                                 monitor.last_quiet_from + 1));
    end
  endtask

  // a window cycle, or the mark of a point never reached
  function automatic bit window_field(int value);
    return value < WINDOW_CYCLES || value == NEVER_REACHED;
  endfunction

  // counts and last result as either reset leaves them
  task automatic check_cleared(string where);
    apb.read_expect(ADDRESS_CUBES, 32'h0, 32'hFFFF_FFFF, {" (CUBES ", where, ")"});
    apb.read_expect(ADDRESS_OVERRUNS, 32'h0, 32'hFFFF_FFFF, {" (OVERRUNS ", where, ")"});
    apb.read_expect(ADDRESS_FRAMING, 32'h0, 32'hFFFF_FFFF, {" (FRAMING ", where, ")"});
    apb.read_expect(ADDRESS_LAST_CUBE, 32'h0, 32'hFFFF_FFFF, {" (LAST_CUBE ", where, ")"});
    apb.read_expect(ADDRESS_LAST_TIMING, 32'h0, 32'hFFFF_FFFF, {" (LAST_TIMING ", where, ")"});
    apb.read_expect(ADDRESS_LAST_END, 32'h0, 32'hFFFF_FFFF, {" (LAST_END ", where, ")"});
  endtask

  // check the registers of every cube as it comes out, and clear its events
  task automatic follow_cubes(int count);
    follow_cubes_from(1, count);
  endtask

  task automatic follow_cubes_from(int first, int last);
    for (int index = first; index <= last; index++) begin
      wait_cube_out(index);
      pclk_cycles(11);
      check_last_cube($sformatf("cube %0d", index));
      check_irq_status(CUBE_DONE | (monitor.last_overrun ? OVERRUN : 3'b000), monitor.last_had_overrun ? OVERRUN : 3'b000,
                       CUBE_DONE | OVERRUN, $sformatf("cube %0d", index));
      monitor.last_had_overrun = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------- crafted errors

  function automatic void add_row(reference_cube cube, int y, int z, int x_first, int x_count);
    for (int x = x_first; x < x_first + x_count; x++) begin
      cube.flip(x, y, z);
    end
  endfunction

  // A position whose crossing lines all sit in syndrome bank 0: position bits 4:3 pick the bank
  function automatic int bank0_position();
    int pick;
    pick = random.below(16);
    return pick < 8 ? pick : pick + 24;
  endfunction

  // Corrections of the first x pass that all update syndrome bank 0 of the y and z stores,
  // one per cycle, so that the pass takes about count cycles: one error at a bank-0 position
  // in each of count x-lines with y outside the bank-0 positions, in planes first_z to last_z
  function automatic void add_x_pass_load(reference_cube cube, int count, int first_z, int last_z);
    bit used[LINES];
    int y;
    int z;
    int done;
    foreach (used[index]) begin
      used[index] = 1'b0;
    end
    done = 0;
    while (done < count) begin
      y = 8 + random.below(24);
      y = y < 32 ? y : y + 8;
      z = first_z + random.below(last_z - first_z + 1);
      if (!used[SIDE * z + y]) begin
        used[SIDE * z + y] = 1'b1;
        cube.flip(bank0_position(), y, z);
        done++;
      end
    end
  endfunction

  // The same for the first y pass: pairs at bank-0 positions in x-lines at bank-0 y, which the
  // x pass leaves, so that each y-line holds one error and its corrections update bank 0
  function automatic void add_y_pass_load(reference_cube cube, int pairs, int first_z, int last_z);
    bit x_line_used[LINES];
    bit y_line_used[LINES];
    int x_first;
    int x_second;
    int y;
    int z;
    int done;
    foreach (x_line_used[index]) begin
      x_line_used[index] = 1'b0;
      y_line_used[index] = 1'b0;
    end
    done = 0;
    while (done < pairs) begin
      x_first = bank0_position();
      x_second = bank0_position();
      y = bank0_position();
      z = first_z + random.below(last_z - first_z + 1);
      if (x_first != x_second && !x_line_used[SIDE * z + y] && !y_line_used[SIDE * z + x_first] && !y_line_used[SIDE * z + x_second]) begin
        x_line_used[SIDE * z + y] = 1'b1;
        y_line_used[SIDE * z + x_first] = 1'b1;
        y_line_used[SIDE * z + x_second] = 1'b1;
        cube.flip(x_first, y, z);
        cube.flip(x_second, y, z);
        done++;
      end
    end
  endfunction

  // four errors at the corners of a square; lines in its plane then hold two errors each
  function automatic void add_square(reference_cube cube, int axis, int fixed, int first_a, int second_a, int first_b, int second_b);
    for (int a = 0; a < 2; a++) begin
      for (int b = 0; b < 2; b++) begin
        if (axis == 0) begin
          cube.flip(fixed, a == 0 ? first_a : second_a, b == 0 ? first_b : second_b);
        end else if (axis == 1) begin
          cube.flip(a == 0 ? first_a : second_a, fixed, b == 0 ? first_b : second_b);
        end else begin
          cube.flip(a == 0 ? first_a : second_a, b == 0 ? first_b : second_b, fixed);
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------- runs

  // Cubes back to back at a pre-FEC BER just over 2e-3, some with idle gaps
  task automatic run_workload();
    int cubes;
    int gaps[6];
    cubes = 6;
    void'($value$plusargs("cubes=%d", cubes));
    edge_limit += 64'(cubes - 6) * 2100;
    gaps = '{0, 0, 0, 1 + random.below(15), 0, random.below(16)};
    load_exact = 1'b1;
    apb.write(ADDRESS_IRQ_ENABLE, 32'h7);
    fork
      begin
        for (int index = 0; index < cubes; index++) begin
          send_cube(new_cube($sformatf("workload%0d", index), 525 + random.below(16)), gaps[index % 6]);
        end
        driver.idle(1);
      end
      follow_cubes(cubes);
    join
    wait_drained();
    check_irq_line("workload");
    $display("FIGURE cube_interval_cycles %0d", monitor.interval_back_to_back);
    $display("FIGURE latency_cycles %0d", monitor.latency);
    $display("FIGURE overruns %0d", monitor.overruns);
    $display("FIGURE missed_iterations %0d", monitor.missed);
    $display("FIGURE pre_fec_ber_ppm %0.1f", real'(monitor.error_bits) * 1.0e6 / (real'(monitor.cubes_out) * real'(CUBE_BITS)));
    $display("FIGURE cubes %0d", monitor.cubes_out);
    $display("FIGURE load_cycles %0d", load_cycles_most);
    $display("FIGURE first_pass_cycles %0d", first_pass_cycles_most);
    $display("FIGURE passes_end_cycle %0d", passes_end_most);
    $display("FIGURE queue_peak %0d", queue_peak_most);
    if (monitor.interval_back_to_back == 0) begin
      bench_log::error("no two cubes came out back to back");
    end
  endtask

  // One error in each x-line of the twelve planes up to last_plane whose flips go to cube
  // bank fill_bank, 192 in all. The first pass fills that bank's queue near its end, where
  // the cycles left cover every line still to come, so it must be committed early and
  // complete.
  function automatic reference_cube late_queue_cube(int fill_bank, int last_plane);
    reference_cube cube;
    cube = new(.cube_name($sformatf("early_commit%0d", fill_bank)));
    cube.encode(random, 1'b0);
    for (int z = last_plane - 11; z <= last_plane; z++) begin
      for (int y = 0; y < SIDE; y++) begin
        if ((y / 4 + z) % 4 == fill_bank) begin
          cube.flip(random.below(SIDE), y, z);
        end
      end
    end

    // One error in each other bank in the last read step, read after the early commit, so
    // that its flip enters an empty queue committed and leaves in the next cycles. Queue 1
    // fills only after plane 63's bank-0 lines have been read unless its planes end at 61.
    for (int y = 48; y < SIDE; y += 4) begin
      if ((y / 4 + 63) % 4 != fill_bank) begin
        cube.flip(random.below(SIDE), y + random.below(4), 63);
      end
    end
    cube.decode();
    return cube;
  endfunction

  // The k-th of bank 0's x-lines in read order (z, then y), as 64 z + y. Each plane holds
  // sixteen, in the y-groups g with (g + z) mod 4 = 0, and 16 lanes read four in each step.
  function automatic int bank0_x_line(int k);
    int z;
    int rank;
    int group;
    z = k / 16;
    rank = k % 16;
    group = (4 - z % 4) % 4 + 4 * (rank / 4);
    return SIDE * z + 4 * group + rank % 4;
  endfunction

  function automatic void add_bank0_error(reference_cube cube, random_source source, int k);
    int line;
    line = bank0_x_line(k);
    cube.flip(source.below(SIDE), line % SIDE, line / SIDE);
  endfunction

  // 205 single errors in bank 0's x-lines, the first 205 in read order or spread evenly
  // over all 1,024. Queue 0 fills in the first pass with 30 corrections still to come,
  // so the pass must be committed early and the first pass corrects every error.
  function automatic reference_cube full_queue_lines_cube(bit spread);
    reference_cube cube;
    cube = new(.cube_name(spread ? "full_queue_spread" : "full_queue_first"));
    cube.encode(random, 1'b0);
    for (int index = 0; index < 205; index++) begin
      add_bank0_error(cube, random, spread ? index * 1024 / 205 : index);
    end
    cube.decode();
    return cube;
  endfunction

  // 177 single errors in bank 0's x-lines from plane 0 on, and errors at a bit-error ratio
  // of 1e-3 (197 in 3,072 lines) in the other banks' x-lines
  function automatic reference_cube full_queue_mixed_cube();
    reference_cube cube;
    int x;
    int y;
    int z;
    int done;
    cube = new(.cube_name("full_queue_mixed"));
    cube.encode(random, 1'b0);
    for (int index = 0; index < 177; index++) begin
      add_bank0_error(cube, random, index);
    end
    done = 0;
    while (done < 197) begin
      x = random.below(SIDE);
      y = random.below(SIDE);
      z = random.below(SIDE);
      if ((y / 4 + z) % 4 != 0 && cube.get_bit(x, y, z) == cube.coded[SIDE * z + y][x]) begin
        cube.flip(x, y, z);
        done++;
      end
    end
    cube.decode();
    return cube;
  endfunction

  // 175 single errors in bank 0's first x-lines, which fill queue 0, then one in a bank-0
  // x-line of each read step from step to step + 24 (steps of 16 lanes). While queue 0 is
  // full, the lanes whose head flip waits for it take these corrections, and a lane buffer
  // that reaches four stalls the read steps. Each cube draws its lines from a source of
  // its own, so that it stays the same whatever the run sends before it.
  function automatic reference_cube full_queue_step_cube(int step);
    reference_cube cube;
    random_source pattern;
    cube = new(.cube_name($sformatf("full_queue_step%0d", step)));
    cube.encode(random, 1'b0);
    pattern = new(64'(step) * 64'd1_000_003 + 64'd24);
    for (int index = 0; index < 175; index++) begin
      add_bank0_error(cube, pattern, index);
    end
    for (int later = step; later <= step + 24; later++) begin
      add_bank0_error(cube, pattern, 4 * later + pattern.below(4));
    end
    cube.decode();
    return cube;
  endfunction

  // 175 single errors in bank 0's last x-lines in read order, which fill queue 0 at the
  // first pass's end, and two errors in each of bank 0's first 300 x-lines, which the y
  // pass corrects as 600 flips into bank 0. The errors of one plane's double lines sit at
  // distinct x, so that each y-line holds one. The first pass is committed early near its
  // end, and in the y pass's first two cycles the registered judgment is still the first
  // pass's, so an early commit there would let the y pass run past its cut. The y pass is
  // held by the full queue and cut, and the cube leaves with one pass and the overrun flag.
  // The cube draws from a source of its own, so that the cubes after it stay the same.
  function automatic reference_cube stale_commit_cube();
    reference_cube cube;
    random_source pattern;
    int line;
    int offset;
    cube = new(.cube_name("stale_commit"));
    pattern = new(64'd2_024_664);
    cube.encode(pattern, 1'b0);
    for (int index = 1024 - 175; index < 1024; index++) begin
      add_bank0_error(cube, pattern, index);
    end
    for (int index = 0; index < 300; index++) begin
      if (index % 16 == 0) begin
        offset = pattern.below(SIDE);
      end
      line = bank0_x_line(index);
      for (int error = 0; error < 2; error++) begin
        cube.flip((offset + 2 * (index % 16) + error) % SIDE, line % SIDE, line / SIDE);
      end
    end
    cube.decode();
    return cube;
  endfunction

  // Full rows y = 0 and 1 of plane 0 and half rows y = 2 and 3 of plane 4, 192 errors whose
  // z-pass flips go to cube bank 0, then 56 squares of four errors in rows 16 to 19 whose
  // flips go to banks 1 to 3. Every x-line and y-line holds an even count of errors and
  // every z-line one, so only the first z pass corrects, 416 lines. Queue 0 fills and the
  // pass is committed early in window cycle 982, where the condition holds by 8 cycles,
  // so an R too large by 8 would hold the pass until the cut. The cube leaves with five
  // passes, cut in its final z pass. It draws from a source of its own, so that the cubes
  // after it stay the same.
  function automatic reference_cube z_commit_cube();
    reference_cube cube;
    random_source pattern;
    int bank;
    int x;
    int y;
    int z;
    cube = new(.cube_name("z_pass_commit"));
    pattern = new(64'd2_026_359);
    cube.encode(pattern, 1'b0);
    add_row(cube, 0, 0, 0, SIDE);
    add_row(cube, 1, 0, 0, SIDE);
    add_row(cube, 2, 4, 0, SIDE / 2);
    add_row(cube, 3, 4, 0, SIDE / 2);
    for (int square = 0; square < Z_COMMIT_SQUARES; square++) begin
      bank = 1 + square % 3;
      y = 16 + 2 * (square / 32);
      x = 2 * (square % 32);
      z = (bank + 4 - (y / 4) % 4) % 4 + 8 * (square % 7);
      add_square(cube, 2, z, x, x + 1, y, y + 1);
    end
    cube.decode();
    return cube;
  endfunction

  // A cube whose first pass filled a queue leaves with all its passes and no overrun, and
  // one whose errors are all single errors in x-lines leaves with every error corrected
  task automatic check_full_queue(bit all_corrected);
    if (monitor.last_overrun || last_peak < 175) begin
      bench_log::error($sformatf("%s: overrun %0b, queue peak %0d; a full queue committed early must let the pass complete",
                                 monitor.last_name, monitor.last_overrun, last_peak));
    end
    if (monitor.last_passes != monitor.last_limit) begin
      bench_log::error($sformatf("%s: %0d of %0d passes; a full queue must not hold the pass until the cut",
                                 monitor.last_name, monitor.last_passes, monitor.last_limit));
    end
    if (all_corrected && monitor.last_residual != 0) begin
      bench_log::error($sformatf("%s: %0d errors left after %0d passes, none expected",
                                 monitor.last_name, monitor.last_residual, monitor.last_passes));
    end
  endtask

  // High BER: cubes leave with the passes they completed, checked at that count. Two
  // early commits, filling queues 0 and 1, send a last-step flip into each other queue.
  // Seven lightly damaged cubes fill queue 0 early in the first pass and must leave with
  // every pass. One cube, whose first pass leaves queue 0 full, must not be committed early
  // in its second pass on the first pass's judgment, and one whose first z pass fills queue
  // 0 must be committed early by a margin of 8 cycles. Seven more cubes, whose 3,200 errors
  // leave too many flips to come for an early commit, are cut in their first pass and take
  // OVERRUNS past 8 before the last cube, whichever of the cubes before overran.
  task automatic run_overrun();
    int counts[4];
    int stale_index;
    int z_commit_index;
    int first_repeated;
    reference_cube repeated;
    counts = '{1000, 1400, 3200, 525};
    stale_index = 6 + FULL_QUEUE_CUBES;
    z_commit_index = stale_index + 1;
    first_repeated = z_commit_index + 1;
    apb.write(ADDRESS_IRQ_ENABLE, 32'h7);
    fork
      begin
        for (int index = 0; index < 3; index++) begin
          send_cube(new_cube($sformatf("overrun%0d", index), counts[index]), 0);
        end
        send_cube(late_queue_cube(0, 63), 0);
        send_cube(late_queue_cube(1, 61), 0);
        send_cube(full_queue_lines_cube(1'b0), 0);
        send_cube(full_queue_lines_cube(1'b1), 0);
        send_cube(full_queue_mixed_cube(), 0);
        foreach (FULL_QUEUE_STEPS[index]) begin
          send_cube(full_queue_step_cube(FULL_QUEUE_STEPS[index]), 0);
        end
        send_cube(stale_commit_cube(), 0);
        send_cube(z_commit_cube(), 0);
        repeated = new_cube("overrun_repeated", counts[2]);
        for (int index = 0; index < OVERRUNS_REPEATED; index++) begin
          send_cube(repeated, 0);
        end
        send_cube(new_cube("overrun3", counts[3]), 0);
        driver.idle(1);
      end
      begin
        follow_cubes(3);
        for (int index = 4; index < stale_index; index++) begin
          follow_cubes_from(index, index);
          check_full_queue(monitor.last_name != "full_queue_mixed");
        end

        // cut rule with queue 0 full of 176 uncommitted flips
        follow_cubes_from(stale_index, stale_index);
        if (monitor.last_passes != 1 || !monitor.last_overrun || last_passes_end != 1681) begin
          bench_log::error($sformatf("%s: %0d passes, overrun %0b, LAST_END %0d; the second pass must be held by the full queue and cut in window cycle 1,681",
                                     monitor.last_name, monitor.last_passes, monitor.last_overrun, last_passes_end));
        end

        // early commit of a z pass by 8 cycles
        follow_cubes_from(z_commit_index, z_commit_index);
        if (monitor.last_passes != 5 || !monitor.last_overrun || monitor.last_residual != 0 || last_peak < 175 ||
            last_passes_end != 2033) begin
          bench_log::error($sformatf("%s: %0d passes, overrun %0b, %0d errors left, queue peak %0d, LAST_END %0d; the full queue of the z pass must be committed early and the sixth pass cut in window cycle 2,033",
                                     monitor.last_name, monitor.last_passes, monitor.last_overrun, monitor.last_residual,
                                     last_peak, last_passes_end));
        end
        for (int index = first_repeated; index < first_repeated + OVERRUNS_REPEATED; index++) begin
          follow_cubes_from(index, index);
          if (!monitor.last_overrun || monitor.last_passes != 0) begin
            bench_log::error($sformatf("%s: %0d passes, overrun %0b; the repeated cube must be cut in its first pass",
                                       monitor.last_name, monitor.last_passes, monitor.last_overrun));
          end
        end
        follow_cubes_from(first_repeated + OVERRUNS_REPEATED, first_repeated + OVERRUNS_REPEATED);
      end
    join
    wait_drained();
    check_irq_line("overrun");
    if (monitor.overruns_since_reset < 8) begin
      bench_log::error($sformatf("only %0d overruns counted; OVERRUNS must be read at 8 and more", monitor.overruns_since_reset));
    end
    if (monitor.last_overrun) begin
      bench_log::error("the last cube, at 2e-3, overran");
    end
  endtask

  // 32 corrections into one cube word at the end of a pass: a y-pass burst and two z-pass
  // bursts, first alone, then after x and y passes slowed by crossing updates that meet one
  // syndrome bank, so that the window's end comes near the z-pass bursts. Four cubes
  // more are cut while flips still enter the queues.
  task automatic run_burst();
    int x_load[4];
    int y_load[4];
    int held_first[4];
    int held_count[4];
    int peak_alone;
    reference_cube cube;
    x_load = '{0, 600, 630, 650};
    y_load = '{0, 270, 290, 300};
    held_first = '{18, 14, 17, 19};
    held_count = '{8, 2, 4, 6};
    peak_alone = 0;
    apb.write(ADDRESS_IRQ_ENABLE, 32'h7);
    fork
      begin
        for (int index = 0; index < 4; index++) begin
          cube = new(.cube_name($sformatf("burst%0d", index)));
          cube.encode(random, 1'b0);
          add_x_pass_load(cube, x_load[index], 0, 55);
          add_y_pass_load(cube, y_load[index], 0, 55);
          add_row(cube, 61, 63, 0, 32);
          add_row(cube, 63, 62, 32, 32);
          add_row(cube, 59, 62, 32, 32);
          cube.decode();
          send_cube(cube, 0);
        end

        // The same slow x and y passes, and errors that only the second x pass can
        // correct, read in the steps in which the window's end cuts that pass, so that
        // flips are still entering the queues in the cycle of the cut and of the drop
        for (int index = 0; index < 4; index++) begin
          cube = new(.cube_name($sformatf("cut_in_flight%0d", index)));
          cube.encode(random, 1'b0);
          add_x_pass_load(cube, 650, 0, 55);
          add_y_pass_load(cube, 300, 0, 55);
          for (int k = held_first[index]; k < held_first[index] + held_count[index]; k++) begin
            add_held_square(cube, 0, k);
          end
          cube.decode();
          send_cube(cube, 0);
        end
        driver.idle(1);
      end
      begin
        follow_cubes(1);
        peak_alone = queue_peak_most;
        follow_cubes_from(2, 8);
      end
    join
    wait_drained();
    if (peak_alone < 32) begin
      bench_log::error($sformatf("queue peak %0d with the bursts alone; a burst puts 32 flips into one queue", peak_alone));
    end
  endtask

  // Cubes whose first pass is slowed by crossing updates that all meet one syndrome bank, so
  // that the window's end cuts a late pass. A cube that has converged before that cut leaves
  // with every pass and no overrun, in both revisions; one that converges later is cut short.
  task automatic run_converge_late();
    int load[4];
    bit rows[4];
    reference_cube cube;
    load = '{380, 480, 380, 480};
    rows = '{1'b0, 1'b0, 1'b1, 1'b1};
    load_exact = 1'b1;
    apb.write(ADDRESS_IRQ_ENABLE, 32'h7);
    fork
      begin
        for (int index = 0; index < 4; index++) begin
          cube = new(.cube_name($sformatf("late%0d", index)));
          cube.encode(random, 1'b0);
          add_x_pass_load(cube, load[index], 0, 19);
          if (rows[index]) begin
            add_row(cube, 63, 20, 0, 32);
            add_row(cube, 59, 20, 0, 32);
          end
          cube.decode();
          send_cube(cube, 0);
        end
        driver.idle(1);
      end
      follow_cubes(4);
    join
    wait_drained();
    check_irq_line("converge_late");
  endtask

  // Framing errors at several points of the previous cube's window, words outside cubes,
  // errors every other cycle, then whole cubes again
  task automatic run_framing();
    longint start_edge;
    bit sent_all;
    reference_cube cube;
    apb.write(ADDRESS_IRQ_ENABLE, 32'h7);

    // a gap late in a cube, during the previous cube's final passes
    send_cube(new_cube("framing_a", 525), 0);
    cube = new_cube("cut_gap_late", 525);
    driver.send(cube, 1900, 1'b1, start_edge, sent_all);
    driver.idle(2);
    framing_expected++;

    // in_start without in_valid has no effect
    driver.stray(1, 1'b0, 1'b1);
    driver.idle(1);
    send_cube(new_cube("framing_b", 525), 0);

    // in_start early in a cube, and again in the middle of the next
    cube = new_cube("cut_start_early", 525);
    driver.send(cube, 300, 1'b1, start_edge, sent_all);
    framing_expected++;
    cube = new_cube("cut_start_mid", 525);
    driver.send(cube, 1024, 1'b1, start_edge, sent_all);
    framing_expected++;
    send_cube(new_cube("framing_c", 525), 0);

    // a gap at the last word, words without in_start, errors every other cycle
    cube = new_cube("cut_last_word", 525);
    driver.send(cube, WORDS - 1, 1'b1, start_edge, sent_all);
    driver.idle(1);
    framing_expected++;
    driver.stray(20, 1'b1, 1'b0);
    driver.idle(2);
    for (int index = 0; index < 6; index++) begin
      driver.send(cube, 1, 1'b1, start_edge, sent_all);
      driver.idle(1);
      framing_expected++;
    end

    // a gap and in_start in the next cycle: one error, and the new cube counts
    cube = new_cube("cut_gap_then_start", 525);
    driver.send(cube, 500, 1'b1, start_edge, sent_all);
    framing_expected++;
    send_cube(new_cube("framing_d", 525), 1);
    send_cube(new_cube("framing_e", 525), 0);

    // a cube dropped early in the window of the one before, before that window takes its
    // copy, and the next cube only after it: the copy must wait for that cube
    cube = new_cube("cut_before_copy", 525);
    driver.send(cube, 64, 1'b1, start_edge, sent_all);
    driver.idle(400);
    framing_expected++;
    send_cube(new_cube("framing_f", 525), 0);
    driver.idle(1);
    wait_drained();
    pclk_cycles(11);
    check_last_cube("framing");
    check_irq_status(CUBE_DONE | FRAMING_ERROR, 3'b000, 3'b111, "framing");
    if (monitor.cubes_out != 6 || monitor.overruns != 0) begin
      bench_log::error($sformatf("%0d whole cubes came out with %0d overruns, 6 and none expected", monitor.cubes_out, monitor.overruns));
    end
    check_irq_line("framing");
  endtask

  // Crossing updates to one syndrome entry 0 to 3 cycles apart, and flips back to back into one word
  function automatic void add_same_entry_cases(reference_cube cube);
    // z pass: one x-store entry hit from four read steps. A z-line (x, y) is read in step
    // 2y + x/32 with 32 lanes and 4y + x/16 with 16, so the three squares below put those
    // updates 0 to 3 cycles apart with either lane count.
    add_square(cube, 2, 3, 5, 37, 8, 9);
    add_square(cube, 2, 13, 6, 22, 24, 25);
    add_square(cube, 2, 15, 7, 55, 28, 29);
    // z pass: two corrections in one step to one x-line, and the y-lines again two steps on
    add_square(cube, 2, 9, 12, 14, 18, 19);
    // x pass: y-line updated one step apart, z-lines two steps apart
    add_square(cube, 0, 44, 24, 40, 30, 31);
    // y pass: one x-line updated from two lanes of one step, and from the next step
    add_row(cube, 50, 40, 20, 2);
    add_row(cube, 51, 40, 29, 1);
    add_row(cube, 51, 40, 36, 1);
    // x pass: four flips into one cube word, and z pass: eight into another
    for (int y = 0; y < 4; y++) begin
      cube.flip(10 + 7 * y, 44 + y, 50);
    end
    for (int x = 0; x < 4; x++) begin
      cube.flip(40 + x, 26, 55);
      cube.flip(40 + x, 27, 55);
    end
  endfunction

  // An error that only a later pass along axis can correct: a square of four errors in a
  // plane across axis, whose other lines all hold two of them, and on each of the four
  // axis-lines one more error that a crossing pass corrects first. The next pass along axis
  // then finds each line with a single error, but only if the crossing updates reached
  // those lines' syndromes, and a line that missed its update miscorrects. Square k uses
  // lines k and k + 32 (every bank and slot once over k) and planes 2k and 2k + 1.
  function automatic void add_held_square(reference_cube cube, int axis, int k);
    int along;
    int extra[4];
    int across[2];
    int plane[2];
    int picked;
    bit taken[SIDE];
    int value;
    foreach (taken[index]) begin
      taken[index] = 1'b0;
    end
    along = random.below(SIDE);
    taken[along] = 1'b1;
    picked = 0;
    while (picked < 4) begin
      value = random.below(SIDE);
      if (!taken[value]) begin
        taken[value] = 1'b1;
        extra[picked] = value;
        picked++;
      end
    end
    across = '{k, k + 32};
    plane = '{2 * k, 2 * k + 1};
    for (int line = 0; line < 4; line++) begin
      for (int error = 0; error < 2; error++) begin
        held_square_flip(cube, axis, error == 0 ? along : extra[line], across[line % 2], plane[line / 2]);
      end
    end
  endfunction

  // along is the coordinate on axis; across and plane are the two others in x, y, z order
  function automatic void held_square_flip(reference_cube cube, int axis, int along, int across, int plane);
    if (axis == 0) begin
      cube.flip(along, across, plane);
    end else if (axis == 1) begin
      cube.flip(across, along, plane);
    end else begin
      cube.flip(across, plane, along);
    end
  endfunction

  // A flip queue chase. The first pass queues first_count[bank] flips for each cube bank,
  // from single errors in x-lines of planes 32 to 47, and the second pass a burst from
  // burst_planes[bank] planes from burst_z[bank] on, while the applier takes the first
  // ones. A burst holds two errors in each of the bank's first burst_lines x-lines of its
  // planes, in columns that no other line of the plane uses, so each makes 2 * burst_lines
  // flips a plane. Two banks with 16 lines, or four with 8, fill a plane. The tail then
  // runs ahead of the head, and at each multiple of 16 slots between them a flip enters at
  // the head's offset in a group of slots ahead while the head's own flip leaves.
  function automatic reference_cube queue_chase_cube(string name, int first_count[4], int burst_z[4], int burst_planes[4],
                                                     int burst_lines = 16);
    reference_cube cube;
    bit used[LINES];
    int columns[SIDE][SIDE];
    int taken[SIDE];
    int other;
    int keep;
    int y;
    int z;
    int done;
    int lines;
    cube = new(.cube_name(name));
    cube.encode(random, 1'b0);
    foreach (used[index]) begin
      used[index] = 1'b0;
    end

    // the columns of each plane in a random order, taken in turn
    for (z = 0; z < SIDE; z++) begin
      taken[z] = 0;
      for (int index = 0; index < SIDE; index++) begin
        columns[z][index] = index;
      end
      for (int index = SIDE - 1; index > 0; index--) begin
        other = random.below(index + 1);
        keep = columns[z][index];
        columns[z][index] = columns[z][other];
        columns[z][other] = keep;
      end
    end

    for (int bank = 0; bank < 4; bank++) begin
      // first pass: single errors in the bank's x-lines of planes 32 to 47
      done = 0;
      while (done < first_count[bank]) begin
        y = random.below(SIDE);
        z = 32 + random.below(16);
        if ((y / 4 + z) % 4 == bank && !used[SIDE * z + y]) begin
          used[SIDE * z + y] = 1'b1;
          cube.flip(random.below(SIDE), y, z);
          done++;
        end
      end

      // second pass: the burst
      for (z = burst_z[bank]; z < burst_z[bank] + burst_planes[bank]; z++) begin
        lines = 0;
        for (y = 0; y < SIDE; y++) begin
          if ((y / 4 + z) % 4 == bank && lines < burst_lines) begin
            lines++;
            cube.flip(columns[z][taken[z]], y, z);
            cube.flip(columns[z][taken[z] + 1], y, z);
            taken[z] += 2;
          end
        end
      end
    end
    cube.decode();
    return cube;
  endfunction

  // Eight chases. The first, with queue 0 alone, meets the head at 32 slots. In the next
  // four, every queue takes 96 flips at once from planes 1 to 6, which enter each queue at
  // about three in four cycles while the head leaves at one in two, so the distance grows
  // by one slot in four cycles. These bursts find every head 5 slots on, and in chase c
  // queue q starts from entry (q + c) mod 4 of starts: 40 slots reach 48, 58 reach 64 and
  // 80, 90 reach 96 and 112, and 122 reach 128 and 144. In the next two, two queues go
  // from 12 slots to 16, from plane 1, at one flip a cycle, and the two others from 24
  // slots to 32, from plane 9, where their heads stand 26 slots on. In the last, all four
  // queues take the burst of the first four from 135 slots, so each tail passes 160 and
  // stops short of the 175 entries at which the queue takes no more flips.
  task automatic send_queue_chases();
    int starts[4];
    int first_count[4];
    int burst_z[4];
    int burst_planes[4];
    // queue 0 alone first, its burst meeting the head in group 1 from group 3
    send_cube(queue_chase_cube("queue_chase", '{48, 0, 0, 0}, '{9, 0, 0, 0}, '{1, 0, 0, 0}), 0);

    starts = '{40, 58, 90, 122};
    for (int chase = 0; chase < 6; chase++) begin
      for (int queue = 0; queue < 4; queue++) begin
        if (chase < 4) begin
          burst_z[queue] = 1;
          burst_planes[queue] = 6;
          first_count[queue] = 5 + starts[(queue + chase) % 4];
        end else begin
          burst_z[queue] = queue / 2 == chase - 4 ? 1 : 9;
          burst_planes[queue] = 1;
          first_count[queue] = queue / 2 == chase - 4 ? 5 + 12 : 26 + 24;
        end
      end
      send_cube(queue_chase_cube($sformatf("queue_chase%0d", chase + 1), first_count, burst_z, burst_planes, chase < 4 ? 8 : 16), 0);
    end
    send_cube(queue_chase_cube("queue_chase7", '{140, 140, 140, 140}, '{1, 1, 1, 1}, '{6, 6, 6, 6}, 8), 0);
  endtask

  // The queue chases go first, while the queues start at slot 0
  task automatic run_rmw_same_entry();
    reference_cube cube;
    apb.write(ADDRESS_IRQ_ENABLE, 32'h7);
    fork
      begin
        send_queue_chases();
        for (int index = 0; index < 2; index++) begin
          cube = new(.cube_name($sformatf("same_entry%0d", index)));
          cube.encode(random, 1'b0);
          add_same_entry_cases(cube);
          if (index == 1) begin
            cube.inject_random(random, 525, 0, SIDE - 1);
          end
          cube.decode();
          send_cube(cube, 0);
        end
        for (int axis = 0; axis < 3; axis++) begin
          cube = new(.cube_name($sformatf("held_squares_axis%0d", axis)));
          cube.encode(random, 1'b0);
          for (int k = 0; k < 32; k++) begin
            add_held_square(cube, axis, k);
          end
          cube.decode();
          send_cube(cube, 0);
        end
        driver.idle(1);
      end
      follow_cubes(13);
    join
    wait_drained();
  endtask

  // Every register: reset values, access types, strobes, unmapped addresses, W1C against events, irq, pass limit
  task automatic run_apb();
    bit [31:0] data;
    bit [31:0] original[12];
    bit [11:0] unmapped[6];
    reference_cube cube;
    longint start_edge;
    bit sent_all;
    int set_count;
    int cleared_count;
    int same_cycle;
    longint clear_edge;
    longint event_edge;

    // reset values
    apb.read_expect(ADDRESS_ID, {16'hFEC3, 8'(revision), 8'(lanes)}, 32'hFFFF_FFFF, " (ID)");
    apb.read_expect(ADDRESS_CTRL, 32'(most_passes), 32'hFFFF_FFFF, " (CTRL)");
    apb.read_expect(ADDRESS_STATUS, 32'h1, 32'hFFFF_FFFF, " (STATUS)");
    apb.read_expect(ADDRESS_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, " (IRQ_STATUS)");
    apb.read_expect(ADDRESS_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, " (IRQ_ENABLE)");
    apb.read_expect(ADDRESS_CUBES, 32'h0, 32'hFFFF_FFFF, " (CUBES)");
    apb.read_expect(ADDRESS_OVERRUNS, 32'h0, 32'hFFFF_FFFF, " (OVERRUNS)");
    apb.read_expect(ADDRESS_FRAMING, 32'h0, 32'hFFFF_FFFF, " (FRAMING)");
    apb.read_expect(ADDRESS_LAST_CUBE, 32'h0, 32'hFFFF_FFFF, " (LAST_CUBE)");
    apb.read_expect(ADDRESS_UNCONVERGED, 32'h0, 32'hFFFF_FFFF, " (UNCONVERGED)");
    apb.read_expect(ADDRESS_LAST_TIMING, 32'h0, 32'hFFFF_FFFF, " (LAST_TIMING)");
    apb.read_expect(ADDRESS_LAST_END, 32'h0, 32'hFFFF_FFFF, " (LAST_END)");
    if (irq !== 1'b0) begin
      bench_log::error("irq high after reset");
    end

    // address bits 1:0 are ignored
    for (int low = 1; low < 4; low++) begin
      apb.read_expect(ADDRESS_ID | 12'(low), {16'hFEC3, 8'(revision), 8'(lanes)}, 32'hFFFF_FFFF, " (ID, low address bits)");
    end

    // unmapped addresses: error, zero, no effect
    unmapped = '{12'h030, 12'h034, 12'h040, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      apb.read(unmapped[index], data, 1'b1);
      if (data !== 32'd0) begin
        bench_log::error($sformatf("unmapped %h reads %h", unmapped[index], data));
      end
      apb.write(unmapped[index], 32'hFFFF_FFFF, 4'hF, 1'b1);
    end

    // read-only registers ignore writes, without an error
    foreach (original[index]) begin
      apb.read(12'(4 * index), original[index]);
    end
    foreach (original[index]) begin
      if (index != 1 && index != 3 && index != 4 && !(index == 9 && revision == 8'h0B)) begin
        apb.write(12'(4 * index), 32'hFFFF_FFFF);
      end
    end
    foreach (original[index]) begin
      apb.read_expect(12'(4 * index), original[index], 32'hFFFF_FFFF, " (after writes to read-only registers and unmapped addresses)");
    end

    // CTRL: byte strobes, reserved bits, the transfer flag
    apb.write(ADDRESS_CTRL, 32'h5, 4'b1110);
    apb.read_expect(ADDRESS_CTRL, 32'(most_passes), 32'hFFFF_FFFF, " (CTRL after a write without byte 0)");
    apb.write(ADDRESS_CTRL, 32'h5, 4'b0000);
    apb.read_expect(ADDRESS_CTRL, 32'(most_passes), 32'hFFFF_FFFF, " (CTRL after a write without strobes)");
    apb.write(ADDRESS_CTRL, 32'hFFFF_FFF3, 4'b0001);
    apb.read(ADDRESS_STATUS, data);
    $display("STATUS right after a CTRL write: %h", data);
    apb.read_expect(ADDRESS_CTRL, 32'h3, 32'hFFFF_FFFF, " (CTRL, reserved bits)");
    set_pass_limit(15);
    apb.read_expect(ADDRESS_CTRL, 32'hF, 32'hFFFF_FFFF, " (CTRL)");

    // IRQ_ENABLE
    apb.write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1110);
    apb.read_expect(ADDRESS_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, " (IRQ_ENABLE after a write without byte 0)");
    apb.write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFB, 4'b0001);
    apb.read_expect(ADDRESS_IRQ_ENABLE, 32'h3, 32'hFFFF_FFFF, " (IRQ_ENABLE)");

    // a framing event: status bit, count, strobes on the clear, irq
    cube = new_cube("apb_cut", 0);
    driver.send(cube, 10, 1'b1, start_edge, sent_all);
    driver.idle(1);
    framing_expected++;
    pclk_cycles(8);
    apb.read_expect(ADDRESS_FRAMING, 32'h1, 32'hFFFF_FFFF, " (FRAMING)");
    check_irq_status(FRAMING_ERROR, 3'b000, 3'b000, "framing event");
    check_irq_line("framing event, not enabled");
    apb.write(ADDRESS_IRQ_ENABLE, 32'h4);
    check_irq_line("framing event, enabled");
    if (irq !== 1'b1) begin
      bench_log::error("irq low with FRAMING_ERROR set and enabled");
    end
    apb.write(ADDRESS_IRQ_STATUS, 32'h4, 4'b1110);
    apb.write(ADDRESS_IRQ_STATUS, 32'h3);
    check_irq_status(FRAMING_ERROR, 3'b000, 3'b000, "after clears of other bits");
    apb.write(ADDRESS_IRQ_STATUS, 32'h4, 4'b0001);
    check_irq_status(3'b000, 3'b000, 3'b000, "after the clear");
    check_irq_line("after the clear");

    // W1C against a new event, the clear swept over whole pclk cycles across the event. irq
    // (FRAMING_ERROR enabled) rises one cycle after the bit sets, in every correct outcome,
    // which dates the event at edge E. A clear completing before or at E leaves the bit set,
    // one after E clears it, and an event that never raised irq was lost.
    apb.write(ADDRESS_IRQ_ENABLE, 32'h4);
    set_count = 0;
    cleared_count = 0;
    same_cycle = 0;
    for (int offset = 0; offset < 14; offset++) begin
      apb.irq_high_edge = -1;
      apb.irq_armed = 1'b1;
      fork
        begin
          #40.0;
          driver.send(cube, 4, 1'b1, start_edge, sent_all);
          driver.idle(1);
        end
        begin
          pclk_cycles(offset);
          apb.write(ADDRESS_IRQ_STATUS, 32'h4);
          clear_edge = apb.completed_edge;
        end
      join
      framing_expected++;
      pclk_cycles(16);
      apb.irq_armed = 1'b0;
      apb.read(ADDRESS_IRQ_STATUS, data);
      event_edge = apb.irq_high_edge - 2;
      if (apb.irq_high_edge < 0) begin
        bench_log::error($sformatf("W1C sweep step %0d: irq never rose, so the framing event was lost", offset));
      end else if (data[2] !== (clear_edge <= event_edge)) begin
        bench_log::error($sformatf("W1C sweep step %0d: clear at pclk edge %0d, event at %0d, FRAMING_ERROR %b",
                                   offset, clear_edge, event_edge, data[2]));
      end
      same_cycle += clear_edge == event_edge ? 1 : 0;
      set_count += data[2] ? 1 : 0;
      cleared_count += data[2] ? 0 : 1;
      apb.write(ADDRESS_IRQ_STATUS, 32'h4);
      apb.read_expect(ADDRESS_FRAMING, 32'(framing_expected), 32'hFFFF_FFFF, " (FRAMING in the sweep)");
    end
    $display("W1C sweep: bit kept %0d times, cleared %0d times, clear in the event's cycle %0d times", set_count, cleared_count, same_cycle);
    if (same_cycle == 0 || cleared_count == 0) begin
      bench_log::error("the W1C sweep did not meet the event's cycle");
    end

    // pass limit: each window takes the value that the core held at its start; the
    // writes below land inside the window of the cube before
    apb.write(ADDRESS_IRQ_ENABLE, 32'h7);
    set_pass_limit(2);
    fork
      begin
        send_cube(new_cube("limit2", 525), 0, 2);
        send_cube(new_cube("limit0", 525), 0, 0);
        send_cube(new_cube("limit15", 525), 0, 15);
        send_cube(new_cube("overrun_event", 6000), 0, 15);
        driver.idle(1);
      end
      begin
        wait_core_window(1);
        set_pass_limit(0);
        wait_core_window(2);
        set_pass_limit(15);
      end
      follow_cubes(4);
    join
    wait_drained();
    check_irq_line("apb end");
    if (apb.waits != 0) begin
      bench_log::error($sformatf("%0d wait states outside reset", apb.waits));
    end
  endtask

  // Each reset alone in mid-traffic at its minimum length, a transfer in the first cycle in
  // which its domain accepts again, the core reset held while APB accesses go on, both together
  task automatic run_resets();
    longint start_edge;
    bit sent_all;
    reference_cube cube;
    bit [31:0] data;

    apb.write(ADDRESS_IRQ_ENABLE, 32'h7);
    set_pass_limit(11);

    // core reset alone, with one cube decoding and the next arriving; the core is sent
    // PASS_LIMIT again, and the first cube after the reset is taken
    fork
      begin
        send_cube(new_cube("reset_a_lost", 525), 0);
        cube = new_cube("reset_b_lost", 525);
        driver.send(cube, WORDS, 1'b1, start_edge, sent_all);
        send_cube(new_cube("reset_c_first", 525), 0);
        driver.idle(1);
      end
      begin
        clk_cycles(WORDS + 1000);
        core_reset_to_accept();
      end
    join
    framing_expected = 0;
    apb.read_expect(ADDRESS_CTRL, 32'hB, 32'hFFFF_FFFF, " (CTRL kept through a core reset)");
    check_cleared("after a core reset");
    check_irq_status(3'b000, 3'b000, 3'b000, "after the core reset");
    follow_cubes(1);

    // core reset held: APB accesses go on, counts and CORE_READY read 0, a CTRL write waits
    rst_n = 1'b0;
    monitor_counts_cleared();
    pclk_cycles(6);
    apb.read_expect(ADDRESS_STATUS, 32'h0, 32'h1, " (CORE_READY in a core reset)");
    check_cleared("in a core reset");
    apb.write(ADDRESS_CTRL, 32'h9);
    pclk_cycles(10);
    apb.read_expect(ADDRESS_STATUS, 32'h2, 32'h3, " (CTRL_BUSY in a core reset)");
    rst_n = 1'b1;
    wait_core_ready();
    wait_ctrl_idle();
    check_irq_status(3'b000, 3'b000, 3'b000, "after the held core reset");

    // APB reset alone inside the window of reset_d: reset_d keeps PASS_LIMIT 9, the later
    // cubes take the reset value; a read in the first accepted APB cycle meets no wait
    fork
      begin
        send_cube(new_cube("reset_d", 525), 0, 9);
        send_cube(new_cube("reset_e", 525), 0, most_passes);
        send_cube(new_cube("reset_f", 525), 0, most_passes);
        driver.idle(1);
      end
      begin
        wait_core_window(monitor.cubes_expected + 1);
        clk_cycles(300);
        presetn = 1'b0;
        monitor_counts_cleared();
        #(APB_RESET_MIN_NS);
        apb_reset_release_with_read();
        if (irq !== 1'b0) begin
          bench_log::error("irq high after the APB reset");
        end
        apb.read_expect(ADDRESS_CTRL, 32'(most_passes), 32'hFFFF_FFFF, " (CTRL after the APB reset)");
        apb.read_expect(ADDRESS_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, " (IRQ_ENABLE after the APB reset)");
        check_irq_status(3'b000, 3'b000, 3'b000, "after the APB reset");
        check_cleared("after the APB reset");
        apb.write(ADDRESS_IRQ_ENABLE, 32'h7);
      end
    join
    pass_limit = most_passes;
    wait_drained();
    pclk_cycles(11);
    check_last_cube("after the APB reset");

    // both resets together at their minimum lengths with a cube arriving; the first cube and
    // APB read in the first accepted cycles
    fork
      begin
        send_cube(new_cube("reset_g_lost", 525), 0);
        cube = new_cube("reset_h_lost", 525);
        driver.send(cube, WORDS, 1'b1, start_edge, sent_all);
        send_cube(new_cube("reset_i_first", 525), 0);
        send_cube(new_cube("reset_j", 525), 0);
        driver.idle(1);
      end
      begin
        clk_cycles(WORDS + 700);
        fork
          core_reset_to_accept();
          begin
            presetn = 1'b0;
            monitor_counts_cleared();
            #(APB_RESET_MIN_NS);
            apb_reset_release_with_read();
          end
        join
        apb.read_expect(ADDRESS_CTRL, 32'(most_passes), 32'hFFFF_FFFF, " (CTRL after both resets)");
        check_irq_status(3'b000, 3'b000, 3'b000, "after both resets");
        check_cleared("after both resets");
        apb.write(ADDRESS_IRQ_ENABLE, 32'h7);
      end
    join
    framing_expected = 0;
    wait_drained();
    pclk_cycles(11);
    check_last_cube("after both resets");
  endtask

  // The counts that the bench expects to read start again from zero
  function automatic void monitor_counts_cleared();
    monitor.clear_counts();
    framing_expected = 0;
  endfunction

  // Core reset at its minimum length while the driver goes on. The cube being sent ends
  // with an in_start on the port at the last edge that the core still ignores, so that a
  // cube taken there would make the next in_start a framing error, and the next cube's
  // in_start falls on the first edge at which the core accepts again.
  task automatic core_reset_to_accept();
    rst_n = 1'b0;
    #(CORE_RESET_MIN_NS);
    @(posedge clk);
    #1ps;
    rst_n = 1'b1;
    repeat (CORE_ACCEPT_EDGE - 1) @(posedge clk);
    #1ps;
    driver.stop = 1'b1;
    @(negedge clk);
    in_start_ignored = 1'b1;
    @(posedge clk);
    #1ps;
    driver.stop = 1'b0;
    in_start_ignored = 1'b0;
  endtask

  // APB reset released just after a pclk edge, with a read whose setup phase is sampled at
  // the edge from which the APB domain accepts again; it must complete at the next edge
  // without a wait state. pready must be 0 as sampled up to that edge and 1 after it.
  task automatic apb_reset_release_with_read();
    bit [31:0] data;
    bit error;
    int waited;
    longint release_edge;
    @(posedge pclk);
    #1ps;
    presetn = 1'b1;
    release_edge = apb.edges;
    fork
      begin
        repeat (APB_ACCEPT_EDGE - 1) @(posedge pclk);
        apb.transfer(1'b0, ADDRESS_ID, 32'd0, 4'd0, data, error, waited);
      end
      for (int edge_index = 1; edge_index <= APB_ACCEPT_EDGE + 1; edge_index++) begin
        @(posedge pclk);
        #1ps;
        if (apb.sampled_pready !== (edge_index > APB_ACCEPT_EDGE)) begin
          bench_log::error($sformatf("pready %b at pclk edge %0d after presetn rose", apb.sampled_pready, edge_index));
        end
      end
    join
    if (data !== {16'hFEC3, 8'(revision), 8'(lanes)} || error !== 1'b0 || waited != 0 || apb.completed_edge != release_edge + APB_ACCEPT_EDGE + 1) begin
      bench_log::error($sformatf("read of ID set up at the accepting edge: %h, pslverr %b, %0d wait states, completed at edge %0d after presetn rose",
                                 data, error, waited, apb.completed_edge - release_edge));
    end
  endtask

  // Resets in each cycle of a transfer between the clocks, from random phases: first in each
  // core clock cycle of the transfer's start, then every half APB cycle up to 40 ns
  task automatic run_reset_cdc();
    bit [31:0] data;
    longint start_edge;
    bit sent_all;
    reference_cube cube;
    real delay;
    int kind;
    int limit;

    cube = new_cube("cdc_cut", 0);
    for (int step = 0; step < 48; step++) begin
      kind = step % 3;
      if (step < 24) begin
        delay = real'(step / 3) * clk_period_ns;
      end else begin
        delay = real'(step / 3 - 7) * PCLK_PERIOD_NS / 2.0;
      end
      delay += real'(random.below(300)) / 1000.0;

      // configuration towards the core clock
      limit = 1 + random.below(11);
      apb.write(ADDRESS_CTRL, 32'(limit));
      #(delay);
      apply_reset(kind);
      recover();
      if (kind == 1) begin
        apb.read_expect(ADDRESS_CTRL, 32'(limit), 32'hFFFF_FFFF, " (CTRL after a core reset in its transfer)");
      end else begin
        apb.read_expect(ADDRESS_CTRL, 32'(most_passes), 32'hFFFF_FFFF, " (CTRL after an APB reset in its transfer)");
      end

      // an event towards the APB clock: the reset clears both sides of the count
      fork
        begin
          driver.send(cube, 3, 1'b1, start_edge, sent_all);
          driver.idle(1);
        end
        begin
          #(delay + 3.0);
          apply_reset(kind);
        end
      join
      recover();
      apb.read(ADDRESS_FRAMING, data);
      if (data !== 32'd0 && !(kind == 2 && data === 32'd1)) begin
        bench_log::error($sformatf("FRAMING %h after reset kind %0d in the event's transfer", data, kind));
      end
      apb.read_expect(ADDRESS_CUBES, 32'h0, 32'hFFFF_FFFF, " (CUBES after a reset in a count transfer)");
      apb.read_expect(ADDRESS_LAST_CUBE, 32'h0, 32'hFFFF_FFFF, " (LAST_CUBE after a reset in a count transfer)");

      // An APB reset clears the status; after a core reset alone the bit may have been set
      // before the reset. A framing error counted after an APB reset is a new event.
      check_irq_status(3'b000, (kind == 1 || data[0]) ? FRAMING_ERROR : 3'b000, 3'b111, "after a reset in a count transfer");
    end

    // a reset that clears a settled count raises no event, core reset or APB reset alike
    for (kind = 1; kind < 3; kind++) begin
      driver.send(cube, 3, 1'b1, start_edge, sent_all);
      driver.idle(1);
      pclk_cycles(12);
      apb.read_expect(ADDRESS_FRAMING, 32'h1, 32'hFFFF_FFFF, " (FRAMING before a reset)");
      apb.write(ADDRESS_IRQ_STATUS, 32'h7);
      apply_reset(kind);
      recover();
      apb.read_expect(ADDRESS_FRAMING, 32'h0, 32'hFFFF_FFFF, " (FRAMING after a reset)");
      pclk_cycles(8);
      check_irq_status(3'b000, 3'b000, 3'b111, $sformatf("after reset kind %0d cleared a count", kind));
    end

    // the core still decodes, with the last pass limit written
    set_pass_limit(4);
    framing_expected = 0;
    send_cube(new_cube("cdc_after", 525), 0);
    driver.idle(1);
    wait_drained();
    pclk_cycles(11);
    check_last_cube("after the sweep");
  endtask

  // kind 0: both resets, 1: core reset alone, 2: APB reset alone, each at its minimum length
  task automatic apply_reset(int kind);
    fork
      if (kind != 2) begin
        rst_n = 1'b0;
        #(CORE_RESET_MIN_NS);
        rst_n = 1'b1;
      end
      if (kind != 1) begin
        presetn = 1'b0;
        #(APB_RESET_MIN_NS);
        presetn = 1'b1;
      end
    join
  endtask

  task automatic recover();
    pclk_cycles(APB_ACCEPT_EDGE);
    wait_core_ready();
    wait_ctrl_idle();
    apb.waits = 0;
  endtask

  // One error, in x-line (48 + lane, 63), which the first pass reads in its last step in
  // that lane
  function automatic reference_cube last_step_cube(int lane);
    reference_cube cube;
    cube = new(.cube_name(lane == 0 ? LAST_STEP_CUBE : $sformatf("%s_lane%0d", LAST_STEP_CUBE, lane)));
    cube.encode(random, 1'b0);
    cube.flip(random.below(SIDE), 48 + lane, SIDE - 1);
    cube.decode();
    return cube;
  endfunction

  // Idle gaps of 0 to 15 cycles between cubes, each once, so that fills meet drains at every
  // offset. Two error-free cubes go first, one cycle apart in phase, whose passes must all
  // take exactly 4,096 / LANES + 10 cycles, then one whose only error is corrected in the
  // last read step of its first pass. Every cube's registers are checked.
  task automatic run_gaps();
    int gaps[16];
    int other;
    int keep;
    foreach (gaps[index]) begin
      gaps[index] = index;
    end
    for (int index = 15; index > 0; index--) begin
      other = random.below(index + 1);
      keep = gaps[index];
      gaps[index] = gaps[other];
      gaps[other] = keep;
    end
    load_exact = 1'b1;
    apb.write(ADDRESS_IRQ_ENABLE, 32'h7);
    fork
      begin
        send_cube(new_cube("clean0", 0), 0);
        send_cube(new_cube("clean1", 0), 1);
        send_cube(last_step_cube(0), 0);
        send_cube(new_cube("gaps_first", 525), 0);
        foreach (gaps[index]) begin
          send_cube(new_cube($sformatf("gap%0d", gaps[index]), 525), gaps[index]);
        end
        driver.idle(1);
      end
      follow_cubes(20);
    join
    wait_drained();
    check_irq_line("gaps");
    if (monitor.cubes_out != 20) begin
      bench_log::error($sformatf("%0d cubes came out, 20 expected", monitor.cubes_out));
    end
  endtask

  // A cube for each lane whose only correction that lane makes in the last read step of
  // the first pass, into an empty lane buffer, so that the pass takes exactly one cycle
  // more than a pass without corrections
  task automatic run_last_step();
    load_exact = 1'b1;
    apb.write(ADDRESS_IRQ_ENABLE, 32'h7);
    fork
      begin
        for (int lane = 0; lane < lanes; lane++) begin
          send_cube(last_step_cube(lane), 0);
        end
        driver.idle(1);
      end
      follow_cubes(lanes);
    join
    wait_drained();
    check_irq_line("last_step");
    if (monitor.cubes_out != lanes) begin
      bench_log::error($sformatf("%0d cubes came out, %0d expected", monitor.cubes_out, lanes));
    end
  endtask

  // ---------------------------------------------------------------- main

  initial begin
    #1ps;
    case (test)
      "workload": edge_limit = 30000;
      "overrun": edge_limit = 53000;
      "burst": edge_limit = 30000;
      "converge_late": edge_limit = 20000;
      "framing": edge_limit = 34000;
      "rmw_same_entry": edge_limit = 37000;
      "apb": edge_limit = 40000;
      "resets": edge_limit = 45000;
      "reset_cdc": edge_limit = 80000;
      "gaps": edge_limit = 52000;
      "last_step": edge_limit = 75000;
      default: begin
        bench_log::error($sformatf("no run named %s", test));
        finish_run();
      end
    endcase
    start_up();
    case (test)
      "workload": run_workload();
      "overrun": run_overrun();
      "burst": run_burst();
      "converge_late": run_converge_late();
      "framing": run_framing();
      "rmw_same_entry": run_rmw_same_entry();
      "apb": run_apb();
      "resets": run_resets();
      "reset_cdc": run_reset_cdc();
      "gaps": run_gaps();
      "last_step": run_last_step();
      default: ;
    endcase
    $display("run %s: %0d cubes out, %0d overruns, %0d cycles", test, monitor.cubes_out, monitor.overruns, edges);
    finish_run();
  end

endmodule
