ECO rounds 2: metal-only rounds and the new revision field
==========================================================

The rounds of release 1.1 used spare cells only, but each took the fill out
and placed it again, and each removed the gate whose output the patch
replaced. Sign-off counted one cell removed per round, and the fill moved,
so revision B's base layers differed from revision A's and would have
needed a new base mask set. We changed the rounds so that every cell of the
start database keeps its place, fill included, and only wires and vias
change.

What changed in the rounds
--------------------------

- The fill stays in place. With no new cell there is nothing to make room
  for, and the round runs no placement step at all.
- A gate whose output the patch replaces stays in place with its output cut
  free. Its inputs go to the nearest spare tie net that has room (at most 16
  inputs per tie cell), and ``fec3d_spares.txt`` lists it as reclaimed. The
  sweep repeats, so a gate that only fed a reclaimed gate is reclaimed too.
- A patch cell with no free spare in reach stops the round with an error
  that names the cell, its type, its place and its nets. The round never
  adds a cell. The reach is set for each spare pattern, which lets ECO a
  take an apb cluster gate (up to 80 um, on ``pclk``) for the new revision
  bit beside the seq and field clusters (40 um, on ``clk``).
- Antenna repair would add diodes, so the rounds count antenna violations
  and no longer repair them. Both rounds ended with none.
- ECO a now also sets the revision field of ``ID`` to 0x1A, and ECO b takes
  it to 0x0B (specification, section Revision B).

The sign-off configurations of both rounds keep ``placement`` and
``base_layers`` with no ``except``, and hold the layers V7, M8, V8 and M9,
which carry the power mesh and its vias and no signal.

Runs
----

Both rounds ran on 2026-12-26 on commit 60de65a's files in the working
tree, on 8 threads pinned to cores 0 to 7, from revision A's release 1.1
build, whose DEF and GDS equal ``signoff/revision_a.digests`` (``make
eco-a``, then ``make eco-b``). ECO a took 9 minutes and ECO b 13 minutes.
Sign-off's ``frozen`` check then ran alone on each (``--only frozen``,
6 minutes each) before the whole runs 17 (A+a) and 18 (B).

.. list-table::
   :header-rows: 1

   * - figure
     - ECO a (A to A+a)
     - ECO b (A+a to B)
   * - patch
     - 17 gates for the pass start and stop, 1 for the revision bit
     - 69 gates and 8 flops: the count, its clear and saturation, the read
       of ``UNCONVERGED``, the revision bits and the ``irq`` mask
   * - spare cells used
     - 18 gates (seq clusters 0 to 2, field cluster 5, apb cluster 1)
     - 69 gates and 8 flops (apb clusters)
   * - mappings of the patch, cells without a spare
     - 0, 0 and 0 of 19, 18 and 18 cells; the second taken
     - 9, 0 and 1 of 70, 69 and 67 cells; the second taken
   * - gates reclaimed
     - 2 (``_141017_`` AO221x2, ``_141208_`` OA22x2)
     - 1 (``_091005_`` NOR2x1)
   * - cells added, removed, moved, resized (sign-off)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (sign-off; the router's own count)
     - 54 (44)
     - 125 (101)
   * - router and antenna violations
     - 0 and 0
     - 0 and 0
   * - layers whose wiring changed (mask list)
     - M2 to M7 and V1 to V6; M1's shapes are cut differently at the
       vias, with the merged drawing unchanged
     - the same
   * - setup at SS, before and after (the round's check)
     - +21.1 to +21.1 ps
     - +21.1 to +21.1 ps
   * - hold at FF, before and after (the round's check)
     - +10.8 to +10.9 ps
     - +10.9 to +10.9 ps
   * - worst path through the patch, setup and hold at SS
     - +23.9 ps (nine patch gates in series into
       ``cube_passes_end``) and +117.6 ps
     - +4,787.0 ps (``pclk``) and +96.8 ps
   * - timing ECO
     - not needed (setup met at SS, hold above its margin at FF)
     - not needed

The rounds' own checks time a gate with one net on several inputs as if
those inputs switched together, as the flow's repair stages do, so they
read about 10 ps under sign-off (``timing-01-correlation-groups.rst``). The
patch of ECO a is deeper than release 1.1's (17 gates where it had 13),
since the new synthesis of the patched RTL, which also changes the
revision constant, cut the sequencer's cone at other nets. Its worst path
still has 2.8 ps more slack than the block's worst path in the same check.

From sign-off's frozen check of A+a (``--only frozen -v``)::

    PASS  frozen       10 of 10 items passed, 347 s
            pass placement: 0 changes
            pass base_layers: 0 changes
            pass layer/V7: 0 changes
            pass layer/M8: 0 changes
            pass layer/V8: 0 changes
            pass layer/M9: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=54

and of revision B::

    PASS  frozen       10 of 10 items passed, 383 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=125

From the round's summary (``build/fec3d_revb/eco/summary.txt``)::

    cells added                0
    spares used               77
    cells removed              0
    cells reclaimed            1
    cells moved                0
    cells resized              0
    loads moved               11
    nets rerouted            101

Scan chains keep their length and order: the count's flops are
``spare_apb_0_flop0`` to ``flop7`` of chain 31, 77 to 84 flops before
``scan_out[31]``, and ``fec3d_scan_chains.txt`` of revision B is unchanged
from release 1.1. The spare lists of both rounds and revision B's timing
models and constraints were written again and committed under
``handoff/``. Revision A's views, written again by the same spare-list
code, equal the committed ones byte for byte.

.. image:: fec3d_revb.png
   :width: 480

Revision B's picture (``make eco-picture-b``) shows the area around the
changed cells, each spare taken or gate reclaimed in a red box.
``fec3d_eco_a.png`` shows ECO a's. Both pictures are written without the
image tool's date chunks.

Masks
-----

``make mask-list`` compares revision A's GDS with each round's, layer by
layer, over the flattened top cell (``scripts/mask_list.py``, 80 s per
comparison). It writes ``masks-eco-a.txt`` and ``masks-revision-b.txt``
here. Both rounds change 13 of the 43 GDS layers: M1 to M7 and V1 to V6.
M1's shapes differ only in how the via landings cut them, and its merged
drawing is the same (XOR area 0). Every base layer (well, fin, gate, gate
cut, active, the implants and threshold layers, LIG, LISD, V0 and SDT) and
V7, M8, V8 and M9 are unchanged. On release 1.1's rounds the same script
found 26 changed layers, the base layers among them, where the removed
gate and the fill placed again had been. A comparison of revision A with
itself reads 0 of 43 layers changed.

The stop on a patch cell without a spare was seen to work. A copy of ECO
a's script with every reach set to 1 um, run on revision A's database with
the same patch plans, ended before any change with::

    ECO: no free spare in reach for 18 patch cells:
    _16_ XOR2x1_ASAP7_75t_L at 293.9 216.0 um, nets cut_21 cut_22 patch_out_2
    _17_ NAND2x1_ASAP7_75t_L at 282.0 163.4 um, nets cut_3 cut_5 _01_

and 16 more lines of the same kind. The tie net's limit of 16 inputs was
not reached in either round, so its error has not been seen.

What was not run
----------------

The whole sign-off of each round is in whole runs 17 and 18. The rounds
were not run again from a clean checkout in this record; ``make signoff``
rebuilds them and checks their DEF and GDS against the digests recorded at
those runs.
