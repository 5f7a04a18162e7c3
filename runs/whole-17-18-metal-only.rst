Whole sign-off runs 17 and 18: the metal-only rounds
====================================================

The ECO rounds rebuilt as metal-only changes (``eco-02-metal-only.rst``)
were signed off with the new ``[frozen]`` tables, which keep ``placement``
and ``base_layers`` and the layers V7, M8, V8 and M9. Both runs recorded
their figures in ``runs/signoff.csv`` as the record that release 1.2 will
be compared against. They ran one after the other on the working tree's
build (``build/fec3d_eco_a``, ``build/fec3d_revb``), made from commit
60de65a on 2026-12-26; later commits up to the record's own changed no
input of either run. CI (``.ci/run`` in a clean checkout with an empty
HOME) passed on 60de65a.

Whole run 17: A+a, record
-------------------------

``signoff run signoff/fec3d_eco_a.toml --record`` (83 min, started 02:29
UTC)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 122 s
    PASS  structure    7 of 7 items passed, 183 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 225 s
    PASS  design       14 of 14 items passed, 233 s
    PASS  crossings    8 of 8 items passed, 573 s
    PASS  coverage     3 of 3 items passed, 671 s
    PASS  equiv        6 of 6 items passed, 797 s
    PASS  mutants      2 of 2 items passed, 857 s
    PASS  frozen       10 of 10 items passed, 1069 s
    PASS  gatesim      22 of 22 items passed, 1862 s
    PASS  placement    4 of 4 items passed, 1883 s
    PASS  grid         7 of 7 items passed, 2040 s
    PASS  lvs          7 of 7 items passed, 2252 s
    PASS  macros       15 of 15 items passed, 2481 s
    PASS  electrical   13 of 13 items passed, 2541 s
    PASS  parasitics   3 of 3 items passed, 2551 s
    PASS  slack        36 of 36 items passed, 2566 s
    PASS  corners      11 of 11 items passed, 2567 s
    PASS  rtl          7 of 7 items passed, 2691 s
    PASS  drc          3 of 3 items passed, 2717 s
    PASS  power        4 of 4 items passed, 2870 s
    PASS  ir           2 of 2 items passed, 3303 s
    PASS  exceptions   3 of 3 items passed, 4026 s
    PASS  constrained  19 of 19 items passed, 4028 s
    PASS  clocks       16 of 16 items passed, 4028 s
    PASS  sdc          21 of 21 items passed, 4029 s
    PASS  routing      6 of 6 items passed, 4924 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fec3d_eco_a: 30 passed; not applicable: antenna, levels, faults, record

The frozen check passed its 10 items: pins, pin order, outline and clock
tree as before, and now placement, base layers and the four held layers,
each with 0 changes. Figures: 0 cells added, removed, moved or resized, 54
nets rerouted; setup +33.0 ps at SS (+32.993 ps), hold +9.9 ps at FF (+9.92
ps), both modes; 255.0 mW on the workload, IR drop 1.75%; 108,679 placed
cells; 259.2 pF of wire capacitance at SS, TT and FF alike. Lines 97.95%,
branches 99.26%, mutants 30 of 30 over all modules and 17 of 20 in control
logic. The control survivors are 90, 103 and 109; the draw follows the
patched RTL, and 109 is the ``flip_applier`` survivor that revision B's runs
kept before. The bench read ``ID`` as 0x1A and ran its eleven runs as for
revision A. The DEF and GDS digests were then written to
``signoff/eco_a.digests`` (``make eco-a-record``).

Whole run 18: revision B, record
--------------------------------

``signoff run signoff/fec3d_b.toml --record`` (74 min, started 03:52 UTC)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  size         2 of 2 items passed, 88 s
    PASS  bench        15 of 15 items passed, 172 s
    PASS  structure    7 of 7 items passed, 184 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 291 s
    PASS  crossings    8 of 8 items passed, 520 s
    PASS  coverage     3 of 3 items passed, 670 s
    PASS  equiv        6 of 6 items passed, 807 s
    PASS  mutants      2 of 2 items passed, 817 s
    PASS  frozen       10 of 10 items passed, 1071 s
    PASS  placement    4 of 4 items passed, 1081 s
    PASS  gatesim      22 of 22 items passed, 1445 s
    PASS  lvs          7 of 7 items passed, 1749 s
    PASS  grid         7 of 7 items passed, 1997 s
    PASS  macros       15 of 15 items passed, 2235 s
    PASS  rtl          7 of 7 items passed, 2239 s
    PASS  electrical   13 of 13 items passed, 2245 s
    PASS  parasitics   3 of 3 items passed, 2252 s
    PASS  slack        36 of 36 items passed, 2265 s
    PASS  corners      11 of 11 items passed, 2266 s
    PASS  drc          3 of 3 items passed, 2338 s
    PASS  power        4 of 4 items passed, 2432 s
    PASS  ir           2 of 2 items passed, 2849 s
    PASS  exceptions   3 of 3 items passed, 3539 s
    PASS  constrained  19 of 19 items passed, 3541 s
    PASS  clocks       16 of 16 items passed, 3541 s
    PASS  sdc          21 of 21 items passed, 3542 s
    PASS  routing      6 of 6 items passed, 4354 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fec3d_b: 30 passed; not applicable: antenna, levels, faults, record

The frozen check passed its 10 items against A+a's layout, each with 0
changes. Figures: 0 cells added, removed, moved or resized, 125 nets
rerouted; setup +33.0 ps at SS (+32.993 ps), hold +10.7 ps at FF (+10.686
ps), both modes; 255.0 mW, IR drop 1.75%; 108,679 placed cells; 259.4 pF of
wire capacitance at every corner. Lines 97.96%, branches 99.27%, mutants 30
of 30 over all modules and 17 of 20 in control logic (survivors 90, 103 and
109, as in release 1.1's revision B). The digests were then written to
``signoff/revision_b.digests`` (``make revision-b-record``).

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - A+a, run 15
     - A+a, run 17
     - B, run 16
     - B, run 18
   * - cells removed (sign-off)
     - 1
     - 0
     - 1
     - 0
   * - nets rerouted (sign-off)
     - 37
     - 54
     - 122
     - 125
   * - setup at SS
     - +33.0 ps
     - +33.0 ps
     - +33.0 ps
     - +33.0 ps
   * - hold at FF
     - +9.9 ps
     - +9.9 ps
     - +10.7 ps
     - +10.7 ps
   * - power, IR drop
     - 255.0 mW, 1.75%
     - 255.0 mW, 1.75%
     - 255.0 mW, 1.75%
     - 255.0 mW, 1.75%

Rebuild from a clean clone
--------------------------

To see that the rounds repeat, commit 3dc3188 was cloned into an empty
folder and built with ``make all eco-a eco-b FLOW_CPUS=0-7 FLOW_THREADS=8``
while whole run 18 ran (from 04:07 UTC; revision B's GDS was written at
04:44). Revision A's DEF and GDS
equalled ``signoff/revision_a.digests``, A+a's equalled
``signoff/eco_a.digests`` (``make eco-a-check``), and revision B's equalled
the digests that ``make revision-b-record`` wrote after whole run 18
(``layout_digest.py check`` on the clone's build). Both rounds' DEFs were
byte for byte those that runs 17 and 18 signed off.

What was not run
----------------

The release bars were not applied. Release 1.2 needs ``make signoff`` with
``SIGNOFF_FLAGS=--release`` in a clean clone, against the records of whole
runs 4, 17 and 18. That run takes about four and a half hours and did not
fit after these two.
