Whole sign-off run 4: revision A with spare cells, from a clean checkout
========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once, end to end, in a clean
clone of commit e8722e1 with an empty build folder, on 8 threads pinned to
cores 0 to 7 (other work shared the machine). It took 1 h 39 min 11 s of wall
time: the flow to GDS and the views about 10 minutes, the whole sign-off run
86 minutes (5,165 s), and the project's own checks the rest. It passed.

The flow rebuilt the layout of run 6 exactly: the DEF digest and the GDS
digest (dates left out) of the clean build equal those of ``build/fec3d``
built in the working tree, and ``signoff/revision_a.digests`` records them.

Sign-off
--------

Verdict and checks as printed (``signoff run signoff/fec3d.toml --record``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 64 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  structure    7 of 7 items passed, 80 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        14 of 14 items passed, 133 s
    PASS  placement    4 of 4 items passed, 300 s
    PASS  coverage     3 of 3 items passed, 330 s
    PASS  grid         7 of 7 items passed, 382 s
    PASS  crossings    8 of 8 items passed, 422 s
    PASS  equiv        6 of 6 items passed, 543 s
    PASS  mutants      2 of 2 items passed, 818 s
    PASS  lvs          7 of 7 items passed, 1269 s
    PASS  gatesim      20 of 20 items passed, 1518 s
    PASS  rtl          7 of 7 items passed, 2056 s
    PASS  macros       15 of 15 items passed, 2187 s
    PASS  drc          3 of 3 items passed, 2237 s
    PASS  power        4 of 4 items passed, 2353 s
    PASS  parasitics   3 of 3 items passed, 2743 s
    PASS  electrical   13 of 13 items passed, 2743 s
    PASS  slack        36 of 36 items passed, 2756 s
    PASS  corners      11 of 11 items passed, 2756 s
    PASS  ir           2 of 2 items passed, 3054 s
    PASS  exceptions   3 of 3 items passed, 4355 s
    PASS  constrained  19 of 19 items passed, 4357 s
    PASS  clocks       16 of 16 items passed, 4357 s
    PASS  sdc          21 of 21 items passed, 4358 s
    PASS  routing      6 of 6 items passed, 5165 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fec3d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from the run's report (``runs/signoff.csv`` holds the recorded ones):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS (func)
     - +33.0 ps, ``modify_coordinate[2]`` of syndrome bank 1 of store 1 to its ``wdata_in``
   * - hold slack at FF (func and shift)
     - +9.9 ps, ``in_data[97]`` to its port register
   * - setup at TT and FF (func); shift at SS
     - +124.7 and +147.0 ps; +229.3 ps
   * - static IR drop
     - 1.80% VDD (12.6 mV), 1.44% VSS, at 256.1 mW on the workload at TT
   * - clock
     - mean arrival of ``clk`` 377.1 ps at SS, skew 40.9 ps, port skew 13.4 ps
   * - cells
     - 85,155 synthesised; 108,679 placed as sign-off counts them; die 79,966.5 um^2, 62.8% utilisation
   * - routing
     - 1,491,341 um of wire, 1,282,195 vias, no router violation, no DRC violation
   * - coverage
     - 97.95% of lines, 99.26% of branches
   * - mutants (default seed)
     - 30 of 30 caught, control 17 of 20 caught
   * - bench (workload)
     - interval 2,048, latency 4,098, no overrun, no missed iteration, 2,037.7 ppm

The bench of this run is that of commit e8722e1, before the white-box
assertions for the surviving mutants.

Own checks (the rest of ``make signoff``)
-----------------------------------------

::

    scan-sim: passed in 6 s
    xcheck: passed
    equivalence: equivalent in 40 s
    own checks: passed
    make signoff: passed

``make own-checks`` gave SLVT 11.6% of 108,679 cells, starting utilisation
56.0%, the clock trees at most 65.0 ps at SS against the SDC's 80 ps, port
registers within 12.4 ps of the tree's mean, and the latest ``scan_en``
arrival at 720.0 ps of the 10 ns shift period.

Setup at SS is +33.0 ps at sign-off against +24.7 ps in the project's checks
on the same SPEF. The two timers disagree on the sequencer's
``occupancy_seen`` paths, which cross from behind the network clock gate to
the free-running clock: the project's timer reads ``occupancy_seen[2]`` at
+24.7 ps and sign-off's at +38.1 ps (``timing/func/SS/sta.tsv`` of the run).
Elsewhere they agree within a few ps. The checks are the pessimistic side;
why the two treat the gated branch differently was not found.
