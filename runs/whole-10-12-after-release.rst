Whole sign-off runs 10 to 13: A+a's release runs, and the commits after release 1.0
===================================================================================

Release 1.0 stays commit a2f27a3. After it, main changed the testbench (the
flip-queue chases, ``runs/bench-02-queue-chases.rst``), the final timing
checks and the hand-off timing models (each gate input timed alone,
``runs/timing-01-correlation-groups.rst``, section Gates with one net on
several inputs), and added the corner-order check of the timing models. No
layout changed. These runs sign off the layouts of release 1.0 with those
changes. They read the builds of the clean clone of release 1.0
(``runs/whole-06-09-release.rst``), updated by ``make views eco-views-a
eco-views-b`` at commit 4130364. Those two targets ran ECO a and ECO b again,
because the bench that the rounds copy had changed; both rounds repeated
their results (13 spare gates and 30 nets for ECO a, 74 spare cells and 96
nets for ECO b), and the DEFs of A+a and revision B were byte for byte those
that whole runs 8 and 9 had read. ``make signoff`` from a clean checkout was
not run again for these commits.

Whole run 10: A+a, release, commit 7594f04
-------------------------------------------

``signoff run signoff/fec3d_eco_a.toml --release`` against the record of
whole run 8 (81 min, cores 4 to 14). While it ran, ``make eco-views-a`` in
the same clone rebuilt ECO a (above); the DEF that the run had read at its
start was unchanged, and the GDS differed only by the merge's dates. The
checks that read the bench (bench, mutants, coverage, gatesim) had finished
before, on the bench of 7594f04::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 114 s
    PASS  structure    7 of 7 items passed, 160 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 182 s
    PASS  design       14 of 14 items passed, 261 s
    PASS  crossings    8 of 8 items passed, 477 s
    PASS  coverage     3 of 3 items passed, 647 s
    PASS  equiv        6 of 6 items passed, 705 s
    PASS  frozen       4 of 4 items passed, 965 s
    PASS  placement    4 of 4 items passed, 1697 s
    PASS  gatesim      22 of 22 items passed, 1741 s
    PASS  lvs          7 of 7 items passed, 1810 s
    PASS  mutants      2 of 2 items passed, 1839 s
    PASS  grid         7 of 7 items passed, 1906 s
    PASS  macros       15 of 15 items passed, 2090 s
    PASS  rtl          7 of 7 items passed, 2190 s
    PASS  power        4 of 4 items passed, 2436 s
    PASS  electrical   13 of 13 items passed, 2466 s
    PASS  parasitics   3 of 3 items passed, 2470 s
    PASS  slack        36 of 36 items passed, 2485 s
    PASS  corners      11 of 11 items passed, 2486 s
    PASS  drc          3 of 3 items passed, 2710 s
    PASS  ir           2 of 2 items passed, 2910 s
    PASS  exceptions   3 of 3 items passed, 3948 s
    PASS  constrained  19 of 19 items passed, 3950 s
    PASS  clocks       16 of 16 items passed, 3951 s
    PASS  sdc          21 of 21 items passed, 3952 s
    PASS  routing      6 of 6 items passed, 4870 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS fec3d_eco_a: 31 passed; not applicable: antenna, levels, faults

The release bars: nothing pending, and the 24 recorded figures within 2%
(setup +33.0 ps at SS, hold +9.9 ps at FF, 255.0 mW, 0 cells moved or
resized). The frozen check read 0 cells added, 1 removed (the cell that the
spare replaced), 0 moved or resized and 37 nets rerouted against revision
A's routed database, and IR drop was 1.75%.

Whole run 11: revision A, release, commit 1de4d33
--------------------------------------------------

``signoff run signoff/fec3d.toml --release`` against the record of whole
run 4 (84 min, cores 0 to 5 and 14; CI ran on the other eight for its first 36 min). The
``rebuilt`` check found the committed hand-off views, with the new timing
models, equal to those of the build::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 3 s
    PASS  size         2 of 2 items passed, 84 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  structure    7 of 7 items passed, 121 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 238 s
    PASS  placement    4 of 4 items passed, 344 s
    PASS  coverage     3 of 3 items passed, 348 s
    PASS  grid         7 of 7 items passed, 469 s
    PASS  crossings    8 of 8 items passed, 493 s
    PASS  equiv        6 of 6 items passed, 1320 s
    PASS  lvs          7 of 7 items passed, 1618 s
    PASS  rtl          7 of 7 items passed, 2222 s
    PASS  electrical   13 of 13 items passed, 2532 s
    PASS  parasitics   3 of 3 items passed, 2542 s
    PASS  slack        36 of 36 items passed, 2556 s
    PASS  corners      11 of 11 items passed, 2556 s
    PASS  gatesim      22 of 22 items passed, 2877 s
    PASS  power        4 of 4 items passed, 3090 s
    PASS  macros       15 of 15 items passed, 3247 s
    PASS  ir           2 of 2 items passed, 3670 s
    PASS  exceptions   3 of 3 items passed, 4062 s
    PASS  constrained  19 of 19 items passed, 4063 s
    PASS  clocks       16 of 16 items passed, 4064 s
    PASS  sdc          21 of 21 items passed, 4064 s
    PASS  drc          3 of 3 items passed, 4631 s
    PASS  mutants      2 of 2 items passed, 4672 s
    PASS  routing      6 of 6 items passed, 5046 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS fec3d: 30 passed; not applicable: frozen, antenna, levels, faults

