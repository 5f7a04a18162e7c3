Runs
====

Each row is a flow run that decided something. Slack figures are setup and
hold at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the 21 ps setup
uncertainty, from the flow's own report at the stage reached. Figures that
rest on the SRAMs' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - LANES
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells (synthesised / placed)
     - record
   * - 1
     - before 02d9d17
     - 32
     - placement
     - -230.6
     - -12.0
     - -6.3 (ideal clocks)
     - not routed
     - not routed
     - 100,338 / not counted
     - `run 1 and 2 <run-01-02-first-placements.rst>`_
   * - 2
     - 02d9d17
     - 16
     - placement
     - -126.6
     - -1.17
     - -6.3 (ideal clocks)
     - not routed
     - not routed
     - 77,903 / 87,073 (taps excluded)
     - `run 1 and 2 <run-01-02-first-placements.rst>`_
   * - 3
     - b0a1938
     - 16
     - GDS, whole sign-off run 1
     - +34.4 (sign-off)
     - 0
     - -16.0 at FF (sign-off)
     - 0
     - 0
     - 85,155 / not counted
     - `whole run 1 <whole-01-first-signoff.rst>`_
   * - 4
     - 0fe9d28
     - 16
     - GDS, whole sign-off run 2 (stopped after ir: electrical failed)
     - +1.6 (flow), +18.4 at global route
     - 0
     - +26.5 at SS, +12.5 at FF (flow)
     - 0
     - 0
     - 85,155 / 109,072 (taps and fill excluded), 62.2% of the core
     - `whole runs 2 and 3 <whole-02-03-signoff.rst>`_
   * - 5
     - 2ecc2cf
     - 16
     - GDS, whole sign-off run 3: SIGNOFF PASS
     - +10.6 (sign-off), +1.6 (flow)
     - 0
     - +12.1 at FF (sign-off)
     - 0
     - 0
     - 85,155 / 109,121 (taps and fill excluded), 62.2% of the core
     - `whole runs 2 and 3 <whole-02-03-signoff.rst>`_
   * - 6
     - 79da2d8 (layout), e8722e1 (clean-checkout run)
     - 16
     - GDS, whole sign-off run 4 from a clean checkout: SIGNOFF PASS
     - +33.0 (sign-off), +24.7 (checks), +21.1 (flow)
     - 0
     - +9.9 at FF (sign-off)
     - 0
     - 0
     - 85,155 / 98,046 placed, 108,679 routed (taps and fill excluded, 590 spare cells in), 62.8% of the core
     - `run 6 <run-06-spares-outline-margin.rst>`_, `whole run 4 <whole-04-signoff.rst>`_, `timing <timing-01-correlation-groups.rst>`_
   * - 7
     - dddbbda (revision B, ECO a and b on run 6)
     - 16
     - GDS, whole sign-off run 5: SIGNOFF FAIL (electrical, port buffers)
     - +33.0 (sign-off)
     - 0
     - +10.7 at FF (sign-off)
     - 0
     - 0
     - 85,155 / 108,677 routed as sign-off counts them; 0 cells added, moved or resized by the ECOs
     - `ECO rounds <eco-01-revision-b.rst>`_, `whole run 5 <whole-05-revision-b.rst>`_
   * - 8
     - a2f27a3 (release 1.0: revision A, A+a and revision B from one clean clone)
     - 16
     - GDS, whole sign-off runs 6 (A, release), 7 (B), 8 (A+a) and 9 (B, release): SIGNOFF PASS
     - +33.0 (sign-off, all three)
     - 0
     - +9.9 (A, A+a), +10.7 (B) at FF (sign-off)
     - 0
     - 0
     - 85,155 / 108,679 (A), 108,678 (A+a), 108,677 (B) routed; ECOs: 0 added, moved or resized
     - `whole runs 6 to 9 <whole-06-09-release.rst>`_, `ECO rounds <eco-01-revision-b.rst>`_
   * - 9
     - 7594f04 (run 10), 1de4d33 (runs 11 to 13: bench chases, timing models), no layout change
     - 16
     - GDS of release 1.0, whole sign-off runs 10 (A+a, release, 7594f04), 11 (A, release), 12 (B, release) and 13 (A+a, release): SIGNOFF PASS
     - +33.0 (sign-off, all three), +32.9 (checks, each gate input timed alone)
     - 0
     - +9.9 (A, A+a), +10.7 (B) at FF (sign-off)
     - 0
     - 0
     - as run 8
     - `whole runs 10 to 13 <whole-10-12-after-release.rst>`_, `chases <bench-02-queue-chases.rst>`_
   * - 10
     - 341911d (release 1.1: revision A, A+a and revision B from one clean clone), no layout change
     - 16
     - GDS of release 1.0 rebuilt to its digests, whole sign-off runs 14 (A), 15 (A+a) and 16 (B), each with the release bars: SIGNOFF PASS
     - +33.0 (sign-off, all three)
     - 0
     - +9.9 (A, A+a), +10.7 (B) at FF (sign-off)
     - 0
     - 0
     - as run 8
     - `whole runs 14 to 16 <whole-14-16-release-1-1.rst>`_
   * - 11
     - 60de65a (metal-only ECO rounds, A+a reads 0x1A in ``ID``), revision A unchanged
     - 16
     - GDS of A+a and revision B with no cell added, removed, moved or resized, whole sign-off runs 17 (A+a, record) and 18 (B, record): SIGNOFF PASS
     - +33.0 (sign-off, both)
     - 0
     - +9.9 (A+a), +10.7 (B) at FF (sign-off)
     - 0
     - 0
     - as run 8
     - `ECO rounds 2 <eco-02-metal-only.rst>`_, `whole runs 17 and 18 <whole-17-18-metal-only.rst>`_
   * - 12
     - c7a6003 (release 1.2: revision A, A+a and revision B from one clean clone), no layout change
     - 16
     - GDS of all three revisions rebuilt to their digests, whole sign-off runs 19 (A), 20 (A+a) and 21 (B), each with the release bars: SIGNOFF PASS
     - +33.0 (sign-off, all three)
     - 0
     - +9.9 (A, A+a), +10.7 (B) at FF (sign-off)
     - 0
     - 0
     - as run 8
     - `whole runs 19 to 21 <whole-19-21-release-1-2.rst>`_
   * - 13
     - 5345642 (RTL of 1d28de5: the exact early commit), records in ed75db6
     - 16
     - GDS of all three revisions, whole sign-off runs 22 (A), 23 (A+a) and 24 (B) with ``--record``: SIGNOFF PASS
     - +28.9 (sign-off, A), +22.2 (A+a, B); +20.8 (flow)
     - 0
     - +11.8 (all three) at FF (sign-off)
     - 0
     - 0
     - 85,626 / 97,806 (110,642 routed, taps and fill excluded)
     - `whole runs 22 to 24 <whole-22-24-early-commit.rst>`_
   * - 14
     - a54fba1 (the layout of 5345642, one ``make signoff`` from a clean clone), no layout change
     - 16
     - GDS of all three revisions rebuilt to their digests, whole sign-off runs 25 (A), 26 (A+a) and 27 (B) with ``--record``, all 14 own checks: ``make signoff: passed``
     - +28.9 (sign-off, A), +22.2 (A+a, B)
     - 0
     - +11.8 (all three) at FF (sign-off)
     - 0
     - 0
     - as run 13
     - `whole runs 25 to 27 <whole-25-27-one-run.rst>`_
   * - 15
     - 8985f3d (the layout of 5345642, the bench's queue-peak check), no layout change
     - 16
     - GDS of all three revisions rebuilt to their digests, whole sign-off run 28 (A) with ``--record``: SIGNOFF PASS, all 14 own checks passed; ``make signoff`` stopped before the runs of A+a and B, whose bench, gatesim, coverage and mutants checks passed instead
     - +28.9 (sign-off, A)
     - 0
     - +11.8 at FF (sign-off, A)
     - 0
     - 0
     - as run 13
     - `whole run 28 <whole-28-queue-peak-bench.rst>`_

Measurements that changed no layout have records of their own:
`clock gate condition <timing-02-clock-gate-condition.rst>`_ (the flow's
readings on its copy of the sequential Liberty against a copy that keeps the
clock gate's condition, on the layout of release 1.0).
`Wire spread <timing-03-wire-spread.rst>`_ times revisions A and B with
their wire delays spread by 10% and 20% over the signed-off derate.
`Queue peak <bench-03-queue-peak.rst>`_ shows the bench's check of the
queue peak of a cube without flips failing on a fault in the sequencer.
