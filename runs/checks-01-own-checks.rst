Checks 1: the project's own checks, each on a good and a bad input
===================================================================

The flow gates, the own checks of the final layout, the floorplan and scan
check and the equivalence check were first run on the layout of whole run 1
(commit b0a1938, with the flow's timing sessions of commit c52839f). Each was
then run once on a damaged copy of its input, in a scratch folder, to see it
fail. The figures on the current layout are in the record of whole run 2.

Flow gates
----------

``make flow-gates`` times each mode at SS, TT and FF in a session of its own
and reads one more session on the layout. On the whole run 1 layout it failed
on slow-corner setup, which the earlier flow reports had not shown because
their extraction left the timer without wires::

    FAIL func_SS: setup worst slack -13.6 ps

Sign-off read the same path at -3.0 ps. Placement, supplies, routes and
router markers passed, and the 36 unconstrained endpoints were exactly the
unread inputs that the sign-off configuration lists.

.. list-table::
   :header-rows: 1

   * - damaged input
     - result
   * - SDC without the output delay of ``out_valid``, with a false path to a
       missing pin
     - ``constraints that match nothing 2``, ``1 unconstrained endpoints
       beyond the 36 listed unread inputs: out_valid``
   * - configuration without the list of unread inputs
     - ``36 unconstrained endpoints beyond the 0 listed``
   * - pending list without its slack rows
     - ``hold worst slack -33.9 ps`` (the earlier layout's slow-corner
       ``scan_in`` hold)
   * - database with a macro moved onto its neighbour, one net's wires
       removed, one VDD pin cut off and a stray M2 wire
     - ``placement_faults 2``, ``supply_faults 1``, ``unrouted_nets 1``,
       ``router_violations 693``

Own checks
----------

``make own-checks`` reads the same sessions.

.. list-table::
   :header-rows: 1

   * - check
     - whole run 1 layout
     - damaged input and result
   * - SLVT share, at most 35% of cells
     - 4.5% (4,800 of 107,633)
     - 40,000 cells swapped to SLVT: ``FAIL slvt_share SLVT 41.6%``
   * - starting utilisation 56%, final core equal to the floorplan's
     - 56.0%, final utilisation 61.9%
     - outline with a smaller core: ``FAIL start_utilisation outline at
       60.2%``
   * - clock-tree slew at every pin, every corner and mode
     - SS 118.7 ps (1,700 of 36,017 pins over 60 ps), TT 83.8 ps, FF 78.1 ps
     - an SDC copy with ``set_max_transition -clock_path 60``: ``FAIL
       clock_tree_slew func_TT: worst 74.5 ps at clkbuf_2_0_0_clk/A`` on the
       layout of whole run 2
   * - port registers within 5% of the period of the mean arrival
     - clk 21.5 ps (bound 35.5 ps), pclk 2.3 ps
     - failed once at 37.6 ps on timing without wires

The first version of the clock-tree slew check held every pin to 60 ps at
every corner. The specification sets no clock-path slew limit and our SDC
sets none, so the check now holds the tree to the SDC's limit where one is
set and otherwise reports the worst pin of each mode and corner. Sign-off
holds the register clock pins to 60 ps at TT. Skew and insertion delay are
reported for each clock and corner. clk had a
mean insertion of 382 ps at SS with 49 ps of skew.

Floorplan and scan
------------------

``make check-floorplan`` now follows every buffer, inverter and delay cell
along a chain, and traced all 32 chains (30,019 flops, chain 31 on ``pclk``
with 327, none ending on a synchroniser's first stage). Before, it lost 11
chains where repair had put other buffer kinds into their links. With one
``SI`` connection taken out of the DEF it failed::

    FAIL chain 22: 609 flops ... 0 scan loads after u_apb_regs.u_result_crossing.held\[0\]

Equivalence
-----------

The equivalence check of the routed netlist against the RTL gave no answer in
three attempts of up to 22 minutes until synthesis wrote its inner stages for
it. It then proved the netlist equal in 44 to 64 s. With one NOR2 turned into
an OR2 in front of ``prdata[3]`` it reported the netlists different after
334 s, with a trace to that port. With an XOR2 turned into an XNOR2 in front
of a syndrome-bank forwarding register, which shows at a port only after a
cube has passed through, it gave no answer within its budget, which fails as
well.

Timing models by corner
-----------------------

``make views-check`` (``scripts/check_views.py``) reads the three timing
models of a layout's views and fails unless every clock-to-output and
clock-tree arc falls in delay from SS to TT to FF, at its table's smallest
and largest entry. It was added after a note in the sign-off command's
guide that a model written with several corners loaded gave the fast view
the slow delays. On the views of the release build of commit 7594f04
(revision A, A+a and revision B) and on the committed ``handoff/`` views it
passed with 816 tables each. ``scripts/tests/test_check_views.py``, which
CI runs, gives it a fast model made of the slow one's delays under the fast
library's name and supply, and it fails::

    check_views: clk (max_clock_tree_path) cell_fall smallest entry SS 395.28, TT 297.19, FF 395.28 ps does not fall from SS to FF
    ...
    check_views: failed: 816 of 816 arc tables out of corner order in /tmp/cvbad

It fails as well on a missing model and on a model with no such arc.