Setup +33.0 ps at SS and hold +9.9 ps at FF, as in whole run 6; 256.1 mW;
IR drop 1.80%. Mutants: 30 of 30 over all modules and 17 of 20 in control
logic (survivors 90, 103 and 110, as before). The bench's eleven runs took
35.7 s of processor time (``rtl_simulation_s``; whole run 6: 37.4 s), against
the 40 s limit.

Whole run 12: revision B, release, commit 1de4d33
--------------------------------------------------

``signoff run signoff/fec3d_b.toml --release`` against the record of whole
run 7 (71 min, all 15 cores). The ``rebuilt`` check found revision B's
committed hand-off views equal to those of the build::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 3 s
    PASS  size         2 of 2 items passed, 97 s
    PASS  structure    7 of 7 items passed, 147 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 173 s
    PASS  design       14 of 14 items passed, 314 s
    PASS  crossings    8 of 8 items passed, 466 s
    PASS  coverage     3 of 3 items passed, 649 s
    PASS  equiv        6 of 6 items passed, 677 s
    PASS  mutants      2 of 2 items passed, 737 s
    PASS  placement    4 of 4 items passed, 789 s
    PASS  frozen       4 of 4 items passed, 945 s
    PASS  grid         7 of 7 items passed, 1549 s
    PASS  gatesim      22 of 22 items passed, 1551 s
    PASS  lvs          7 of 7 items passed, 1708 s
    PASS  macros       15 of 15 items passed, 1791 s
    PASS  rtl          7 of 7 items passed, 2115 s
    PASS  drc          3 of 3 items passed, 2134 s
    PASS  electrical   13 of 13 items passed, 2200 s
    PASS  parasitics   3 of 3 items passed, 2202 s
    PASS  slack        36 of 36 items passed, 2217 s
    PASS  power        4 of 4 items passed, 2221 s
    PASS  corners      11 of 11 items passed, 2222 s
    PASS  ir           2 of 2 items passed, 2634 s
    PASS  exceptions   3 of 3 items passed, 3520 s
    PASS  constrained  19 of 19 items passed, 3522 s
    PASS  clocks       16 of 16 items passed, 3522 s
    PASS  sdc          21 of 21 items passed, 3522 s
    PASS  routing      6 of 6 items passed, 4237 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS fec3d_b: 31 passed; not applicable: antenna, levels, faults

Setup +33.0 ps at SS and hold +10.7 ps at FF, as in whole run 9; 255.0 mW;
IR drop 1.75%. The frozen check read 0 cells added, 1 removed, 0 moved or
resized and 122 nets rerouted against revision A's routed database.
Mutants on revision B's RTL: 30 of 30 over all modules and 17 of 20 in
control logic (survivors 90, 103 and 109). The idle stop ended 5 of the
workload's 6 cubes early, and the bench's eleven runs took 32.7 s of
processor time.

Whole run 13: A+a, release, commit 1de4d33
-------------------------------------------

``signoff run signoff/fec3d_eco_a.toml --release`` against the record of
whole run 8, on the same build, after whole run 12 (76 min, all 15 cores;
CI ran on eight of them for its first 44 min)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  structure    7 of 7 items passed, 130 s
    PASS  bench        15 of 15 items passed, 131 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 179 s
    PASS  crossings    8 of 8 items passed, 475 s
    PASS  coverage     3 of 3 items passed, 645 s
    PASS  equiv        6 of 6 items passed, 728 s
    PASS  mutants      2 of 2 items passed, 778 s
    PASS  placement    4 of 4 items passed, 875 s
    PASS  frozen       4 of 4 items passed, 954 s
    PASS  gatesim      22 of 22 items passed, 1362 s
    PASS  lvs          7 of 7 items passed, 1607 s
    PASS  rtl          7 of 7 items passed, 2158 s
    PASS  grid         7 of 7 items passed, 2365 s
    PASS  macros       15 of 15 items passed, 2408 s
    PASS  parasitics   3 of 3 items passed, 2422 s
    PASS  electrical   13 of 13 items passed, 2422 s
    PASS  slack        36 of 36 items passed, 2438 s
    PASS  drc          3 of 3 items passed, 2439 s
    PASS  corners      11 of 11 items passed, 2442 s
    PASS  power        4 of 4 items passed, 2443 s
    PASS  ir           2 of 2 items passed, 2922 s
    PASS  exceptions   3 of 3 items passed, 3783 s
    PASS  constrained  19 of 19 items passed, 3784 s
    PASS  clocks       16 of 16 items passed, 3785 s
    PASS  sdc          21 of 21 items passed, 3785 s
    PASS  routing      6 of 6 items passed, 4551 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS fec3d_eco_a: 31 passed; not applicable: antenna, levels, faults

Setup +33.0 ps at SS and hold +9.9 ps at FF; 255.0 mW; IR drop 1.75%; 0
cells added, 1 removed, 0 moved or resized and 37 nets rerouted against
revision A's routed database. Mutants on A+a's RTL: 30 of 30 over all
modules and 17 of 20 in control logic (survivors 90, 103 and 109). The
bench's eleven runs took 28.2 s of processor time.
