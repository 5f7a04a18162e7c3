Whole sign-off run 5: revision B, first build (failed)
======================================================

``signoff run signoff/fec3d_b.toml --record`` on revision B as ``make eco-a
eco-b`` built it in a clean checkout of commit dddbbda (``build/fec3d_revb``
on ``build/fec3d_eco_a`` on revision A of run 6), on 8 threads pinned to
cores 0 to 7. It took 4,912 s and gave SIGNOFF FAIL: 28 checks passed and
one failed, ``electrical``, on one item::

    FAIL  electrical   12 of 13 items passed, 2568 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: penable, psel, pwrite

Cause: ECO b's patch decodes the write to ``UNCONVERGED`` from ``psel``,
``penable`` and ``pwrite``. The cone cut found the input ports' own nets
equal to the signals it needed and took them, so three spare gates hung on
the port side of the port buffers. Fix (``flow/eco.tcl``,
``behind_port_buffer``): a patch input on an input port's net takes the net
behind the port's buffer, which carries the same value. The round has to be
built and signed off again.

Everything else passed. The run's listing::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 106 s
    PASS  design       14 of 14 items passed, 160 s
    PASS  structure    7 of 7 items passed, 161 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        14 of 14 items passed, 195 s
    PASS  crossings    8 of 8 items passed, 493 s
    PASS  coverage     3 of 3 items passed, 555 s
    PASS  equiv        6 of 6 items passed, 876 s
    PASS  placement    4 of 4 items passed, 984 s
    PASS  frozen       4 of 4 items passed, 1112 s
    PASS  grid         7 of 7 items passed, 1674 s
    PASS  lvs          7 of 7 items passed, 1904 s
    PASS  gatesim      20 of 20 items passed, 2238 s
    PASS  rtl          7 of 7 items passed, 2497 s
    FAIL  electrical   12 of 13 items passed, 2568 s
    PASS  parasitics   3 of 3 items passed, 2580 s
    PASS  slack        36 of 36 items passed, 2590 s
    PASS  corners      11 of 11 items passed, 2591 s
    PASS  macros       15 of 15 items passed, 2662 s
    PASS  power        4 of 4 items passed, 3360 s
    PASS  mutants      2 of 2 items passed, 3403 s
    PASS  drc          3 of 3 items passed, 3832 s
    PASS  ir           2 of 2 items passed, 3890 s
    PASS  exceptions   3 of 3 items passed, 3997 s
    PASS  constrained  19 of 19 items passed, 3998 s
    PASS  clocks       16 of 16 items passed, 3999 s
    PASS  sdc          21 of 21 items passed, 3999 s
    PASS  routing      6 of 6 items passed, 4872 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL fec3d_b (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - revision B (this run)
     - revision A (whole run 4)
   * - setup at SS / hold at FF
     - +33.0 ps / +10.7 ps
     - +33.0 ps / +9.9 ps
   * - power on the sustained workload at TT
     - 255.0 mW
     - 256.1 mW
   * - static IR drop, VDD / VSS
     - 1.75% / 1.44%
     - 1.80% / 1.44%
   * - frozen against the start (A+a)
     - pins, pin order, outline and clock tree unchanged
     - (not frozen)
   * - cells added / removed / moved / resized, nets rerouted
     - 0 / 1 / 0 / 0, 122 (against A+a)
     -
   * - coverage, lines / branches
     - 97.96% / 99.27%
     - 97.95% / 99.26%
   * - mutants (default seed), all / control
     - 30 of 30 / 17 of 20
     - 30 of 30 / 17 of 20

Revision B takes 1.1 mW (0.45%) less than revision A on the same six-cube
workload, where the idle stop closes the lane and queue clock gates after
5 of the 6 cubes converge. The bench of this run is that of commit dddbbda,
without the white-box assertions and the idle-stop assertion, which sign-off
cannot run (see the specification, section Assertions); ``make
revision-b-bench`` runs them on revision B's RTL and passed.

After the fix
-------------

``make eco-a eco-b`` with the fix, in the working tree of commit 27193c2
(``ECO_B_BUILD=build/fec3d_revb_fix``, 8 threads), rebuilt ECO b with the same
figures (74 spares used, 0 cells added, moved or resized, 96 nets rerouted);
the three port nets now reach their port buffers only. ``make
eco-equivalence-b`` on it: equivalent in 36 s. ``signoff run
signoff/fec3d_b.toml -D eco=build/fec3d_revb_fix -D start=build/fec3d_eco_a
--only electrical,frozen,goals``::

    PASS  frozen       4 of 4 items passed, 368 s
    PASS  electrical   13 of 13 items passed, 1238 s
    ERROR goals        2 of 9 items passed, 0 s
            error bench_cube_interval_cycles: this run measured no figure bench_cube_interval_cycles; ...

The goals on the ECO's cells passed; the bench goals have no figure in a
run without the bench, as expected. A whole sign-off run of the fixed
revision B was not made in this session, so revision B is not signed off.
