Wire RC spread on the final layouts of revisions A and B
=========================================================

The kit gives one set of wire R and C. The platform's RC settings and its
extraction rules hold a single corner, so sign-off's slow corner (max RC)
and fast corner (min RC) time the same parasitics. Its corners check of
release 1.1 (whole runs 14 and 16) reads 259.1 pF of wire capacitance at
both corners for revision A and 259.4 pF for revision B, the totals of the
final SPEF that the flow extracts as sign-off does. This record measures
what a spread of the wires' delay would cost at the corners where it binds,
setup at SS and hold at FF, on both revisions' final layouts. It is a
measurement only. The signed-off constraints and limits stay as they are.

The spread and its source
-------------------------

We found no figure for ASAP7's wire variation on this machine. The
platform's ``setRC.tcl`` and ``rcx_patterns.rules`` give one value per
layer and no minimum or maximum. The ASAP7 PDK Design Rule Manual (release
1p7) covers layout rules and layer information only. The public material
in the library search (the ASAP7 PDK's README and the abstract of "ASAP7:
A 7-nm finFET predictive process design kit", Microelectronics Journal,
2016) names no interconnect spread either.

The spread is therefore an assumption. We took 10% of wire delay each way,
a round value large enough to show which paths the wires govern. Each
path's slack moves linearly with the spread, so the tables also give the
change for each percent, and ``WIRE_SPREAD`` runs any other value.

What was applied
----------------

The functional and shift SDCs set the specification's 5% OCV as
``set_timing_derate -early 0.95`` and ``-late 1.05`` with no kind named.
The timer applies such a derate to cell delays and to net delays, on clock
and data paths, and not to the cells' timing checks. The three SRAMs carry
10% on their own cell delays. The spread multiplies the net derate and
leaves everything else alone:

- setup at SS: late net derate 1.05 x 1.10 = 1.155
- hold at FF: early net derate 0.95 x 0.90 = 0.855

``flow/wire_spread.tcl`` reads the derates back from the timer's own SDC
(``write_sdc``) before and after, and stops on a net derate that is split
by edge or path type or set on some nets alone, since the spread would then
replace part of it. As held by the timer with the wires spread::

    SS:  set_timing_derate -early 0.9500
         set_timing_derate -cell_delay -late 1.0500
         set_timing_derate -net_delay -late 1.1550
    FF:  set_timing_derate -cell_delay -early 0.9500
         set_timing_derate -net_delay -early 0.8550
         set_timing_derate -late 1.0500

The SRAM lines (``-cell_delay`` 0.90 and 1.10 on the three macros) stay as
signed off. Note that the derate goes on one side only. At SS the launch
clock and data wires are slower while the capture clock keeps its early
derate of 0.95, and clock reconvergence pessimism removal gives back the
part of the tree that both share. The spread is thus timed as more on-chip
variation between launch and capture, not as a die that is slow or fast as
a whole. A net derate also scales only the wire's own delay from driver to
load pin. The load that a heavier wire puts on its driver is not in these
figures (see `Scaled parasitics`_).

Results
-------

Every figure below is the worst slack of its path group. ``clk`` and
``pclk`` are the two clocks, and ``path delay`` holds the one-period bounds
of the clock-domain crossings and the resets, which have no hold check. The
timer's other groups hold no paths. Paths that end at an SRAM pin rest on
its typical-only view, so their figures are estimates. The figures as
signed off equal those of ``make check-reports`` on the same layouts
(setup +32.9 ps at SS for both, hold +10.0 and +10.7 ps at FF).

.. list-table:: Functional mode, wire delays spread by 10% (runs spread-A and spread-B)
   :header-rows: 1

   * - revision
     - check
     - group
     - as signed off (ps)
     - spread (ps)
     - change (ps)
     - per 1% (ps)
   * - A
     - setup, SS
     - clk
     - +32.9
     - +30.0
     - -2.9
     - -0.29
   * - A
     - setup, SS
     - pclk
     - +4849.9
     - +4844.5
     - -5.4
     - -0.54
   * - A
     - setup, SS
     - path delay
     - +229.4
     - +220.1
     - -9.3
     - -0.93
   * - A
     - hold, FF
     - clk
     - +10.0
     - +3.9
     - -6.1
     - -0.61
   * - A
     - hold, FF
     - pclk
     - +12.2
     - +9.3
     - -3.0
     - -0.30
   * - B
     - setup, SS
     - clk
     - +32.9
     - +30.0
     - -2.9
     - -0.29
   * - B
     - setup, SS
     - pclk
     - +4801.7
     - +4796.2
     - -5.5
     - -0.55
   * - B
     - setup, SS
     - path delay
     - +229.4
     - +220.1
     - -9.3
     - -0.93
   * - B
     - hold, FF
     - clk
     - +10.7
     - +6.9
     - -3.8
     - -0.38
   * - B
     - hold, FF
     - pclk
     - +11.9
     - +8.8
     - -3.1
     - -0.31

