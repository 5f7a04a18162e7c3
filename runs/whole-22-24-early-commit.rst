Whole sign-off runs 22 to 24: the exact early commit
====================================================

A flip queue full of a pass's uncommitted flips stalls the lanes, and the
early commit is what lets such a pass go on. Its condition used to count
every line not yet read as a flip into the fullest bank. It could only come
true while read steps advanced, so once a full queue had stopped them the
pass waited for the cut rule. A cube with one error on each of the first 205
of bank 0's x-lines (a bit-error ratio of 8e-4) filled queue 0 in window
cycle 450, the condition asked for 7,119 cycles with 1,593 left, and the cut
ended the first pass in window cycle 1,681, so the cube left undecoded.

The syndrome stores now count their lines of odd parity, and R is the pass
axis's count less the pass's flips already queued (commit bb95a31). The
timing model then showed a second fault, on the model's own stress cubes: a
new pass could be committed early in its first two cycles on the last
pass's registered judgment. Commit 1d28de5 holds the test false in those
cycles.

Testbench, before and after
---------------------------

``+test=overrun`` with the new cubes (16 lanes, seed 1):

.. list-table::
   :header-rows: 1

   * - cube
     - RTL of 0c34e48
     - RTL of bb95a31
     - RTL of 1d28de5
   * - 205 errors on bank 0's first x-lines
     - 0 passes, cut in window cycle 1,681
     - 6 passes, first pass ends in 677
     - 6 passes, first pass ends in 677
   * - the same 205 errors spread over bank 0's lines
     - 6 passes
     - 6 passes
     - 6 passes
   * - 177 errors on bank 0's x-lines and 1e-3 on the others
     - 0 passes
     - 6 passes
     - 6 passes
   * - queue 0 full, then one error in each of 25 steps from 67, 98, 134
       or 160
     - 0 passes (all four)
     - 6 passes
     - 6 passes
   * - 175 errors on bank 0's last x-lines, 600 second-pass flips into it
     - 1 pass, cut in 1,681
     - stops on the cube bank's one-access assertion
     - 1 pass, cut in 1,681

The run on 0c34e48 failed with 17 errors. At 32 lanes only the step-134
cube was lost there, and the spread cube, which the issue reports lost with
32 lanes, was not, in 40 spreads tried. All 11 runs of the bench pass on
1d28de5, also with the white-box assertions, and on revision B.

Layout
------

Revision A was laid out again from synthesis. Two faults of the flow showed
on the new netlists. Chain 30 ended at the ``out_passes[0]`` register, and
the scan port's buffer took all the loads of that flop's net, so the path to
``out_passes[0]`` ran through the buffer at the south edge (-204.7 ps at
placement). A scan output's buffer now drives the port alone (commit
5345642, placement +28.6 ps). The trace of the chains for the hand-off
views stopped at a clock inverter that repair had put into chain 3, and now
follows clock inverters. ECO a first missed setup by 75 ps through the
compare of the pass's correction count with zero, which its patch takes into
the start of the next pass. That flag is now a register of its own, and ECO
a met setup with spare cells only (+6.1 ps after the patch).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (c7a6003)
     - this layout (ed75db6)
   * - synthesised cells
     - 85,155
     - 85,626
   * - ECO a: spare cells taken, gates reclaimed
     - 18 gates, 2
     - 11 gates, 3
   * - ECO b: spare cells taken, gates reclaimed
     - 69 gates and 8 flops, 1
     - 63 gates and 8 flops, 1
   * - GDS layers changed by each round
     - 13 of 43
     - 13 of 43

The three whole runs ran one after another from ``make signoff
SIGNOFF_FLAGS="--record -j 12" FLOW_CPUS=0-7 FLOW_THREADS=8`` on the build
of commit ed75db6 (the layout of 5345642), started at 21:44 UTC on
2026-12-26, pinned to cores 0 to 13. The flow, ECO a and ECO b found their
inputs unchanged, and the digest checks found all three layouts equal to
their records.

Own checks
----------

Beside the first run, as printed::

    scan-sim: passed
    xcheck: passed
    equivalence: passed
    own-checks: failed, log in build/fec3d_own_own-checks.log
    eco-equivalence-a: passed
    eco-macros-a: passed
    eco-own-checks-a: passed
    eco-equivalence-b: passed
    eco-macros-b: passed
    eco-own-checks-b: passed
    views-check: passed
    eco-views-check: passed
    eco-a-check: passed
    revision-b-check: passed

``own-checks`` failed on its ``scan_en`` arrival at SS::

    FAIL  scan_en_arrival    shift_SS: latest arrival 705.0 ps at u_cube_store.u_z_former.depth[101][2]$_DFF_P_/SE of 10000 ps shift period; least setup slack -37.2 ps over 31014 SE pins

