Bench 3: the queue peak of a cube without flips
===============================================

One fault in the sequencer passed every run of the bench up to commit
fe2cf72: the queue peak reset to 1 instead of 0 at the start of a window
(``rtl/decode_sequencer.sv``, line 438, ``queue_peak <= 8'd1;``). Commit
8985f3d adds the check that shows it at the ports, through ``LAST_END``.
No RTL changed.

Where the fault can show
------------------------

``LAST_END[23:16]`` gives the largest occupancy of the four flip queues in
the cube's window (fec3d interface, section Registers). The sequencer
raises its peak to the occupancy whenever the occupancy is larger, so a cube
that queues one flip or more reads the same with the fault as without it.
Only a cube that queues no flip can read 1 where 0 is right. Flips come
only from corrections, and every committed flip of the cube before is
applied by the end of its window, so two kinds of cube queue none: a cube in
which no pass of the reference's decoding corrects a bit, and a cube decoded
with ``PASS_LIMIT`` = 0.

The bench read the field after every cube but only printed it and kept its
largest value for the workload figure. ``check_last_cube`` now fails when
either kind of cube reads a peak other than 0. ``+test=gaps`` sends two
cubes without errors and ``+test=apb`` one cube with ``PASS_LIMIT`` = 0.

Runs
----

Each run below is one run of the bench with seed 1 at 0.709 ns in the
project's simulator, with the command that ``make long-workload`` uses,
given the run's ``+test`` and no ``+cubes``, on a copy of the RTL with the
fault planted or on the RTL as it is.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - result
   * - fault planted
     - commit fe2cf72
     - ``+test=gaps`` and ``+test=apb``: BENCH PASS
   * - fault planted
     - commit 8985f3d
     - ``+test=gaps``: BENCH FAIL, 2 errors; ``+test=apb``: BENCH FAIL,
       1 error; the other nine runs: BENCH PASS
   * - as it is
     - commit 8985f3d
     - ``+test=overrun``, ``burst``, ``rmw_same_entry``, ``gaps`` and
       ``apb``: BENCH PASS

The errors with the fault::

    error: cube 1: queue peak 1 with pass limit 6 and 0 corrections in all passes; no flip entered a queue (at 3525.4 ns)
    error: cube 2: queue peak 1 with pass limit 6 and 0 corrections in all passes; no flip entered a queue (at 4975.4 ns)
    BENCH FAIL: 2 errors in run gaps
    error: cube 2: queue peak 1 with pass limit 0 and 529 corrections in all passes; no flip entered a queue (at 12861.1 ns)
    BENCH FAIL: 1 errors in run apb

On the RTL as it is, with the bench of 8985f3d:

- ``signoff run signoff/fec3d.toml --only lock,design,bench,mutants,coverage``
  passed all five checks: bench 15 of 15 items, coverage 98.03% of lines and
  99.30% of branches, mutants 30 of 30 over all modules and 17 of 20 in
  control logic, with the three control survivors of whole run 25. Those
  are the figures of whole run 25.
- ``make bench-assertions`` (revision A with the white-box assertions) and
  ``make revision-b-bench`` (revision B's patched copy with the assertions)
  passed all eleven runs each.

A first version of the check asked for a peak of 0 wherever the first pass
(x) corrected nothing. Sign-off's bench failed on it in ``+test=overrun``,
``+test=burst`` and ``+test=rmw_same_entry``, with peaks of 176, 32 and 32:
cubes whose errors only the y or z pass corrects. The check now takes the
corrections of all passes, and those runs pass.

Not run for this change: sign-off's mutant draws with seeds 2 and 3, and the
fault through sign-off's own simulator build (it was planted by hand in the
project's simulator only).
