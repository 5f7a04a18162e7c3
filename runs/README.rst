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
