The clock gate's condition in the flow's copy of the Liberty
=============================================================

The clock gates (``ICGx*``) of the sequential libraries condition their
``CLK`` to ``GCLK`` delay arc, two internal-power groups and one
minimum-pulse-width group on ``when : "(ENA) + (!ENA * SE)";``. The flow
reads run-time copies that take the condition out of every group
(``flow/lib.tcl``, ``liberty_for_flow``), so that a gate whose ``SE`` is held
at 1 still passes its clock edge to the timer. Sign-off's copy takes it out
of the delay arc alone. The README listed this as a difference whose effect
on the flow's readings was not measured. This record measures it on revision
A's final layout.

What was run
------------

``make clock-gate-condition`` (target added with this record), on the build
of revision A in a clean clone of commit 341911d, whose final DEF and GDS the
flow found equal to ``signoff/revision_a.digests``. The target ran from the
working tree of this record's commit with ``BUILD`` pointing at that build,
on 4 threads::

    make -o views clock-gate-condition BUILD=<clean clone>/build/fec3d \
      CONDITION_DIR=<scratch> FLOW_THREADS=4

For each corner it writes two copies of the three sequential libraries in
use (RVT, LVT, SLVT): the flow's own, and one from
``scripts/timing_only_condition.py`` that takes the condition out of the 10
delay arcs of each library and keeps it in its 20 internal-power and 10
pulse-width groups. The second copy is byte for byte the copy that sign-off
wrote in an earlier run of its own (compared with ``cmp`` for all nine
files). ``flow/clock_gate_condition.tcl`` then reads the final database, the
corner's SPEF of the views stage and the functional SDC once on each copy,
with each gate input timed alone as in the flow's checks, and writes:

- every minimum-pulse-width check, one row for each clock pin and edge
  (61,870 rows, 1,752 of them on the ``CLK`` pins of the 876 clock gates);
- the block's timing model, whose ``clk`` and ``pclk`` pins carry the
  block's pulse-width limits;
- the power report, and the power of each of the 876 clock gates, with the
  timer's default switching activity (not the workload's, so the totals are
  not sign-off's power figure).

Result
------

At SS, TT and FF, all four readings are equal byte for byte between the two
copies (``clock-gate-condition: <corner> <reading>: equal``, twelve lines).
The readings on the flow's copy:

.. list-table:: Flow readings of revision A's final layout (functional mode)
   :header-rows: 1

   * - corner
     - worst pulse-width slack
     - worst on a clock gate
     - clock gates' power
     - total power (default activity)
   * - SS
     - +222.7 ps (queue slot register, high pulse)
     - +279.5 ps
     - 2.40 mW
     - 378.5 mW
   * - TT
     - +274.6 ps
     - +297.5 ps
     - 3.10 mW
     - 432.1 mW
   * - FF
     - +301.9 ps
     - +305.1 ps
     - 4.10 mW
     - 519.7 mW

No pulse-width check fails at any corner.

Why they are equal: each conditioned group of the clock gates has a twin
conditioned on ``(!ENA * !SE)``, the complement (40 of each in every one of
the nine libraries). In Liberty a group without a condition is the default
for the states that no conditioned group covers, and with the twin still
conditioned that default covers exactly ``(ENA) + (!ENA * SE)``. Taking the
condition out therefore leaves the power and pulse-width tables that apply
in each state unchanged. This holds only while every removed condition has
its complement beside it; the libraries in use all do.

The comparison can see a change: a probe copy with every number of the 30
conditioned power and pulse-width tables doubled
(``scripts/double_condition_groups.py`` on the sign-off-style copy, TT only)
changed all 1,752 clock-gate pulse-width rows, one line of the timing model
and the clock power from 18.90 to 19.42 mW. The unmodified libraries, with
the condition in every group including the delay arc, gave readings equal to
the flow's copy at TT in functional mode.

What this does not cover: the shift mode (``SE`` held at 1), where the delay
arc itself differs and both copies take it out; power on the workload's
activity, which only sign-off computes; revision B's layout, whose clock
gates and their groups are the same cells.
