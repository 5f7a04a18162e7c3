Whole sign-off runs 19 to 21: release 1.2 from one clean clone
==============================================================

Commit c7a6003 carries the metal-only ECO rounds of commit 60de65a, the
digest records of A+a and revision B, the mask list and the pictures
without date chunks, and no change to revision A's layout. ``make signoff``
ran once, as one command, in a clean clone of it with an empty build
folder, on 8 threads pinned to cores 0 to 7 for the flow and the ECO
rounds, with the release bars for all three configurations::

    make signoff SIGNOFF_FLAGS=--release FLOW_CPUS=0-7 FLOW_THREADS=8

It started at 06:03 UTC on 2026-12-26 and ended ``make signoff: passed``
after 4 h 3 min. The build took 36 min. The flow rebuilt revision A and
found its final DEF and GDS equal to ``signoff/revision_a.digests``
(``layout digest: def equals the record``, ``gds equals the record``).
ECO a and ECO b then ran on it with their views, and ``make eco-a-check``
and ``make revision-b-check`` found the rebuilt A+a and revision B equal to
``signoff/eco_a.digests`` and ``signoff/revision_b.digests``. The three
sign-off runs followed one after another, each against the record of the
layout it signs off (whole run 4 for revision A, whole run 17 for A+a,
whole run 18 for revision B). The committed hand-off views equalled those
of the build, as each run's ``rebuilt`` check found. The clone's working
tree was left clean, the two layout pictures in ``runs/`` included, which
the rebuild wrote byte for byte as committed.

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
    eco-a-check: passed
    revision-b-check: passed

``make own-checks`` read 11.6% SLVT cells, 62.8% final utilisation and a
worst clock-tree slew of 65.0 ps at SS against the SDC's 80 ps. ``scan_en``
arrives at the latest SE pin 720.0 ps after the shift clock's edge at SS,
of the 10,000 ps shift period. The own checks of both rounds read the same
SLVT share and clock-tree slew.

Whole run 19: revision A, release
---------------------------------

``signoff run signoff/fec3d.toml --release`` (74 min)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  size         2 of 2 items passed, 95 s
    PASS  design       14 of 14 items passed, 114 s
    PASS  structure    7 of 7 items passed, 118 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 166 s
    PASS  placement    4 of 4 items passed, 258 s
    PASS  coverage     3 of 3 items passed, 393 s
    PASS  crossings    8 of 8 items passed, 508 s
    PASS  equiv        6 of 6 items passed, 657 s
    PASS  mutants      2 of 2 items passed, 897 s
    PASS  gatesim      22 of 22 items passed, 1664 s
    PASS  lvs          7 of 7 items passed, 1771 s
    PASS  grid         7 of 7 items passed, 1791 s
    PASS  macros       15 of 15 items passed, 1939 s
    PASS  rtl          7 of 7 items passed, 2120 s
    PASS  drc          3 of 3 items passed, 2168 s
    PASS  power        4 of 4 items passed, 2274 s
    PASS  electrical   13 of 13 items passed, 2349 s
    PASS  parasitics   3 of 3 items passed, 2352 s
    PASS  slack        36 of 36 items passed, 2360 s
    PASS  corners      11 of 11 items passed, 2360 s
    PASS  ir           2 of 2 items passed, 2751 s
    PASS  exceptions   3 of 3 items passed, 3685 s
    PASS  constrained  19 of 19 items passed, 3687 s
    PASS  clocks       16 of 16 items passed, 3687 s
    PASS  sdc          21 of 21 items passed, 3688 s
    PASS  routing      6 of 6 items passed, 4423 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS fec3d: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars: nothing pending, and the figures that whole run 4
