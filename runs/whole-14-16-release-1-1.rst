Whole sign-off runs 14 to 16: release 1.1 from one clean clone
==============================================================

Commit 341911d carries everything that main changed after release 1.0 (the
flip-queue chases of the bench, the final checks and the hand-off timing
models with each gate input timed alone, the corner-order check of the
timing models), and no layout change. ``make signoff`` ran once, as one
command, in a clean clone of it with an empty build folder, on 8 threads
pinned to cores 0 to 7 for the flow and the ECO rounds, with the release
bars for all three configurations::

    make signoff SIGNOFF_FLAGS=--release FLOW_CPUS=0-7 FLOW_THREADS=8

It started at 17:49 UTC and ended ``make signoff: passed`` after
4 h 32 min. The build took 31 min: the flow to revision A's GDS and views,
whose final DEF and GDS the flow found equal to
``signoff/revision_a.digests`` (``layout digest: def equals the record``,
``gds equals the record``), then ECO a and ECO b on it with their views.
The three sign-off runs followed one after another, each against the
record that release 1.0 wrote (whole run 4 for revision A, whole run 8 for
A+a, whole run 7 for revision B). The committed hand-off views equalled
those of the build, as each run's ``rebuilt`` check found, and the clone's
working tree was left clean but for the two layout pictures in ``runs/``,
which differ from the committed ones only in the image tool's date chunk
(0 pixels differ, compared with ImageMagick's ``compare -metric AE``).

Own checks, beside the first sign-off run, as printed::

    scan-sim: passed
    xcheck: passed
    equivalence: passed
    own-checks: passed
    eco-equivalence-a: passed
    eco-macros-a: passed
    eco-own-checks-a: passed
    eco-equivalence-b: passed
    eco-macros-b: passed
    eco-own-checks-b: passed
    views-check: passed
    eco-views-check: passed

Among the figures of ``make own-checks``, ``scan_en`` arrives at the latest SE pin 720.0 ps after the shift clock's
edge at SS, of the 10,000 ps shift period.

Whole run 14: revision A, release
---------------------------------

``signoff run signoff/fec3d.toml --release`` (78 min)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 3 s
    PASS  size         2 of 2 items passed, 80 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  structure    7 of 7 items passed, 108 s
    PASS  bench        15 of 15 items passed, 137 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 301 s
    PASS  crossings    8 of 8 items passed, 354 s
    PASS  equiv        6 of 6 items passed, 457 s
    PASS  mutants      2 of 2 items passed, 841 s
    PASS  gatesim      22 of 22 items passed, 1335 s
    PASS  lvs          7 of 7 items passed, 1436 s
    PASS  placement    4 of 4 items passed, 1469 s
    PASS  grid         7 of 7 items passed, 1585 s
    PASS  rtl          7 of 7 items passed, 1837 s
    PASS  macros       15 of 15 items passed, 1841 s
    PASS  drc          3 of 3 items passed, 1973 s
    PASS  power        4 of 4 items passed, 2101 s
    PASS  electrical   13 of 13 items passed, 2125 s
    PASS  parasitics   3 of 3 items passed, 2132 s
    PASS  slack        36 of 36 items passed, 2140 s
    PASS  corners      11 of 11 items passed, 2140 s
    PASS  ir           2 of 2 items passed, 2457 s
    PASS  exceptions   3 of 3 items passed, 3505 s
    PASS  constrained  19 of 19 items passed, 3508 s
    PASS  clocks       16 of 16 items passed, 3508 s
    PASS  sdc          21 of 21 items passed, 3509 s
    PASS  routing      6 of 6 items passed, 4642 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS fec3d: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars: nothing pending, and the 23 figures that whole run 4
recorded within 2% (the record check's 25 items).
Setup +33.0 ps at SS (+32.996 ps), hold +9.9 ps at FF, 256.1 mW, IR drop
1.80%, 108,679 placed cells as sign-off counts them. Mutants: 30 of 30 over
all modules and 17 of 20 in control logic (survivors 90, 103 and 110, as
in every run since release 1.0). The bench's eleven runs took 23.9 s of
processor time against the 40 s limit.

Whole run 15: A+a, release
--------------------------

``signoff run signoff/fec3d_eco_a.toml --release`` (90 min)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 119 s
    PASS  structure    7 of 7 items passed, 174 s
    PASS  bench        15 of 15 items passed, 190 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 272 s
    PASS  placement    4 of 4 items passed, 516 s
    PASS  crossings    8 of 8 items passed, 543 s
    PASS  coverage     3 of 3 items passed, 672 s
    PASS  mutants      2 of 2 items passed, 820 s
    PASS  equiv        6 of 6 items passed, 864 s
    PASS  frozen       4 of 4 items passed, 1224 s
    PASS  gatesim      22 of 22 items passed, 1668 s
    PASS  grid         7 of 7 items passed, 1849 s
    PASS  lvs          7 of 7 items passed, 2390 s
    PASS  macros       15 of 15 items passed, 2488 s
    PASS  electrical   13 of 13 items passed, 2712 s
    PASS  parasitics   3 of 3 items passed, 2721 s
    PASS  slack        36 of 36 items passed, 2734 s
    PASS  corners      11 of 11 items passed, 2734 s
    PASS  rtl          7 of 7 items passed, 2751 s
    PASS  drc          3 of 3 items passed, 2753 s
    PASS  power        4 of 4 items passed, 2859 s
    PASS  ir           2 of 2 items passed, 3384 s
    PASS  exceptions   3 of 3 items passed, 4424 s
    PASS  constrained  19 of 19 items passed, 4426 s
    PASS  clocks       16 of 16 items passed, 4427 s
    PASS  sdc          21 of 21 items passed, 4427 s
    PASS  routing      6 of 6 items passed, 5342 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS fec3d_eco_a: 31 passed; not applicable: antenna, levels, faults

The release bars: nothing pending, and the 24 figures that whole run 8
recorded within 2% (the record check's 26 items).
Setup +33.0 ps at SS, hold +9.9 ps at FF, 255.0 mW, IR drop 1.75%. The
frozen check read 0 cells added, 1 removed (the cell that the spare
replaced), 0 moved or resized and 37 nets rerouted against revision A's
routed database, as in whole runs 8, 10 and 13. Mutants 30 of 30 and 17 of
20.

Whole run 16: revision B, release
---------------------------------

``signoff run signoff/fec3d_b.toml --release`` (73 min)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  size         2 of 2 items passed, 82 s
    PASS  structure    7 of 7 items passed, 153 s
    PASS  bench        15 of 15 items passed, 166 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 316 s
    PASS  crossings    8 of 8 items passed, 489 s
    PASS  coverage     3 of 3 items passed, 700 s
    PASS  equiv        6 of 6 items passed, 736 s
    PASS  mutants      2 of 2 items passed, 827 s
    PASS  frozen       4 of 4 items passed, 962 s
    PASS  placement    4 of 4 items passed, 1036 s
    PASS  gatesim      22 of 22 items passed, 1305 s
    PASS  lvs          7 of 7 items passed, 1509 s
    PASS  grid         7 of 7 items passed, 1513 s
    PASS  rtl          7 of 7 items passed, 2112 s
    PASS  electrical   13 of 13 items passed, 2239 s
    PASS  parasitics   3 of 3 items passed, 2254 s
    PASS  macros       15 of 15 items passed, 2265 s
    PASS  slack        36 of 36 items passed, 2270 s
    PASS  corners      11 of 11 items passed, 2270 s
    PASS  drc          3 of 3 items passed, 2270 s
    PASS  power        4 of 4 items passed, 2294 s
    PASS  ir           2 of 2 items passed, 2649 s
    PASS  exceptions   3 of 3 items passed, 3474 s
    PASS  clocks       16 of 16 items passed, 3475 s
    PASS  constrained  19 of 19 items passed, 3476 s
    PASS  sdc          21 of 21 items passed, 3476 s
    PASS  routing      6 of 6 items passed, 4348 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS fec3d_b: 31 passed; not applicable: antenna, levels, faults

The release bars: nothing pending, and the 25 figures that whole run 7
recorded within 2% (the record check's 27 items). Setup +33.0 ps at SS, hold
+10.7 ps at FF, 255.0 mW, IR drop 1.75%, 108,677 placed cells. The frozen
check read 0 cells added, 1 removed, 0 moved or resized and 122 nets
rerouted against revision A's routed database. Mutants on revision B's RTL:
30 of 30 over all modules and 17 of 20 in control logic (survivors 90, 103
and 109, as before). Coverage 97.96% of lines and 99.27% of branches. The
idle stop ended 5 of the workload's 6 cubes early, and the bench's eleven
runs took 32.1 s of processor time.

Summary
-------

.. list-table:: Release 1.1, commit 341911d, one clean clone
   :header-rows: 1

   * - configuration
     - whole run
     - verdict
     - setup (SS)
     - hold (FF)
     - power
     - IR drop
     - time
   * - revision A
     - 14
     - SIGNOFF PASS, 30 passed, release bars
     - +33.0 ps
     - +9.9 ps
     - 256.1 mW
     - 1.80%
     - 78 min
   * - A+a
     - 15
     - SIGNOFF PASS, 31 passed, release bars
     - +33.0 ps
     - +9.9 ps
     - 255.0 mW
     - 1.75%
     - 90 min
   * - revision B
     - 16
     - SIGNOFF PASS, 31 passed, release bars
     - +33.0 ps
     - +10.7 ps
     - 255.0 mW
     - 1.75%
     - 73 min

Every figure equals release 1.0's to the digits shown. The SRAM figures rest
on their typical-only views and are estimates. The command ended::

    fec3d: SIGNOFF PASS fec3d: 30 passed; not applicable: frozen, antenna, levels, faults
    fec3d_eco_a: SIGNOFF PASS fec3d_eco_a: 31 passed; not applicable: antenna, levels, faults
    fec3d_b: SIGNOFF PASS fec3d_b: 31 passed; not applicable: antenna, levels, faults
    make signoff: passed

with a wall time of 4 h 32 min and a peak resident size of 20.5 GB.
