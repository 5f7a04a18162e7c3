Whole sign-off runs 25 to 27: one ``make signoff`` from a clean clone
======================================================================

The layout of commit 5345642 (records in ed75db6) was signed off by whole
runs 22 to 24, but the ``make signoff`` that ran them ended ``failed:
own-checks`` on a fault of that check (mended in commit 2d39188), and their
mutant draw ran on the bench before commit 857e3db. This record is the one
run that the requirements ask for on that layout.

``make signoff`` ran once, as one command, in a clean clone of commit
a54fba1 with an empty build folder, pinned to cores 0 to 13, with the flow
and the ECO rounds on 8 threads (cores 0 to 7)::

    make signoff SIGNOFF_FLAGS="--record -j 12" FLOW_CPUS=0-7 FLOW_THREADS=8

It started at 01:43 UTC on 2026-12-27 and ended ``make signoff: passed``
after 2 h 39 min. The commits after a54fba1 change the README, the
documents and these records, none of which the build reads.

Rebuild
-------

The flow rebuilt revision A from synthesis (85,626 cells, the same count as
the record) and found its final DEF and GDS equal to
``signoff/revision_a.digests``::

    layout digest: def equals the record signoff/revision_a.digests
    layout digest: gds equals the record signoff/revision_a.digests

ECO a then ran on A's routed database (11 spare gates, 3 gates reclaimed,
0 cells added, removed, moved or resized, 31 nets rerouted by the router;
setup +6.1 ps and hold +27.6 ps by the flow's own report), and ECO b on
A+a's (63 gates and 8 flops of the spares, 1 reclaimed, 0 cells added,
removed, moved or resized, 94 nets rerouted; +6.3 ps and +27.6 ps). ``make
eco-a-check`` and ``make revision-b-check`` found A+a and revision B equal
to ``signoff/eco_a.digests`` and ``signoff/revision_b.digests``. The build,
both rounds and every revision's views took 21 min.

Own checks
----------

Beside the first sign-off run, as printed::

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

``make own-checks`` read 5.6% SLVT cells (6,227 of 110,642), 56.1%
starting and 62.6% final utilisation, a worst clock-tree pin of 77.6 ps at
SS against the SDC's 80 ps, the port registers of ``clk`` within 24.4 ps
of the mean at SS, and ``scan_en`` at the latest of 31,014 SE pins 705.0 ps
after its clock's edge at SS, of the 10,000 ps shift period (least setup
slack +9,396.8 ps). The own checks of both rounds read the same SLVT share,
clock-tree slew and ``scan_en`` arrival.

Whole run 25: revision A, record
--------------------------------

``signoff run signoff/fec3d.toml --record -j 12`` (48 min)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  bench        15 of 15 items passed, 95 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 246 s
    PASS  placement    4 of 4 items passed, 255 s
    PASS  crossings    8 of 8 items passed, 293 s
    PASS  equiv        6 of 6 items passed, 442 s
    PASS  grid         7 of 7 items passed, 980 s
    PASS  lvs          7 of 7 items passed, 1084 s
    PASS  macros       15 of 15 items passed, 1297 s
    PASS  rtl          7 of 7 items passed, 1314 s
    PASS  gatesim      22 of 22 items passed, 1370 s
    PASS  mutants      2 of 2 items passed, 1425 s
    PASS  power        4 of 4 items passed, 1432 s
    PASS  electrical   13 of 13 items passed, 1465 s
    PASS  parasitics   3 of 3 items passed, 1472 s
    PASS  corners      11 of 11 items passed, 1479 s
    PASS  slack        36 of 36 items passed, 1481 s
    PASS  drc          3 of 3 items passed, 1578 s
    PASS  ir           2 of 2 items passed, 1833 s
    PASS  exceptions   3 of 3 items passed, 2337 s
    PASS  constrained  19 of 19 items passed, 2339 s
    PASS  clocks       16 of 16 items passed, 2339 s
    PASS  sdc          21 of 21 items passed, 2339 s
    PASS  routing      6 of 6 items passed, 2864 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fec3d: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup +28.9 ps at SS (+28.867 ps), hold +11.8 ps at FF (+11.791 ps), both
