=========================
fec3d integration notes
=========================

fec3d is a hard macro for the chip's DSP. It decodes the 3D product code of
the data-center interconnect, one cube of 64 x 64 x 64 bits every 2,048 cycles
of a 1.41 GHz clock, at a constant latency of 4,098 cycles. Data enters
from the demapper on the west edge and leaves to the deframer on the east
edge, and the block is controlled over APB4 from the north. The chip carries
eight instances. This note gives what the chip team needs to place, connect,
time and test them. Ports, registers and protocols are in the fec3d interface
document, and the design itself in the fec3d specification.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional mode
     - shift mode
   * - core
     - ``clk`` (south edge, centre)
     - 709 ps (1.41 GHz)
     - 10 ns
   * - APB
     - ``pclk`` (north edge)
     - 10 ns (100 MHz), asynchronous to ``clk``
     - 10 ns

Each instance builds its own clock trees from its clock ports, so the chip
delivers ``clk`` and ``pclk`` to one pin each. The two clocks need no phase
relation. Every crossing between them is synchronised inside the block.

The trees as built (revision A, the own checks beside whole run 25, mean
arrival at the register clock pins from the clock port):

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk`` insertion
     - 438.5 ps
     - 324.9 ps
     - 261.2 ps
   * - ``pclk`` insertion
     - 217.4 ps
     - 163.2 ps
     - 132.2 ps

