Whole sign-off runs 6 to 9: release 1.0 of revision A and revision B
====================================================================

All four runs read the builds of one clean clone of the repository, with an
empty build folder at the start, on 8 threads pinned to cores 0 to 7 for the
flow and the ECO rounds.

``make signoff`` in that clone ran twice. The first invocation, at commit
b5027d7, built everything in 36 min: the flow to revision A's GDS and views
(the DEF and GDS equal ``signoff/revision_a.digests``), ECO a and ECO b with
their views, and the own checks of every layout, which all passed. It then
stopped at the sign-off command, which refuses ``--release`` and
``--record`` in one run (a release compares the figures with the record).
Commit a2f27a3 changed only the ``signoff`` target's flags and the docs, and
the second invocation, in the same clone, found every stage up to date by
its inputs' content, wrote the ECO views again, ran the own checks again
and then the three sign-off runs one after another::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_FLAGS_fec3d=--release \
      SIGNOFF_CONFIGS="fec3d fec3d_b fec3d_eco_a"

The committed hand-off views (``handoff/``) equal those that the clone's
build wrote, byte for byte, and each run's ``rebuilt`` check says so.

Own checks (both invocations, the second as printed)::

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

The routed netlists of revision A, A+a and revision B each proved equivalent
to their RTL in 28 to 30 s, scan held off; all 22 macros kept their places
and orientations in both rounds.

Whole run 6: revision A, release
--------------------------------

``signoff run signoff/fec3d.toml --release`` on the layout of run 6 (64 min)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 3 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  size         2 of 2 items passed, 90 s
    PASS  structure    7 of 7 items passed, 132 s
    PASS  bench        15 of 15 items passed, 160 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 340 s
    PASS  crossings    8 of 8 items passed, 452 s
    PASS  equiv        6 of 6 items passed, 561 s
    PASS  mutants      2 of 2 items passed, 841 s
    PASS  grid         7 of 7 items passed, 994 s
    PASS  placement    4 of 4 items passed, 1021 s
    PASS  lvs          7 of 7 items passed, 1143 s
    PASS  gatesim      22 of 22 items passed, 1351 s
    PASS  rtl          7 of 7 items passed, 1618 s
    PASS  macros       15 of 15 items passed, 1670 s
    PASS  electrical   13 of 13 items passed, 1869 s
    PASS  parasitics   3 of 3 items passed, 1876 s
    PASS  drc          3 of 3 items passed, 1883 s
    PASS  slack        36 of 36 items passed, 1886 s
    PASS  corners      11 of 11 items passed, 1886 s
    PASS  power        4 of 4 items passed, 2469 s
    PASS  ir           2 of 2 items passed, 2841 s
    PASS  exceptions   3 of 3 items passed, 3140 s
    PASS  constrained  19 of 19 items passed, 3141 s
    PASS  clocks       16 of 16 items passed, 3142 s
    PASS  sdc          21 of 21 items passed, 3142 s
    PASS  routing      6 of 6 items passed, 3821 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS fec3d: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars held: ``signoff/pending`` is empty, and the 25 recorded
figures of whole run 4 agree within 2%.

Whole run 7: revision B
-----------------------

``signoff run signoff/fec3d_b.toml --record`` on revision B (ECO a and ECO b
on run 6, the ECO flow with the port-buffer fix), with the bench of the
final RTL and its assertions (67 min)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  size         2 of 2 items passed, 84 s
    PASS  structure    7 of 7 items passed, 135 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 175 s
    PASS  placement    4 of 4 items passed, 318 s
    PASS  design       14 of 14 items passed, 332 s
    PASS  crossings    8 of 8 items passed, 439 s
    PASS  equiv        6 of 6 items passed, 629 s
    PASS  coverage     3 of 3 items passed, 666 s
    PASS  mutants      2 of 2 items passed, 713 s
    PASS  frozen       4 of 4 items passed, 823 s
    PASS  gatesim      22 of 22 items passed, 1312 s
    PASS  lvs          7 of 7 items passed, 1428 s
    PASS  rtl          7 of 7 items passed, 1841 s
    PASS  grid         7 of 7 items passed, 1921 s
    PASS  macros       15 of 15 items passed, 2009 s
    PASS  electrical   13 of 13 items passed, 2038 s
    PASS  parasitics   3 of 3 items passed, 2050 s
    PASS  slack        36 of 36 items passed, 2060 s
    PASS  corners      11 of 11 items passed, 2060 s
    PASS  drc          3 of 3 items passed, 2063 s
    PASS  power        4 of 4 items passed, 2209 s
    PASS  ir           2 of 2 items passed, 2578 s
    PASS  exceptions   3 of 3 items passed, 3260 s
    PASS  constrained  19 of 19 items passed, 3261 s
    PASS  clocks       16 of 16 items passed, 3261 s
    PASS  sdc          21 of 21 items passed, 3262 s
    PASS  routing      6 of 6 items passed, 4020 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fec3d_b: 30 passed; not applicable: antenna, levels, faults, record

The electrical check that failed revision B's first run (whole run 5, spare
gates on the port side of three input buffers) passes. The frozen check
compares revision B with A+a: pins, pin order, outline and clock tree kept;
0 cells added, 1 removed, 0 moved, 0 resized, 122 nets rerouted (the ECO
flow counts 96, on the routed wires it destroyed).

Whole run 8: A+a
----------------