modes; 254.7 mW on the workload, IR drop 1.80% on VDD and 1.62% on VSS.
Coverage 98.03% of lines (1,097 of 1,119) and 99.30% of branches (427 of
430). Mutants 30 of 30 over all modules (1 proved equivalent) and 17 of 20
in control logic (survivors 90, 103 and 110, which change nothing at a
port). The ``rtl`` check rested 29 of 94,646 compare points on random
cycles (the syndrome stores' registered load counts among them), and the
DRC deck ran on 166 of 828 windows. Every figure written to
``runs/signoff.csv`` equals the one that whole run 22 wrote at the file's
rounding, so the file did not change.

Whole run 26: A+a, record
-------------------------

``signoff run signoff/fec3d_eco_a.toml --record -j 12`` (47 min)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 59 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 116 s
    PASS  placement    4 of 4 items passed, 119 s
    PASS  structure    7 of 7 items passed, 124 s
    PASS  design       14 of 14 items passed, 177 s
    PASS  coverage     3 of 3 items passed, 343 s
    PASS  equiv        6 of 6 items passed, 475 s
    PASS  frozen       10 of 10 items passed, 590 s
    PASS  mutants      2 of 2 items passed, 642 s
    PASS  grid         7 of 7 items passed, 719 s
    PASS  crossings    8 of 8 items passed, 874 s
    PASS  lvs          7 of 7 items passed, 943 s
    PASS  macros       15 of 15 items passed, 1319 s
    PASS  gatesim      22 of 22 items passed, 1351 s
    PASS  electrical   13 of 13 items passed, 1385 s
    PASS  parasitics   3 of 3 items passed, 1385 s
    PASS  rtl          7 of 7 items passed, 1389 s
    PASS  corners      11 of 11 items passed, 1396 s
    PASS  slack        36 of 36 items passed, 1397 s
    PASS  power        4 of 4 items passed, 1557 s
    PASS  drc          3 of 3 items passed, 1657 s
    PASS  ir           2 of 2 items passed, 1914 s
    PASS  exceptions   3 of 3 items passed, 2293 s
    PASS  constrained  19 of 19 items passed, 2295 s
    PASS  clocks       16 of 16 items passed, 2295 s
    PASS  sdc          21 of 21 items passed, 2295 s
    PASS  routing      6 of 6 items passed, 2770 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run

The frozen check passed its 10 items against revision A's routed database,
``placement``, ``base_layers`` and the held layers V7, M8, V8 and M9 among
them: 0 cells added, removed, moved or resized, and 40 nets rerouted. Setup
+22.2 ps at SS, hold +11.8 ps at FF, both modes; 253.5 mW, IR drop 1.80% on
VDD and 1.62% on VSS, 110,642 placed cells. Coverage 98.03% and 99.30%.
Mutants 30 of 30 and 17 of 20 (survivors 90, 103 and 109). The ``rtl`` check
rested 29 of 94,646 compare points on random cycles.

Whole run 27: revision B, record
--------------------------------

``signoff run signoff/fec3d_b.toml --record -j 12`` (43 min)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  size         2 of 2 items passed, 48 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 102 s
    PASS  structure    7 of 7 items passed, 108 s
    PASS  placement    4 of 4 items passed, 117 s
    PASS  design       14 of 14 items passed, 173 s
    PASS  crossings    8 of 8 items passed, 289 s
    PASS  coverage     3 of 3 items passed, 348 s
    PASS  equiv        6 of 6 items passed, 431 s
    PASS  frozen       10 of 10 items passed, 516 s
    PASS  grid         7 of 7 items passed, 580 s
    PASS  mutants      2 of 2 items passed, 733 s
    PASS  lvs          7 of 7 items passed, 897 s
    PASS  electrical   13 of 13 items passed, 1102 s
    PASS  parasitics   3 of 3 items passed, 1110 s
    PASS  corners      11 of 11 items passed, 1120 s
    PASS  slack        36 of 36 items passed, 1121 s
    PASS  gatesim      22 of 22 items passed, 1261 s
    PASS  power        4 of 4 items passed, 1370 s
    PASS  macros       15 of 15 items passed, 1373 s
    PASS  rtl          7 of 7 items passed, 1397 s
    PASS  drc          3 of 3 items passed, 1546 s
    PASS  ir           2 of 2 items passed, 1716 s
    PASS  exceptions   3 of 3 items passed, 2060 s
    PASS  constrained  19 of 19 items passed, 2061 s
    PASS  clocks       16 of 16 items passed, 2061 s
    PASS  sdc          21 of 21 items passed, 2061 s
    PASS  routing      6 of 6 items passed, 2529 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fec3d_b: 30 passed; not applicable: antenna, levels, faults, record

The frozen check passed its 10 items against revision A's routed database:
0 cells added, removed, moved or resized, and 115 nets rerouted. Setup
+22.2 ps at SS (+22.172 ps), hold +11.8 ps at FF, both modes; 253.5 mW, IR
drop 1.80% on VDD and 1.62% on VSS. Coverage 98.05% of lines (1,104 of
1,126) and 99.31% of branches (431 of 434). Mutants 30 of 30 and 17 of 20
(survivors 90, 103 and 109). The ``rtl`` check rested 29 of 94,668 compare
points on random cycles.

``make signoff`` ended::

    fec3d: SIGNOFF PASS fec3d: 29 passed; not applicable: frozen, antenna, levels, faults, record
    fec3d_eco_a: SIGNOFF PASS fec3d_eco_a: 30 passed; not applicable: antenna, levels, faults, record
    fec3d_b: SIGNOFF PASS fec3d_b: 30 passed; not applicable: antenna, levels, faults, record
    make signoff: passed

The clone's working tree was left clean: the three runs wrote their figures
to ``runs/signoff.csv`` equal to the committed ones at the file's rounding,
and the rebuild wrote revision A's placed and routed pictures byte for
byte as committed.
Against whole runs 22 to 24 on the same layout, every figure is the same
except the mutant draw over all modules (30 of 30, where runs 22 to 24 kept
one survivor on the bench before commit 857e3db).