The skew between the earliest and latest register of ``clk`` is 46.0 ps at
SS, and the port registers lie within 24.4 ps of the mean, which is where
the port budgets below count from. Every pin of the trees stays within the
SDC's 80 ps clock-path transition limit (at most 77.6 ps at SS). The chip's
own tree must deliver each instance's ``clk`` with the insertion above taken
into account when it times paths that the chip closes around the block (for
example, the demapper's registers against ``in_data``).

Resets
======

``rst_n`` resets the core and ``presetn`` the APB registers. Both are active
low, may be asserted asynchronously, and are synchronised inside. Each may be
used alone. A core reset drops the cubes in flight and clears the counts, and
an APB reset clears the registers and the counts, while the core goes on
decoding with the reset ``PASS_LIMIT``. Each reset must be held low for at
least 60 ns (6 ``pclk`` periods), alone or together with the other, because
it must clear the far side of the crossings on the other clock too (fec3d
specification, section Resets).
Nothing of the block may be used until its release has passed the
synchronisers. ``STATUS.CORE_READY`` shows when the core is running.

Port timing
===========

The block was closed against these budgets, which are the delays outside the
block at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - outside the block
   * - ``in_valid``, ``in_start``, ``in_data[127:0]``
     - west
     - ``clk``
     - input arrives 0 to 285 ps after the clock edge
   * - ``out_valid``, ``out_start``, ``out_data[127:0]``, ``out_overrun``,
       ``out_passes[3:0]``
     - east
     - ``clk``
     - output needed 355 ps before the clock edge
   * - APB inputs
     - north
     - ``pclk``
     - 4.5 ns
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - north
     - ``pclk``
     - 4.5 ns
   * - ``scan_en``, ``test_mode``
     - south
     - ``clk`` and ``pclk``
     - static in each mode, high while shifting and low in functional mode
   * - ``scan_in``, ``scan_out``
     - south
     - ``clk`` and ``pclk``
     - 2 ns in shift mode (10 ns), 142 ps in functional mode, where they are
       held still

The input port has no backpressure. The demapper must deliver each cube's
2,048 words on consecutive cycles, or the partial cube is dropped as a
framing error.

Pin map
=======

Every signal pin sits on the die's edge, on M4 along the west and east edges
and on M5 along the north and south edges; the power pins are the M9 straps.
Both revisions have the same pins in the same places. The floorplan places
them from the netlist within their edges, so this layout's pin places and
the order along each edge differ from those of release 1.2 (up to 38 um),
and a chip built on release 1.2's LEF must take the new one. The table is read from
the hand-off LEF (``handoff/revision_a/fec3d.lef``; coordinates in um from
the die's lower left corner, pin centres).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span
   * - west
     - ``in_data[127:0]`` (128), ``in_start``, ``in_valid``
     - M4
     - y = 91.5 to 114.5
   * - east
     - ``out_data[127:0]`` (128), ``out_valid``, ``out_start``,
       ``out_passes[3:0]``, ``out_overrun``
     - M4
     - y = 70.4 to 171.7
   * - north
     - the APB: ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
       ``paddr[11:0]``, ``pwdata[31:0]``, ``pstrb[3:0]``, ``pprot[2:0]``,
       ``prdata[31:0]``, ``pready``, ``pslverr``, and ``irq``
     - M5
     - x = 236.2 to 352.5
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[31:0]``,
       ``scan_out[31:0]``
     - M5
     - x = 5.1 to 191.8

Eight instances
===============

The instances are independent. Each has its own clocks, resets, APB select
and ``irq``, and its own latency, which is the same constant for all of them.
The eight ``pclk`` pins may share one clock and the APB signals one bus, with a
``psel`` for each instance. ``ID`` reads the same value in every instance.

Each instance has its own thermal hot spot, and the chip's thermal sensor for
it sits in the block's 24 x 24 um keep-out, centred at 35% of the width from
the west edge and at mid-height. The keep-out has no placement and an M1 to M4
blockage, so the sensor and its wiring fit there.

Power and routing
=================

Signals route on M1 to M7 inside the block. M8 and M9 carry its power mesh,
and the chip connects power and ground to the M9 straps. ASAP7 has no layer
above M9, so the chip routes no signals over the block. The block's static IR
drop was held to 3% per rail on its own grid, with 6 mW per 256x256 macro,
3 mW per 256x128 and 2 mW per 128x64. The chip grid's drop to the block's M9
adds to that, so the chip's own share must be budgeted on top.

Power: sign-off put revision A at 254.7 mW on the sustained workload at TT
(``clk`` 1.41 GHz, ``pclk`` 100 MHz, 2,038 ppm), 212.3 mW of it in the 22
SRAMs' own views and 3.0 mW leakage (whole run 25). The static drop analysis
takes the SRAMs at 6 mW per 256x256, 3 mW per 256x128 and 2 mW per 128x64,
as the specification's limits fix them, and gave 1.80% on VDD and 1.62% on
VSS within the block. These power figures rest on typical-only SRAM views
and are estimates.

The outline is a 1.6:1 rectangle of 357.696 x 223.560 um (79,967 um^2),
sized for 56% starting utilisation with 16 lanes. It is fixed, and both
revisions ship in it. The LEF gives the same outline.

Hand-off views
==============

``make views`` (part of ``make all``) writes the views of revision A's
routed database into ``build/fec3d/views``. ``make eco-views-a`` and ``make
eco-views-b`` write the same views of A+a and revision B into
``build/fec3d_eco_a/views`` and ``build/fec3d_revb/views``. Each view's
first line names the flow step that wrote it.

``make handoff`` copies the small views into the repository:
``handoff/revision_a`` and ``handoff/revision_b`` hold the LEF, the three
Liberty models, the two SDC files, the scan chains and the spare list of
each revision, and ``handoff/eco_a`` the spare list as ECO a leaves it. The
sign-off configuration of each build compares these files with the views
that the build has just written (its ``rebuilt`` check), so the committed
views are those of the signed-off layout. The GDS, the netlist and the SPEF
(about 227 MB each for the GDS and each SPEF, 17 MB for the netlist) stay in
the build.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``fec3d.gds``
     - the routed layout, merged with the cell layouts (the SRAM views have
       no layout)
   * - LEF
     - ``fec3d.lef``
     - outline, pins by edge on M4 and M5, obstructions, power pins on M9
   * - Liberty
     - ``fec3d_SS.lib``, ``fec3d_TT.lib``, ``fec3d_FF.lib``
     - timing models of the functional mode, each written in a session with
       its corner alone, from an SDC without driving cells and clock
       uncertainty, which the chip adds. ``make views-check`` (and
       ``eco-views-check`` for the ECO builds) fails unless every
       clock-to-output and clock-tree arc falls in delay from SS to TT to FF,
       so that no fast model carries slow delays that would hide hold at the
       chip's level. On the layout of commit 5345642 the three models of
       each revision pass, 816 tables each, and ``out_overrun`` from
       ``clk`` reads 522.3, 387.0 and 309.9 ps at the smallest load.
   * - netlist
     - ``fec3d.v``
     - the routed Verilog netlist with the scan chains
   * - SPEF
     - ``fec3d_SS.spef``, ``fec3d_TT.spef``, ``fec3d_FF.spef``
     - extracted parasitics for each corner
   * - SDC
     - ``fec3d_func.sdc``, ``fec3d_shift.sdc``
     - the block's constraints for each mode, with the port budgets counted
       from the routed tree
   * - scan chains
     - ``fec3d_scan_chains.txt``
     - each chain's clock, length and flops from ``scan_in`` to ``scan_out``,
       and the polarity of ``scan_en`` and ``test_mode``; each flop passes
       the bit on inverted (QN), so a chain of odd length inverts
   * - spare cells
     - ``fec3d_spares.txt``
     - every spare cell with its master, place, orientation and state (free,
       used by an ECO, or reclaimed from the logic that an ECO replaced), and
       the free gates and flops of each region

The three SRAM types have typical views only, so every timing arc of the
Liberty views that ends at or starts from a macro pin is an estimate. The
Liberty views keep the block's 5% on-chip variation.

The kit has one set of wire resistance and capacitance, so the SS and FF
SPEF files hold the same parasitics (266.1 pF of wire capacitance on
revision A in whole run 25) and the slow and fast Liberty views differ in
their cells alone. A wire spread is not in any view. Measured apart, with
the block's net delays derated by a further 10% late at SS and early at FF,
revision A's worst hold slack at FF drops from +11.8 to +7.8 ps and revision
B's from +11.8 to +6.8 ps (``make wire-spread`` on the layout of commit
5345642). The chip team may want to add its own wire margin at the block's
ports.

Scan
====

Each instance has full scan with 32 chains. Chains 0 to 30 are on ``clk`` and
chain 31 on ``pclk``, none mixes clocks, and every chain runs from
``scan_in[i]`` to ``scan_out[i]``. Shift runs at 10 ns on both clocks with
``scan_en`` and ``test_mode`` high. In functional operation the chip must hold
``scan_en`` and ``test_mode`` low. The chip can join the instances' chains
end to end or bring them out in parallel, 256 chains for eight instances.

``scan_en`` is held by case analysis in both modes, so no timing check covers
its buffer tree. The project's own check lifts that case analysis in shift
mode and launches ``scan_en`` at each clock's edge for the SE pins of that
clock: its latest arrival at any of the 31,014 SE pins is 705.0 ps at SS,
500.5 ps at TT and 401.5 ps at FF (``make own-checks`` on the layout of
commit 5345642). The tester may change
``scan_en`` 1 ns after a shift edge and have it settled well before the next
edge at 10 ns; between the last shift and a capture edge it needs at least
the SS figure plus the SE setup time, 1 ns with margin.

The chains hold the 40 spare flops like any other flop (see Spare cells), so
the chain lengths in ``place/chains.txt`` of the build count them. The chain
order is by location and changes with each layout; the routed netlist and
``chains.txt`` of the same build go to the tester together.

Spare cells
===========

Revision A carries 17 clusters of spare cells for ECOs: 476 LVT gates and
40 scan flops, 590 cells with their tie cells. Six clusters (168 gates, 18
flops on ``pclk``) sit around the APB registers and the ``irq`` gate, three
(84 gates, 6 flops on ``clk``) around the sequencer and the lane and queue
clock gates, and eight (224 gates, 16 flops on ``clk``) over the cube and
decode fields. The view ``fec3d_spares.txt`` lists every spare with its
master, place and state (free or used) in the layout it comes from; the
specification, section Spare cells, gives the mix of each cluster. A gate
that an ECO disconnected stays in place with its inputs tied low and is
listed with the state reclaimed.

Revisions
=========

Both revisions ship in the same outline, with the same pins, macros and
clock trees, so one LEF placement serves either. Each ECO is a metal-only
change: every cell of the database it starts from keeps its place, fill
included, and only wires and vias change.

.. list-table::
   :header-rows: 1

   * - revision
     - what changes
     - ``ID`` revision field
   * - A
     - the base
     - 0x0A
   * - A+a (ECO a, idle stop)
     - a converged cube stops at its barrier, and the lane and queue clock
       gates stay closed until the next window; output, sideband, interrupt
       and registers other than ``ID`` are those of revision A
     - 0x1A
   * - B (ECO b on A+a)
     - adds ``UNCONVERGED``, an 8-bit count of cubes that left with
       ``RECENT`` set, which holds ``irq`` low while it is not zero
     - 0x0B

The ECOs are applied in that order: ECO a on revision A's routed database,
then ECO b on A+a. Each reconnects spare cells only, 11 gates for ECO a and
63 gates and 8 flops for ECO b. A gate whose output a patch replaces stays
in place with its output cut free and its inputs on a spare tie net, and
``fec3d_spares.txt`` lists it as reclaimed (three after ECO a, four after
ECO b). No cell is added, removed, moved or resized, so the layout outside
the patched nets is revision A's.

If only ECO a is approved, A+a ships: it is a complete layout with its own
sign-off configuration (``signoff/fec3d_eco_a.toml``) and reads 0x1A in
``ID``, so software and the tester can tell it from revision A. If only ECO
b is approved, revision A ships until a round of ECO b alone (its patch on
revision A's RTL, run on revision A's database) is built and signed off; the
round's machinery allows it, but that combination has not been built.

The count's eight flops sit on spare flops of chain 31, so no scan chain
changes length or order between the revisions; ``fec3d_scan_chains.txt`` of
each revision's views gives the chains as built.

Masks
-----

Neither ECO changes a base layer, so A+a and revision B are made on
revision A's base wafers. The mask list (``make mask-list``, written into
``runs/masks-eco-a.txt`` and ``runs/masks-revision-b.txt`` by
``scripts/mask_list.py``) compares revision A's GDS with each round's, layer
by layer.

