Bench 1: first sign-off of the function checks
==============================================

``signoff run signoff/fec3d.toml --only lock,design,bench,mutants,coverage``
at commit f06ed72 (16 lanes) passed every check it ran::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  bench        14 of 14 items passed, 200 s
    PASS  coverage     3 of 3 items passed, 266 s
    PASS  mutants      2 of 2 items passed, 794 s

The sustained workload gave these figures against the specification's goals.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - bench_cube_interval_cycles
     - at most 2,048
     - 2,048
   * - bench_latency_cycles
     - at most 4,100
     - 4,098
   * - bench_overruns
     - 0
     - 0
   * - bench_missed_iterations
     - 0
     - 0
   * - bench_pre_fec_ber_ppm
     - at least 2,000
     - 2,037.7
   * - bench_cubes
     - at least 4
     - 6
   * - bench_load_cycles
     - 
     - 266
   * - bench_first_pass_cycles
     - 
     - 289
   * - bench_passes_end_cycle
     - 
     - 1,872
   * - bench_queue_peak
     - 176 entries available
     - 131

Five mutants survived within the bars (a z-former syndrome bit stuck at 1, a
read-modify-write slot bit stuck at 0, the window-closing condition of the
first-pass end figure, the reset value of a register file's read-pending
flag, and an applier's phase condition). Each gets a directed test.

The bench resets were 80 ns long in this run, longer than the specification's
minimum of 60 ns, so the resets were not yet tested at their minimum length.
