Whole sign-off run 28: revision A with the queue-peak check of the bench
========================================================================

Commit 8985f3d adds a check to the bench (``runs/bench-03-queue-peak.rst``).
Sign-off runs the bench on the RTL, on the synthesised and routed netlists
(``gatesim``) and for coverage and mutants, so this record runs the new
bench through them on the layouts of whole runs 25 to 27. The layout did
not change: the bench is no input of the flow.

``make signoff`` ran in a clean clone of commit 8985f3d with an empty build
folder, pinned to cores 0 to 13, with the flow and the ECO rounds on 8
threads (cores 0 to 7)::

    make signoff SIGNOFF_FLAGS="--record -j 12" FLOW_CPUS=0-7 FLOW_THREADS=8

It started at 13:07 UTC on 2026-12-27. This machine ran about twice as slow
as the one of whole runs 25 to 27: whole run 28 took 98 min against 48.
With three such runs the command would have ended after the time left in
the session, so it was stopped once whole run 28 had ended, when the run
of A+a had just started. ``make signoff`` therefore did not end, and whole
runs of A+a and revision B were not made on this bench. In their place the
checks that run the bench were run on A+a's and revision B's layouts from
the same build folder (below).

Rebuild and own checks
----------------------

The flow rebuilt revision A from synthesis (85,626 cells) to the DEF and
GDS recorded in ``signoff/revision_a.digests``::

    layout digest: def equals the record signoff/revision_a.digests
    layout digest: gds equals the record signoff/revision_a.digests

ECO a (0 cells added, 31 nets rerouted, setup +6.1 ps and hold +27.6 ps by
the flow's own report) and ECO b (0 cells added, 94 nets rerouted, +6.3 ps
and +27.6 ps) ran on it. All 14 own checks ran beside whole run 28 and
passed, ``eco-a-check`` and ``revision-b-check`` finding A+a and revision B
equal to their records::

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

Whole run 28: revision A, record
--------------------------------

``signoff run signoff/fec3d.toml --record -j 12`` (98 min)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 4 s
    PASS  size         2 of 2 items passed, 100 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  structure    7 of 7 items passed, 123 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 191 s
    PASS  coverage     3 of 3 items passed, 310 s
    PASS  crossings    8 of 8 items passed, 609 s
    PASS  equiv        6 of 6 items passed, 716 s
    PASS  mutants      2 of 2 items passed, 1301 s
    PASS  rtl          7 of 7 items passed, 2841 s
    PASS  lvs          7 of 7 items passed, 3075 s
    PASS  placement    4 of 4 items passed, 3152 s
    PASS  grid         7 of 7 items passed, 3242 s
    PASS  gatesim      22 of 22 items passed, 3392 s
    PASS  macros       15 of 15 items passed, 3524 s
    PASS  electrical   13 of 13 items passed, 3691 s
    PASS  parasitics   3 of 3 items passed, 3700 s
    PASS  slack        36 of 36 items passed, 3716 s
    PASS  corners      11 of 11 items passed, 3716 s
    PASS  drc          3 of 3 items passed, 3877 s
    PASS  power        4 of 4 items passed, 4104 s
    PASS  ir           2 of 2 items passed, 4624 s
    PASS  exceptions   3 of 3 items passed, 5046 s
    PASS  constrained  19 of 19 items passed, 5048 s
    PASS  clocks       16 of 16 items passed, 5048 s
    PASS  sdc          21 of 21 items passed, 5048 s
    PASS  routing      6 of 6 items passed, 5859 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fec3d: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup +28.9 ps at SS (+28.867 ps), hold +11.8 ps at FF (+11.791 ps), both
modes; 254.67 mW on the workload. Mutants 30 of 30 over all modules and
17 of 20 in control logic (survivors 90, 103 and 110). Every figure written
to ``runs/signoff.csv`` equals the committed one at the file's rounding, so
the clone's working tree stayed clean. The bench's eleven runs took 42 s
together, over the 40 s that ``design.json`` allows, which sign-off gives
as a note. Earlier bench runs, listed in the specification's section
Mutant figures, took 24.0 to 34.6 s.

A+a and revision B: the checks that run the bench
-------------------------------------------------

In the same build folder, after whole run 28, side by side on cores 0 to 6
and 7 to 13::

    signoff run signoff/fec3d_b.toml --only lock,design,bench,gatesim,coverage,mutants -j 7
    signoff run signoff/fec3d_eco_a.toml --only lock,design,bench,gatesim,coverage,mutants -j 7

Revision B::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  bench        15 of 15 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 170 s
    PASS  mutants      2 of 2 items passed, 1409 s
    PASS  gatesim      22 of 22 items passed, 1641 s
    SIGNOFF PARTIAL fec3d_b (not signed off): 6 passed; not run: size, equiv, ...

Coverage 98.05% of lines and 99.31% of branches, mutants 30 of 30 and 17 of
20 (survivors 90, 103 and 109), the figures of whole run 27.

A+a::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  bench        15 of 15 items passed, 141 s
    PASS  coverage     3 of 3 items passed, 168 s
    PASS  mutants      2 of 2 items passed, 1555 s
    PASS  gatesim      22 of 22 items passed, 1665 s
    SIGNOFF PARTIAL fec3d_eco_a (not signed off): 6 passed; not run: size, equiv, ...

Coverage 98.03% and 99.30%, mutants 30 of 30 and 17 of 20 (survivors 90,
103 and 109), the figures of whole run 26.

A partial run signs nothing off. A+a and revision B stand signed off by
whole runs 26 and 27, on the bench before 8985f3d. The new check changes no
stimulus, so the power check's workload activity is the same (whole run 28
read 254.67 mW on revision A, as whole run 25 did), and the checks that run
the bench passed on both layouts with the new bench in the two runs above.