``signoff run signoff/fec3d_eco_a.toml --record`` on A+a, revision A with
ECO a alone (77 min)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 95 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 149 s
    PASS  bench        15 of 15 items passed, 193 s
    PASS  design       14 of 14 items passed, 335 s
    PASS  grid         7 of 7 items passed, 371 s
    PASS  crossings    8 of 8 items passed, 486 s
    PASS  equiv        6 of 6 items passed, 677 s
    PASS  coverage     3 of 3 items passed, 683 s
    PASS  mutants      2 of 2 items passed, 698 s
    PASS  frozen       4 of 4 items passed, 908 s
    PASS  placement    4 of 4 items passed, 977 s
    PASS  gatesim      22 of 22 items passed, 1510 s
    PASS  lvs          7 of 7 items passed, 1522 s
    PASS  macros       15 of 15 items passed, 2062 s
    PASS  rtl          7 of 7 items passed, 2066 s
    PASS  electrical   13 of 13 items passed, 2174 s
    PASS  parasitics   3 of 3 items passed, 2184 s
    PASS  slack        36 of 36 items passed, 2191 s
    PASS  corners      11 of 11 items passed, 2191 s
    PASS  drc          3 of 3 items passed, 2200 s
    PASS  power        4 of 4 items passed, 2312 s
    PASS  ir           2 of 2 items passed, 2739 s
    PASS  exceptions   3 of 3 items passed, 3666 s
    PASS  constrained  19 of 19 items passed, 3668 s
    PASS  clocks       16 of 16 items passed, 3668 s
    PASS  sdc          21 of 21 items passed, 3669 s
    PASS  routing      6 of 6 items passed, 4621 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fec3d_eco_a: 30 passed; not applicable: antenna, levels, faults, record

The frozen check compares A+a with revision A: pins, pin order, outline and
clock tree kept; 0 cells added, 1 removed, 0 moved, 0 resized, 37 nets
rerouted. ``make signoff``'s second invocation ended at 09:54 UTC after
12,759 s (3 h 33 min): ``make signoff: passed``.

Whole run 9: revision B, release
--------------------------------

``signoff run signoff/fec3d_b.toml --release`` in the same clone after
``make signoff``, against the figures that whole run 7 recorded (83 min)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 3 s
    ...
    PASS  frozen       4 of 4 items passed, 1072 s
    ...
    PASS  slack        36 of 36 items passed, 2555 s
    PASS  power        4 of 4 items passed, 2689 s
    PASS  ir           2 of 2 items passed, 3095 s
    PASS  routing      6 of 6 items passed, 4906 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS fec3d_b: 31 passed; not applicable: antenna, levels, faults

Every other check passed as in whole run 7 (the lines left out above).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (whole run 6)
     - A+a (whole run 8)
     - revision B (whole run 7)
   * - setup slack, func SS / TT / FF
     - +33.0 / +124.7 / +147.0 ps
     - +33.0 / +124.7 / +147.0 ps
     - +33.0 / +124.7 / +147.0 ps
   * - hold slack, func SS / TT / FF
     - +21.9 / +14.5 / +9.9 ps
     - +21.9 / +14.5 / +9.9 ps
     - +21.9 / +14.5 / +10.7 ps
   * - setup slack, shift SS
     - +229.3 ps
     - +229.3 ps
     - +229.2 ps
   * - mean clock arrival at SS, ``clk`` / ``pclk``
     - 377.1 / 189.5 ps
     - 377.1 / 189.5 ps
     - 377.1 / 190.5 ps
   * - power on the workload (TT)
     - 256.1 mW
     - 255.0 mW
     - 255.0 mW (5 of the workload's cubes stopped early)
   * - static IR drop
     - 1.80%
     - 1.75%
     - 1.75%
   * - wire length
     - 1,491,341 um
     - 1,491,573 um
     - 1,493,233 um
   * - synthesised cells
     - 85,155
     - 85,218
     - 85,159
   * - timed endpoints
     - 130,384
     - 130,384
     - 130,400
   * - line and branch coverage
     - 97.95% and 99.26%
     - 97.95% and 99.26%
     - 97.96% and 99.27%
   * - mutants killed, all and control
     - 100% and 85% (17 of 20)
     - 100% and 85% (17 of 20)
     - 100% and 85% (17 of 20)
   * - DRC violations (166 of 828 windows)
     - 0
     - 0
     - 0
   * - against the round's start: cells added, removed, moved, resized; nets rerouted
     - (no start)
     - 0, 1, 0, 0; 37 (against revision A)
     - 0, 1, 0, 0; 122 (against A+a)

Revision B's power is 1.1 mW (0.4%) below revision A's on the same workload
and activity window, where the idle stop closed the lane and queue clock
gates early in 5 of the cubes; A+a, which has the idle stop, gives the same
255.0 mW. ECO a and ECO b left setup at SS unchanged at sign-off (+33.0 ps);
hold at FF stayed at +9.9 ps through ECO a and read +10.7 ps after ECO b.
A+a's synthesis has 85,218 cells against revision A's 85,155 and revision
B's 85,159: each patched RTL is synthesised anew for sign-off's size and
rtl checks, while the layout took only the patch's cone (13 and 74 spare
cells). Revision B's three control survivors are the
same guards as revision A's (the sequencer's window close, a syndrome bank's
read-pending clear, an applier's write phase), and the listed weakness on
them stands: the white-box assertions that catch them are not part of
sign-off's mutant runs.