.. list-table::
   :header-rows: 1

   * - GDS layers
     - A+a
     - revision B
   * - well, fin, gate, gate cut, active, N and P select, LIG, LISD, V0,
       SDT, LVT, SLVT, cell boundary
     - shared with revision A
     - shared with revision A
   * - M1
     - shared with revision A (the shapes are cut differently at the via
       landings; the merged drawing is the same)
     - shared with revision A (the same)
   * - V1 to V6, M2 to M7
     - made anew (12 masks)
     - made anew (12 masks, which also differ from A+a's)
   * - V7, M8, V8, M9
     - shared with revision A
     - shared with revision A

The shape counts of each layer are in the two files. Sign-off's frozen
check (``base_layers``, and ``layers`` for V7 to M9) is the check that the
rounds keep those layers; the mask list is a report for mask ordering.

Rebuilding a signed-off layout
------------------------------

The GDS, netlist and SPEF of each revision are build results. Each make
target below rebuilds a revision's routed database, DEF, netlist and GDS
from the repository, and the digest record holds the SHA-256 of the DEF and
of the GDS (with the merge's dates set to zero) as signed off. The check
target compares a rebuild with the record, and ``make signoff`` runs all
three checks. The table gives the first 16 hex digits of each digest.

.. list-table::
   :header-rows: 1

   * - revision
     - rebuild
     - results
     - digest record and check
     - signed off by
   * - A
     - ``make gds``
     - ``build/fec3d/final``
     - ``signoff/revision_a.digests``, ``make revision-a-check``; DEF
       d81751b31caa0327..., GDS a9ad7312b047adea...
     - whole run 25
   * - A+a
     - ``make eco-a``
     - ``build/fec3d_eco_a/final``
     - ``signoff/eco_a.digests``, ``make eco-a-check``; DEF
       a2e67cc18ec8e3e7..., GDS 57f4a8b0cac35862...
     - whole run 26
   * - B
     - ``make eco-b``
     - ``build/fec3d_revb/final``
     - ``signoff/revision_b.digests``, ``make revision-b-check``; DEF
       082c935eca7070eb..., GDS 109bbf3b4b7e1079...
     - whole run 27

``make eco-a`` and ``make eco-b`` build each round on the one before it, and
``make eco-a`` first checks revision A against its record. The netlist of
each revision is ``fec3d.v`` in the same folder, and ``make views``,
``eco-views-a`` and ``eco-views-b`` write the SPEF of each corner with the
other views.