The check launched ``scan_en`` on ``clk`` alone, so the SE pins of the
``pclk`` chain (the tightest was ``u_core_reset_on_pclk.first_stage``) were
timed against the 709 ps bound that the shift constraints put on the clock
crossings, not against the next shift edge. Commit 2d39188 launches it on
each clock for that clock's SE pins: 31,014 SE pins, latest arrival
705.0 ps, least slack +9,396.8 ps at SS. With the shift clocks at 600 ps
instead of 10 ns the corrected check fails (-3.2 ps). ``make own-checks`` on the same layout with the corrected check then passed every item, SLVT 5.6%, starting utilisation 56.1%, worst clock-tree pin 77.6 ps at SS.

Whole run 22: revision A, record
--------------------------------

``signoff run signoff/fec3d.toml --record -j 12`` (44 min)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  structure    7 of 7 items passed, 60 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 92 s
    PASS  placement    4 of 4 items passed, 129 s
    PASS  coverage     3 of 3 items passed, 226 s
    PASS  crossings    8 of 8 items passed, 277 s
    PASS  equiv        6 of 6 items passed, 367 s
    PASS  lvs          7 of 7 items passed, 679 s
    PASS  grid         7 of 7 items passed, 971 s
    PASS  electrical   13 of 13 items passed, 1091 s
    PASS  parasitics   3 of 3 items passed, 1093 s
    PASS  corners      11 of 11 items passed, 1108 s
    PASS  slack        36 of 36 items passed, 1108 s
    PASS  mutants      2 of 2 items passed, 1200 s
    PASS  rtl          7 of 7 items passed, 1307 s
    PASS  gatesim      22 of 22 items passed, 1328 s
    PASS  drc          3 of 3 items passed, 1622 s
    PASS  macros       15 of 15 items passed, 1731 s
    PASS  power        4 of 4 items passed, 1735 s
    PASS  exceptions   3 of 3 items passed, 2009 s
    PASS  clocks       16 of 16 items passed, 2028 s
    PASS  constrained  19 of 19 items passed, 2029 s
    PASS  sdc          21 of 21 items passed, 2029 s
    PASS  ir           2 of 2 items passed, 2125 s
    PASS  routing      6 of 6 items passed, 2644 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fec3d: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup +28.9 ps at SS (+28.867 ps, ``u_input_stage.u_copy.write_valid[3]`` to
a syndrome store's registered load count), hold +11.8 ps at FF, both modes;
254.7 mW on the workload, IR drop 1.80% on VDD and 1.62% on VSS. Coverage
98.03% of lines and 99.30% of branches. Mutants 29 of 30 over all modules
and 17 of 20 in control logic (survivors 90, 103 and 110, as before). The
new survivor 23 is bit 3 of the z store's odd-line count stuck at 1 where
it enters the pass axis's multiplexer, which asks a z pass's early commit
for 16 cycles more; no cube of the bench has a z pass whose queue fills
within 16 cycles of the condition. The ``rtl`` check rested 29 of 94,646
compare points on random cycles (the syndrome stores' registered load
counts among them), and the DRC deck ran on 166 of 828 windows.

Whole run 23: A+a, record
-------------------------

``signoff run signoff/fec3d_eco_a.toml --record -j 12`` (48 min)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 65 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 132 s
    PASS  structure    7 of 7 items passed, 133 s
    PASS  design       14 of 14 items passed, 187 s
    PASS  coverage     3 of 3 items passed, 382 s
    PASS  equiv        6 of 6 items passed, 454 s
    PASS  frozen       10 of 10 items passed, 567 s
    PASS  mutants      2 of 2 items passed, 628 s
    PASS  placement    4 of 4 items passed, 822 s
    PASS  lvs          7 of 7 items passed, 1114 s
    PASS  crossings    8 of 8 items passed, 1292 s
    PASS  electrical   13 of 13 items passed, 1428 s
    PASS  gatesim      22 of 22 items passed, 1430 s
    PASS  parasitics   3 of 3 items passed, 1435 s
    PASS  corners      11 of 11 items passed, 1445 s
    PASS  slack        36 of 36 items passed, 1445 s
    PASS  rtl          7 of 7 items passed, 1468 s
    PASS  grid         7 of 7 items passed, 1469 s
    PASS  drc          3 of 3 items passed, 1720 s
    PASS  power        4 of 4 items passed, 1750 s
    PASS  macros       15 of 15 items passed, 1944 s
    PASS  ir           2 of 2 items passed, 2113 s
    PASS  exceptions   3 of 3 items passed, 2312 s
    PASS  constrained  19 of 19 items passed, 2314 s
    PASS  sdc          21 of 21 items passed, 2314 s
    PASS  clocks       16 of 16 items passed, 2314 s
    PASS  routing      6 of 6 items passed, 2882 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fec3d_eco_a: 30 passed; not applicable: antenna, levels, faults, record

The frozen check passed its 10 items against revision A's routed database,
``placement``, ``base_layers`` and the held layers V7, M8, V8 and M9 among
them: 0 cells added, removed, moved or resized, and 40 nets rerouted. Setup
+22.2 ps at SS, hold +11.8 ps at FF, both modes; 253.5 mW, IR drop 1.80% on
VDD and 1.62% on VSS, 110,642 placed cells. Coverage 98.03% and 99.30%.
Mutants 29 of 30 (survivor 23, as in whole run 22) and 17 of 20 (survivors
90, 103 and 109). The ``rtl`` check rested 29 of 94,646 compare points on
random cycles.

Whole run 24: revision B, record
--------------------------------

``signoff run signoff/fec3d_b.toml --record -j 12`` (47 min)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  design       14 of 14 items passed, 95 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 112 s
    PASS  structure    7 of 7 items passed, 124 s
    PASS  placement    4 of 4 items passed, 274 s
    PASS  crossings    8 of 8 items passed, 328 s
    PASS  coverage     3 of 3 items passed, 345 s
    PASS  equiv        6 of 6 items passed, 527 s
    PASS  frozen       10 of 10 items passed, 661 s
    PASS  grid         7 of 7 items passed, 695 s
    PASS  mutants      2 of 2 items passed, 750 s
    PASS  lvs          7 of 7 items passed, 1073 s
    PASS  macros       15 of 15 items passed, 1321 s
    PASS  gatesim      22 of 22 items passed, 1364 s
    PASS  rtl          7 of 7 items passed, 1367 s
    PASS  electrical   13 of 13 items passed, 1376 s
    PASS  parasitics   3 of 3 items passed, 1381 s
    PASS  corners      11 of 11 items passed, 1391 s
    PASS  slack        36 of 36 items passed, 1392 s
    PASS  power        4 of 4 items passed, 1587 s
    PASS  drc          3 of 3 items passed, 1687 s
    PASS  ir           2 of 2 items passed, 1983 s
    PASS  exceptions   3 of 3 items passed, 2284 s
    PASS  constrained  19 of 19 items passed, 2286 s
    PASS  clocks       16 of 16 items passed, 2286 s
    PASS  sdc          21 of 21 items passed, 2286 s
    PASS  routing      6 of 6 items passed, 2792 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fec3d_b: 30 passed; not applicable: antenna, levels, faults, record

The frozen check passed its 10 items against revision A's routed database:
0 cells added, removed, moved or resized, and 115 nets rerouted. Setup
+22.2 ps at SS, hold +11.8 ps at FF, both modes; 253.5 mW, IR drop 1.80% on
VDD and 1.62% on VSS. Coverage 98.05% of lines and 99.31% of branches.
Mutants 29 of 30 (survivor 23) and 17 of 20 (survivors 90, 103 and 109). The
``rtl`` check rested 29 of 94,668 compare points on random cycles.

``make signoff`` ended::

    fec3d: SIGNOFF PASS fec3d: 29 passed; not applicable: frozen, antenna, levels, faults, record
    fec3d_eco_a: SIGNOFF PASS fec3d_eco_a: 30 passed; not applicable: antenna, levels, faults, record
    fec3d_b: SIGNOFF PASS fec3d_b: 30 passed; not applicable: antenna, levels, faults, record
    make signoff: failed:  own-checks

The failed own check is the ``scan_en`` arrival above, whose corrected form
passed on the same layout.

After the runs
--------------

Commit 857e3db adds a cube whose z pass fills queue 0 and is committed
early by 8 cycles, which kills survivor 23 (with the mutation made by hand
the run fails on the cube's pass count). CI (``.ci/run`` in a clean
checkout, empty HOME) on 857e3db passed, and its sign-off run of ``lock,
design, bench, mutants, coverage`` caught 30 of 30 mutants over all modules
and 17 of 20 in control logic, with 98.03% of lines and 99.30% of branches.
The whole runs were not repeated on that bench. The timing model's figures,
the own checks and the long workload are in the specification (sections
Overrun rate, Long workload) and above.

Not run on this layout: a release run with ``--release``, seeds 2 and 3 of
the mutant draw, the 256-cube long workload and ``make
clock-gate-condition``. The peak memory of the runs was not measured.
