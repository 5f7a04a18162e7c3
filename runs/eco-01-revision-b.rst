ECO rounds 1: revision B on revision A's routed database
========================================================

This record describes the rounds of releases 1.0 and 1.1, which removed one
gate per round and placed the fill again. The metal-only rounds that
replaced them are in ``eco-02-metal-only.rst``.

Revision B is built in two rounds on the routed database of revision A as
signed off (run 6, whole sign-off run 4): ECO a, the idle stop, gives A+a,
and ECO b, the unconverged count with the ``irq`` mask and the revision
field of ``ID``, gives revision B. Each round is ``make eco-a`` or ``make
eco-b`` (``eco/revision_b.mk``); the steps are in the round's script
(``eco/idle_stop.tcl``, ``eco/unconverged_count.tcl``) and in
``tools/README.rst``, section ECO rounds. ``make eco-a`` first checks
revision A's DEF and GDS against ``signoff/revision_a.digests``. In the clean
checkout of commit dddbbda the flow rebuilt revision A from synthesis (the
tool settings had changed) and the check passed, so the rounds start from
the signed-off layout.

The figures below come from the rounds run in the working tree on 8 and 4
threads (``build/fec3d_eco_a``, ``build/fec3d_revb``); the basis of the 1%
is the start database's instances without taps and fill, 108,679 standard
cells (the 590 spare cells among them) and 22 macros, so 1,087.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO a (A to A+a)
     - ECO b (A+a to B)
   * - patch
     - 13 gates: the pass start and the stop also look at the convergence
       condition, on one routed net that fed both
     - 66 gates and 8 flops: the count, its clear and saturation, the read
       of ``UNCONVERGED``, the new revision bit and the ``irq`` mask
   * - spare cells used
     - 13 gates (sequencer clusters and field cluster 5)
     - 66 gates and 8 flops (APB clusters)
   * - cells added / removed
     - 0 / 1 (the gate whose output the patch replaced)
     - 0 / 1
   * - cells moved / resized
     - 0 / 0 (limit 1,087 together)
     - 0 / 0
   * - nets rerouted
     - 30
     - 97
   * - router and antenna violations
     - 0 and 0
     - 0 and 0
   * - setup at SS, before and after (router's view)
     - +21.1 to +21.4 ps
     - +21.4 to +21.4 ps
   * - hold at SS, before and after
     - +22.7 to +22.7 ps
     - +22.7 to +22.7 ps
   * - hold at FF, before and after
     - +10.8 to +10.8 ps
     - +10.8 to +10.8 ps
   * - worst path through the patch, setup and hold at SS
     - +106.0 and +128.2 ps
     - +4,790.8 and +85.1 ps (``pclk``)
   * - patch rounds until the patched netlist equalled the new synthesis
     - 1
     - 2 (the first cut left a difference, which became a pattern)
   * - routed netlist against its patched RTL (``make eco-equivalence-a``, ``-b``)
     - equivalent, 56 s
     - equivalent, 62 s
   * - macros' places and orientations (``make eco-macros-a``, ``-b``)
     - all 22 kept
     - all 22 kept

Neither round missed setup, so the timing ECO stage at SS did not run, and
the fast-corner session found no hold to repair. The count's eight flops
took spare flops of the APB clusters that were already on ``pclk`` leaves
and in chain 31, so no chain changed length or order. The tester's note for
them (``build/fec3d_revb/eco/scan.txt``)::

    u_apb_regs.unconverged[0]    spare_apb_0_flop0      chain of scan_out[31], 77 flops before the port
    u_apb_regs.unconverged[1]    spare_apb_0_flop1      chain of scan_out[31], 78 flops before the port
    u_apb_regs.unconverged[2]    spare_apb_0_flop2      chain of scan_out[31], 79 flops before the port
    u_apb_regs.unconverged[3]    spare_apb_1_flop0      chain of scan_out[31], 161 flops before the port
    u_apb_regs.unconverged[4]    spare_apb_1_flop1      chain of scan_out[31], 160 flops before the port
    u_apb_regs.unconverged[5]    spare_apb_1_flop2      chain of scan_out[31], 159 flops before the port
    u_apb_regs.unconverged[6]    spare_apb_2_flop0      chain of scan_out[31], 204 flops before the port
    u_apb_regs.unconverged[7]    spare_apb_2_flop1      chain of scan_out[31], 203 flops before the port

Pictures: ``fec3d_eco_a.png`` and ``fec3d_revb.png`` show the area round
each round's changed cells, each cell in a red box (``make eco-picture-a``,
``make eco-picture-b``).

Checks seen to fail on bad input: ``make equivalence`` on a copy of ECO a's
netlist with one patch gate changed from AND2 to OR2, and of ECO b's with
``spare_apb_1_or21`` changed to AND2, both failed (no proof, exit 2, after
514 s and 541 s; the check passes only on a proof); ``scripts/check_macros.py``
failed on a DEF with one macro turned from N to FN.

Sign-off of the rounds
----------------------

Both rounds were built again from a clean checkout of commit dddbbda (``make
eco-a eco-b``, 8 threads), with the same cell, net and timing figures; there
``make eco-equivalence-b`` proved revision B in 34 s and ``make eco-macros-a``
and ``eco-macros-b`` kept all 22 macros.

A+a: ``signoff run signoff/fec3d_eco_a.toml --only frozen,placement,equiv``
on that build passed: pins, pin order, outline and clock tree unchanged
against revision A's final DEF, placement legal, and the routed netlist
equal to the patched RTL's synthesis (170 outputs, 30,034 registers, 4,166
macro inputs). Sign-off counted 0 cells added, 1 removed, 0 moved, 0
resized and 37 nets rerouted. A whole sign-off run of A+a was not made in
this session.

Whole sign-off runs of the rounds
---------------------------------

Both rounds were built again in the clean clone of release 1.0 (a2f27a3)
with the same cell and net figures (``eco/summary.txt``: ECO a 13 spares
used, 30 nets rerouted; ECO b 74 spares used, 96 nets rerouted; no cell
added, moved or resized), and signed off whole there
(``runs/whole-06-09-release.rst``): A+a in whole run 8 and revision B in
whole run 7, each SIGNOFF PASS with its goals on cells added (0 of 150) and
cells moved or resized (0 of 1,087). Slack at sign-off before and after
each round:

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (whole run 6)
     - A+a (whole run 8)
     - revision B (whole run 7)
   * - setup, func SS
     - +33.0 ps
     - +33.0 ps
     - +33.0 ps
   * - hold, func FF
     - +9.9 ps
     - +9.9 ps
     - +10.7 ps
   * - sign-off's count against the round's start
     -
     - 0 added, 1 removed, 0 moved, 0 resized, 37 nets rerouted
     - 0 added, 1 removed, 0 moved, 0 resized, 122 nets rerouted
