Run 6: spare cells, the fixed outline and margin ahead of the ECOs
==================================================================

Run 6 is revision A as it goes to the ECOs of revision B: the outline frozen
at RTL freeze, 590 spare cells, and setup margin at the slow corner. The RTL
is that of the freeze (commit f06ed72); only the flow changed. Five layouts
led to it, each built in full with ``make all`` (8 threads on cores 0 to 7,
about 6 minutes to GDS) in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup at SS (ps)
     - hold at FF (ps)
     - what the run showed
   * - 6a
     - fixed outline, spare cells after global placement
     - -3.8 (router's view), +0.9 (sign-off ``--only logic,timing``)
     - +11.9 (sign-off)
     - sign-off's ``structure``, ``equiv`` and ``rtl`` pass with the spares;
       the worst path became a register-file mask input driven by the copy
       engine's ``write_valid[0]``, placed 90 um from its bank, with three
       hold buffers
   * - 6b
     - copy engine's write registers fixed at the centre of the
       register-file pins they drive; 80 ps clock-path limit and
       ``BUFx12f`` SRAM clock buffers; sweep of the scan outputs' dead
       buffers; useful skew at the clock stage
     - +0.6, then +3.8 on a rebuild with the sweep (router's view)
     - not timed
     - the mask path left the worst 20; the worst path became the
       sequencer's ``occupancy_seen`` behind the network clock gate (see
       the timing record); useful skew found nothing under 20 ps on
       estimated wires, so it changed nothing
   * - 6c
     - timing ECO at SS repairs to a 20 ps setup margin instead of 0
     - +21.7 (router's view), +26.9 (checks on sign-off's extraction)
     - +6.7 (checks)
     - sign-off's ``--only timing`` passed ``slack`` in every mode and
       corner but failed ``electrical``: the ``scan_out[31]`` port buffer
       drove 315 um of wire to its pin, 320.8 ps of slew at SS against 320
   * - 6 (run 6)
     - scan port buffers fixed beside their pins
     - +21.1 (router's view), +24.7 (checks on sign-off's extraction),
       +33.0 (sign-off, whole run 4)
     - +10.0 (checks), +9.9 (sign-off)
     - no slew or capacitance violator at SS; clock tree at most 65.0 ps at
       SS; the layout that goes to sign-off

Run 6 is the layout of commit 79da2d8 (``build/fec3d``). Whole sign-off run
4 (`whole run 4 <whole-04-signoff.rst>`_) gave SIGNOFF PASS on it, built again
from a clean checkout with the same digests. Its own checks on that layout,
each run once in the working tree and again in the clean checkout:

- ``make own-checks``: SLVT 11.6% of 108,679 cells, starting utilisation
  56.0% on the fixed outline, final utilisation 62.8%, clock tree at most
  65.0 ps at SS (limit 80), port registers within 12.4 ps of the tree's mean
  at SS, latest ``scan_en`` arrival 720.0 ps at SS over 30,935 SE pins.
  (Layout 6c had 5.7% SLVT of 109,111 cells: the repair of each layout
  differs.)
- ``make scan-sim``: all 32 chains shift, spare flops included (10 s).
- ``make xcheck``: passed.
- ``make equivalence``: the routed netlist is equivalent to the RTL (93 s on
  one core).
- ``make check-floorplan`` on the placed design: every scan flop on a chain
  (30,059 of 30,059), outline and keep-out as specified.

The own check of the ``scan_en`` arrival was seen to fail on a bad input: a
copy of the shift-mode report with the slack set to -3.0 ps failed, and so
did a copy with one corner's report removed.

The placed and routed pictures of run 6 are ``fec3d_placed.png`` and
``fec3d_routed.png``. At this scale the spare clusters cannot be told
apart from the logic around them; ``views/fec3d_spares.txt`` of the build
gives each spare's place.

The flow's own ``final`` summary and the repair stages still time on the
router's extraction, which reads setup about 4 to 9 ps short of sign-off's;
the checks read the SPEF of the ``extract`` stage, which equals sign-off's.