No endpoint fails in either revision with the wires spread by 10%. In
shift mode (both clocks at 10 ns) hold at FF finds the same paths and the
same figures as in functional mode, and setup at SS keeps thousands of
picoseconds:

.. list-table:: Shift mode, setup at SS, wire delays spread by 10% (same runs)
   :header-rows: 1

   * - revision
     - clk (ps)
     - pclk (ps)
     - path delay (ps)
   * - A
     - +7608.8 to +7597.0
     - +7349.9 to +7344.5
     - +229.4 to +220.1
   * - B
     - +7606.5 to +7594.5
     - +7301.7 to +7296.2
     - +229.4 to +220.1

With 20% (runs spread-A-20 and spread-B-20, functional mode) each group's
change is twice the 10% change within 0.1 ps, except revision B's hold,
whose worst path changes. Setup on ``clk`` reads +27.1 ps in both
revisions. Hold on ``clk`` at FF reads -2.3 ps in revision A, with 8
failing endpoints, all of them ``u_input_stage.port_data`` registers behind
``in_data`` (``func_FF.failing.txt``), and +1.7 ps in revision B. Hold at
FF therefore stays met up to a spread of about 16% in revision A and about
24% in revision B.

Worst paths
-----------

Setup at SS on ``clk`` (revision A, the same path in B) is the syndrome
read-modify-write's register side into a register file's write data. The
launch clock arrives 7.6 ps later, the data wires add 0.5 ps, and clock
reconvergence pessimism gives 5.1 ps back for the top of the tree that
launch and capture share. From ``func_SS.base_paths.txt`` and
``func_SS.spread_paths.txt``::

    Startpoint: u_decoder_core.g_store[1].u_store.g_bank[1].u_bank.modify_coordinate[2]$_DFF_P_
    Endpoint: u_decoder_core.g_store[1].u_store.g_bank[1].u_bank.u_array
    as signed off
         26.1    2.9  413.4 ^ ...u_bank.modify_coordinate[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
                     1006.6   data arrival time
                27.6 1089.5   clock reconvergence pessimism
                       32.9   slack (MET)
    wires spread
         26.1    3.2  421.0 ^ ...u_bank.modify_coordinate[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
                     1014.7   data arrival time
                32.7 1094.6   clock reconvergence pessimism
                       30.0   slack (MET)

The ``path delay`` group's worst path is the overrun count's Gray code
crossing to its synchroniser (``u_apb_regs.u_overruns_crossing.gray_count[2]``
to ``g_bit[2].u_sync.first_stage``), a chain of repeaters across the die
whose wires make about a fifth of its 455.9 ps. It is timed without clock
latency, so the whole 9.3 ps is data wire (arrival 455.9 to 465.2 ps
against the 709 ps bound).

Hold at FF on ``clk`` in revision A is an input port path. The SDC counts
the port budgets from the tree's mean arrival, which the timer takes at a
reference register's clock pin, so the launch is that pin's early clock
arrival. It comes 6.0 ps earlier with the wires spread, the data wires
take 0.1 ps off, and the capture clock keeps its signed-off late derate.
From ``func_FF.base_paths.txt`` and ``func_FF.spread_paths.txt``::

    Startpoint: in_data[97] (input port clocked by clk)
    Endpoint: u_input_stage.port_data[97]$_DFF_P_
    as signed off
         11.9    2.1  205.1 ^ ...g_slot[89].u_entry.data_out[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                 0.0  205.1 v input external delay
                      268.6   data arrival time
                       10.0   slack (MET)
    wires spread
         11.9    1.9  199.1 ^ ...g_slot[89].u_entry.data_out[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                 0.0  199.1 v input external delay
                      262.5   data arrival time
                        3.9   slack (MET)

B's worst hold path as signed off is
``u_cube_store.g_buffer[0].g_bank[2].u_bank.port_flip`` to
``g_applier[2].u_applier.access_group[1]`` at +10.7 ps. With the wires
spread the ``in_data[97]`` register takes over at +6.9 ps, timed in B from
another reference register (``u_output_stage.out_data[33]``).

Almost all of the hold loss, and most of the setup loss before the
reconvergence credit, lies in clock tree wires timed as if the launch and
capture trees moved apart. A die whose wires are all slow or all fast moves
both trees together.

Scaled parasitics
-----------------

To see what the net derate leaves out, we timed revision A once more in
each corner on a copy of its final SPEF with every resistance and
capacitance scaled by 1.049 at SS and by 0.949 at FF, with the SDC's
derates as signed off (run rc-A). That is a die whose wires are all heavier
or lighter together: each wire's own RC delay moves by 10%, and the load
that it puts on its driver by about 5%. It is not a corner of the kit.

.. list-table:: Revision A, every wire's R and C scaled (run rc-A)
   :header-rows: 1

   * - check
     - group
     - as signed off (ps)
     - scaled (ps)
     - 10% net derate (ps)
   * - setup, SS, x1.049
     - clk
     - +32.9
     - +30.3
     - +30.0
   * - setup, SS, x1.049
     - pclk
     - +4849.9
     - +4842.4
     - +4844.5
   * - setup, SS, x1.049
     - path delay
     - +229.4
     - +217.0
     - +220.1
   * - hold, FF, x0.949
     - clk
     - +10.0
     - +10.5
     - +3.9
   * - hold, FF, x0.949
     - pclk
     - +12.2
     - +12.0
     - +9.3

For hold the net derate is by far the pessimistic reading, since the
launch and capture trees speed up together on a light die. For setup the
two readings agree within a few picoseconds. On ``clk`` the derate costs
0.3 ps more, its clock part outweighing the load it leaves out. On the
``path delay`` group, which has no clock part, the scaled wires cost 3.1 ps
more, which is the drivers' share of the heavier load.

What was run
------------

All runs were made on 2026-12-26 between 02:16 and 02:19 UTC, on main at
554f1c3 with ``flow/wire_spread.tcl`` and the ``wire-spread`` target of
this record added before they were committed. Every other flow script,
hook and SDC that the sessions read is as committed at 554f1c3. They ran on
4 threads pinned to cores 8 to 11. Each
mode and corner ran as a session of its own. The four sessions of one
revision took 39 s together.

- spread-A: ``make wire-spread FLOW_CPUS=8-11 FLOW_THREADS=4``, on revision
  A's release 1.1 layout in ``build/fec3d`` (the clean-clone build of
  341911d, whose final DEF and GDS equal ``signoff/revision_a.digests``),
  reports in ``build/fec3d_spread``.
- spread-B: ``make wire-spread SPREAD_BUILD=build/fec3d_revb FLOW_CPUS=8-11
  FLOW_THREADS=4`` on 2026-12-26 at 02:40 UTC, on the metal-only rebuild of
  revision B (commit 60de65a, the layout of whole sign-off run 18), whose
  final SPEF ``make eco-own-checks-b`` had extracted, reports in
  ``build/fec3d_revb_spread``. A first run on a copy of release 1.1's
  revision B read the same setup figures and hold at FF of +6.4 ps on
  ``clk`` and +9.3 ps on ``pclk``.
- spread-A-20 and spread-B-20: as above with ``WIRE_SPREAD=20`` and
  ``SPREAD_SESSIONS="func_SS func_FF"``.
- rc-A: ``make layout-script SCRIPT=flow/wire_spread.tcl`` with
  ``CHECK_SPEF`` naming the scaled copies of revision A's final SPEF, which
  were written by a one-off ``awk`` command outside the project. The
  scaled figures are the first slack column of its summaries, before any
  net derate is added.

Each session writes a summary (``MODE_CORNER.summary.txt``) with the
derates before and after, the worst path of each group in full as signed
off and with the wires spread (``.base_paths.txt``, ``.spread_paths.txt``),
every failing endpoint (``.failing.txt``, empty in the 10% runs) and the
timer's SDC in both states.

The refusals were seen to work: the script stopped on a copy of the
functional SDC with ``set_timing_derate -net_delay -late -clock 1.07``
added (``the net derate is split``), and on ``CORNER=TT`` and
``WIRE_SPREAD=ten``. The target stopped on a build folder whose SPEF was
older than its database.

What was not run
----------------

The typical corner, setup at FF and hold at SS were not timed with the
spread. Sign-off's own timer was not run with it: the figures are the
router's timer on sign-off's extraction, which agreed with sign-off's timer
within 0.05 ps on the same SPEF (``runs/timing-01-correlation-groups.rst``).
No spread of the kit's own was available to check the 10% against, and the
SRAM views stay typical-only.