recorded within 2% (the record check's 25 items). Setup +33.0 ps at SS
(+32.996 ps), hold +9.9 ps at FF (+9.92 ps), both modes; 256.1 mW on the
workload, IR drop 1.80%, 108,679 placed cells as sign-off counts them,
62.8% utilisation. Coverage 97.95% of lines and 99.26% of branches.
Mutants 30 of 30 over all modules and 17 of 20 in control logic (survivors
90, 103 and 110, as in every run of revision A since release 1.0). The
``rtl`` check rested 14 of 94,408 compare points on random cycles, and the
DRC deck ran on 166 of 828 windows, as in whole run 14.

Whole run 20: A+a, release
--------------------------

``signoff run signoff/fec3d_eco_a.toml --release`` (65 min)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  structure    7 of 7 items passed, 146 s
    PASS  bench        15 of 15 items passed, 165 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 316 s
    PASS  crossings    8 of 8 items passed, 463 s
    PASS  coverage     3 of 3 items passed, 662 s
    PASS  equiv        6 of 6 items passed, 723 s
    PASS  mutants      2 of 2 items passed, 780 s
    PASS  placement    4 of 4 items passed, 793 s
    PASS  frozen       10 of 10 items passed, 932 s
    PASS  gatesim      22 of 22 items passed, 1275 s
    PASS  lvs          7 of 7 items passed, 1579 s
    PASS  grid         7 of 7 items passed, 1616 s
    PASS  macros       15 of 15 items passed, 1729 s
    PASS  rtl          7 of 7 items passed, 1876 s
    PASS  drc          3 of 3 items passed, 2055 s
    PASS  parasitics   3 of 3 items passed, 2154 s
    PASS  electrical   13 of 13 items passed, 2154 s
    PASS  slack        36 of 36 items passed, 2165 s
    PASS  corners      11 of 11 items passed, 2165 s
    PASS  power        4 of 4 items passed, 2622 s
    PASS  ir           2 of 2 items passed, 3015 s
    PASS  exceptions   3 of 3 items passed, 3448 s
    PASS  constrained  19 of 19 items passed, 3449 s
    PASS  clocks       16 of 16 items passed, 3450 s
    PASS  sdc          21 of 21 items passed, 3450 s
    PASS  routing      6 of 6 items passed, 3921 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS fec3d_eco_a: 31 passed; not applicable: antenna, levels, faults

The release bars: nothing pending, and the figures that whole run 17
recorded within 2% (the record check's 26 items). The frozen check passed
its 10 items against revision A's routed database, ``placement``,
``base_layers`` and the held layers V7, M8, V8 and M9 among them: 0 cells
added, removed, moved or resized, and 54 nets rerouted, as in whole run 17.
Setup +33.0 ps at SS (+32.993 ps), hold +9.9 ps at FF (+9.92 ps), both
modes; 255.0 mW, IR drop 1.75%, 108,679 placed cells. Coverage 97.95% and
99.26%. Mutants 30 of 30 and 17 of 20 (survivors 90, 103 and 109). The
``rtl`` check rested 19 of 94,408 compare points on random cycles, where
whole run 17 rested 17 (the sequencer's ``early_need`` bits among them
in both). Why the count differs between two runs on the same netlist was
not looked into. The project's equivalence check (``make
eco-equivalence-a``) proved the routed netlist in full.

Whole run 21: revision B, release
---------------------------------

``signoff run signoff/fec3d_b.toml --release`` (67 min)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  structure    7 of 7 items passed, 126 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 164 s
    PASS  design       14 of 14 items passed, 336 s
    PASS  crossings    8 of 8 items passed, 384 s
    PASS  equiv        6 of 6 items passed, 629 s
    PASS  coverage     3 of 3 items passed, 631 s
    PASS  mutants      2 of 2 items passed, 763 s
    PASS  frozen       10 of 10 items passed, 816 s
    PASS  placement    4 of 4 items passed, 849 s
    PASS  gatesim      22 of 22 items passed, 1164 s
    PASS  grid         7 of 7 items passed, 1413 s
    PASS  lvs          7 of 7 items passed, 1529 s
    PASS  macros       15 of 15 items passed, 1622 s
    PASS  rtl          7 of 7 items passed, 1810 s
    PASS  drc          3 of 3 items passed, 1926 s
    PASS  electrical   13 of 13 items passed, 1998 s
    PASS  parasitics   3 of 3 items passed, 1998 s
    PASS  slack        36 of 36 items passed, 2006 s
    PASS  corners      11 of 11 items passed, 2006 s
    PASS  power        4 of 4 items passed, 2036 s
    PASS  ir           2 of 2 items passed, 2426 s
    PASS  exceptions   3 of 3 items passed, 3226 s
    PASS  constrained  19 of 19 items passed, 3227 s
    PASS  clocks       16 of 16 items passed, 3228 s
    PASS  sdc          21 of 21 items passed, 3228 s
    PASS  routing      6 of 6 items passed, 3996 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS fec3d_b: 31 passed; not applicable: antenna, levels, faults

The release bars: nothing pending, and the figures that whole run 18
recorded within 2% (the record check's 27 items). The frozen check passed
its 10 items against revision A's routed database: 0 cells added, removed,
moved or resized, and 125 nets rerouted, as in whole run 18. Setup +33.0 ps
at SS (+32.993 ps), hold +10.7 ps at FF (+10.69 ps), both modes; 255.0 mW,
IR drop 1.75%, 108,679 placed cells. Coverage 97.96% of lines and 99.27% of
branches. Mutants on revision B's RTL: 30 of 30 and 17 of 20 (survivors 90,
103 and 109). The idle stop ended 5 of the workload's 6 cubes early. The
``rtl`` check rested 20 of 94,430 compare points on random cycles, where
whole run 18 rested 17, and the project's equivalence check (``make
eco-equivalence-b``) proved the routed netlist in full.

Summary
-------

.. list-table:: Release 1.2, commit c7a6003, one clean clone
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
     - 19
     - SIGNOFF PASS, 30 passed, release bars
     - +33.0 ps
     - +9.9 ps
     - 256.1 mW
     - 1.80%
     - 74 min
   * - A+a
     - 20
     - SIGNOFF PASS, 31 passed, release bars
     - +33.0 ps
     - +9.9 ps
     - 255.0 mW
     - 1.75%
     - 65 min
   * - revision B
     - 21
     - SIGNOFF PASS, 31 passed, release bars
     - +33.0 ps
     - +10.7 ps
     - 255.0 mW
     - 1.75%
     - 67 min

Each run's report matches every figure of its record in
``runs/signoff.csv`` (23, 24 and 25 figures) at the record's rounding, read
against the CSV after the run. Every figure in the README's targets table is the one measured
here. The SRAM figures rest on their typical-only views and are estimates.
The wire spread (``runs/timing-03-wire-spread.rst``) is not part of any
sign-off run and was not run again. The command ended::

    fec3d: SIGNOFF PASS fec3d: 30 passed; not applicable: frozen, antenna, levels, faults
    fec3d_eco_a: SIGNOFF PASS fec3d_eco_a: 31 passed; not applicable: antenna, levels, faults
    fec3d_b: SIGNOFF PASS fec3d_b: 31 passed; not applicable: antenna, levels, faults
    make signoff: passed

with a wall time of 4 h 3 min. The peak resident size was not measured.
