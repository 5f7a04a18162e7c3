// Output monitor and scoreboard: every output cube against the reference
module fec3d_output_monitor (
  input  logic           clk,
  input  logic           rst_n,
  input  longint         edges,
  input  logic           out_valid,
  input  logic           out_start,
  input  logic [127:0]   out_data,
  input  logic           out_overrun,
  input  logic [3:0]     out_passes
);
  import fec3d_reference_pkg::*;

  localparam int MOST_LATENCY = 4100;

  // cubes sent whole, oldest first, with the pass limit of their window
  reference_cube waiting[$];
  longint waiting_start[$];
  int waiting_limit[$];

  // reset handling: outputs are judged once a reset has acted
  int reset_cycles;
  int reset_low;
  bit armed;

  // sideband as set by the last out_start, 0 after a core reset
  logic [3:0] held_passes;
  logic held_overrun;

  // the cube being drained
  reference_cube current;
  int word;
  int mismatches;
  longint previous_out;
  longint previous_in;
  bit previous_known;

  // results, read by the tests
  int cubes_out;
  int overruns;
  int missed;
  int converged_cubes;
  longint latency;
  bit latency_known;
  longint interval_back_to_back;
  longint error_bits;
  string last_name;
  int last_passes;
  bit last_overrun;
  bit last_converged;
  bit last_recent;
  int last_corrections;
  int last_all_pass_corrections;
  int last_limit;
  int last_converged_after;
  int last_quiet_from;
  int last_residual;
  bit last_had_overrun;
  int recent_cubes;
  int cubes_since_reset;
  int overruns_since_reset;
  int cubes_expected;

  initial begin
    reset_cycles = 8;
    reset_low = 0;
    armed = 1'b0;
    held_passes = 4'd0;
    held_overrun = 1'b0;
    word = -1;
    mismatches = 0;
    previous_out = 0;
    previous_in = 0;
    previous_known = 1'b0;
    cubes_expected = 0;
    clear_results();
  end

  function automatic void clear_results();
    cubes_out = 0;
    overruns = 0;
    missed = 0;
    converged_cubes = 0;
    latency = 0;
    latency_known = 1'b0;
    interval_back_to_back = 0;
    error_bits = 0;
    last_name = "";
    last_passes = 0;
    last_overrun = 1'b0;
    last_converged = 1'b0;
    last_recent = 1'b0;
    last_corrections = 0;
    last_all_pass_corrections = 0;
    last_limit = 0;
    last_converged_after = NOT_CONVERGED;
    last_quiet_from = 0;
    last_residual = 0;
    last_had_overrun = 1'b0;
    recent_cubes = 0;
    cubes_since_reset = 0;
    overruns_since_reset = 0;
  endfunction

  function automatic void expect_cube(reference_cube cube, longint start_edge, int limit);
    cubes_expected++;
    waiting.push_back(cube);
    waiting_start.push_back(start_edge);
    waiting_limit.push_back(limit);
  endfunction

  function automatic int in_flight();
    return waiting.size() + (word >= 0 ? 1 : 0);
  endfunction

  // A core reset drops every cube in flight and clears the counts
  function automatic void drop_all();
    waiting.delete();
    waiting_start.delete();
    waiting_limit.delete();
    word = -1;
    previous_known = 1'b0;
    held_passes = 4'd0;
    held_overrun = 1'b0;
    clear_counts();
  endfunction

  // the counts read over APB, which either reset clears
  function automatic void clear_counts();
    cubes_since_reset = 0;
    overruns_since_reset = 0;
    last_passes = 0;
    last_overrun = 1'b0;
    last_converged = 1'b0;
    last_recent = 1'b0;
    last_corrections = 0;
    last_all_pass_corrections = 0;
  endfunction

  function automatic void start_cube();
    int passes;
    int limit;
    longint start;
    longint this_latency;
    if (waiting.size() == 0) begin
      bench_log::error("out_start with no whole cube sent");
      word = -1;
      return;
    end
    current = waiting.pop_front();
    start = waiting_start.pop_front();
    limit = waiting_limit.pop_front();
    passes = int'(out_passes);
    held_passes = out_passes;
    held_overrun = out_overrun;

    this_latency = edges - start;
    if (!latency_known) begin
      latency = this_latency;
      latency_known = 1'b1;
    end else if (this_latency != latency) begin
      bench_log::error($sformatf("%s: latency %0d cycles, earlier cubes %0d", current.name, this_latency, latency));
    end
    if (this_latency > MOST_LATENCY) begin
      bench_log::note($sformatf("%s: latency %0d cycles is over the specification's %0d", current.name, this_latency, MOST_LATENCY));
    end

    if (previous_known && start == previous_in + WORDS) begin
      if (edges - previous_out > interval_back_to_back) begin
        interval_back_to_back = edges - previous_out;
      end
    end
    previous_known = 1'b1;
    previous_in = start;
    previous_out = edges;

    if ($isunknown({out_passes, out_overrun})) begin
      bench_log::error($sformatf("%s: out_passes or out_overrun unknown at out_start", current.name));
    end
    if (passes > limit) begin
      bench_log::error($sformatf("%s: out_passes %0d over the limit %0d", current.name, passes, limit));
    end
    if (out_overrun !== (passes < limit)) begin
      bench_log::error($sformatf("%s: out_overrun %0b with %0d of %0d passes", current.name, out_overrun, passes, limit));
    end
    if (passes < limit && current.converged_after <= passes) begin
      bench_log::error($sformatf("%s: %0d passes reported, but the cube converged after %0d, so all %0d count",
                                 current.name, passes, current.converged_after, limit));
    end

    current.build_expected(passes);
    last_name = current.name;
    cubes_out++;
    cubes_since_reset++;
    overruns_since_reset += passes < limit ? 1 : 0;
    missed += limit - passes;
    overruns += passes < limit ? 1 : 0;
    error_bits += current.errors;
    last_passes = passes;
    last_limit = limit;
    last_converged_after = current.converged_after;
    last_quiet_from = MOST_PASSES;
    while (last_quiet_from > 0 && current.corrections[last_quiet_from - 1] == 0) begin
      last_quiet_from--;
    end
    last_overrun = passes < limit;
    last_had_overrun = last_had_overrun || passes < limit;
    last_converged = current.converged_after <= passes;
    converged_cubes += last_converged ? 1 : 0;
    last_recent = current.recent(passes);
    recent_cubes += last_recent ? 1 : 0;
    last_corrections = current.corrections_in(passes);
    last_all_pass_corrections = current.corrections_in(MOST_PASSES);
    last_residual = current.residual_errors(passes);
    mismatches = 0;
    word = 0;
    $display("cube %s out: latency %0d, passes %0d of %0d, overrun %0b, errors %0d, corrections per pass%s, converged after %0d, residual %0d",
             current.name, this_latency, passes, limit, out_overrun, current.errors, current.pass_summary(),
             current.converged_after, last_residual);
  endfunction

  function automatic void check_word();
    bit [127:0] wanted;
    wanted = current.expected_word(word);
    if (out_data !== wanted) begin
      mismatches++;
      if (mismatches <= 3) begin
        bench_log::error($sformatf("%s word %0d (z %0d, y %0d): out_data %h, reference after %0d passes %h",
                                   current.name, word, word / 32, 2 * (word % 32), out_data, current.expected_passes, wanted));
      end
    end
    word++;
    if (word == WORDS) begin
      if (mismatches > 3) begin
        bench_log::error($sformatf("%s: %0d words differ in all", current.name, mismatches));
      end
      word = -1;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_low == 0) begin
        drop_all();
      end
      reset_low++;
      if (reset_low >= reset_cycles) begin
        armed = 1'b1;
        if (out_valid !== 1'b0 || out_start !== 1'b0 || out_passes !== 4'd0 || out_overrun !== 1'b0) begin
          bench_log::error("out_valid, out_start, out_passes or out_overrun not 0 in reset");
        end
      end
    end else begin
      reset_low = 0;
      if (armed) begin
        if (!out_start && (out_passes !== held_passes || out_overrun !== held_overrun)) begin
          bench_log::error($sformatf("out_passes %h or out_overrun %b changed without out_start (held %0d, %0b)",
                                     out_passes, out_overrun, held_passes, held_overrun));
          held_passes = out_passes;
          held_overrun = out_overrun;
        end
        if ($isunknown({out_valid, out_start})) begin
          bench_log::error("out_valid or out_start unknown after reset");
        end else if (out_start) begin
          if (!out_valid) begin
            bench_log::error("out_start without out_valid");
          end
          if (word >= 0) begin
            bench_log::error($sformatf("out_start after %0d words of a cube", word));
          end
          start_cube();
          if (word == 0) begin
            check_word();
          end
        end else if (word >= 0) begin
          if (!out_valid) begin
            bench_log::error($sformatf("%s: out_valid low in word %0d", current.name, word));
            word = -1;
          end else begin
            check_word();
          end
        end else if (out_valid) begin
          bench_log::error("out_valid without a cube");
        end
      end
    end
  end

endmodule
