====================
fec3d design review
====================

The plan was reviewed twice before design work by reviewers who had only the
requirements and the plan. Each finding below is a case that fails on the
plan as it stood, with the fix taken into the fec3d specification and the
testbench run (``+test=...``) or flow run that covers it. R1 to R9 come from
the first review and S1 to S4 from the second. L1 to L4 were found while the
specification was written, and L5 by the timing model's stress cubes. A1 is a change of architecture after the first
synthesis, which was reviewed in the same way. Where no run can show the
failing case yet, the row says that it is open and why.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a register after the decode-syndrome macro, an update that reads
       entry E at edge c writes it at c + 2. An update that reads E at c + 2
       gets the old entry, because forwarding only compares with c + 1, so a
       column is lost and a later pass miscorrects. Two flips to one cube word
       fail the same way.
     - high
     - Both read-modify-write loops run in one cycle from the macro's read
       data to its own write port (about 390 ps, an estimate on the
       typical-only SRAM views), with forwarding for the next cycle. All other
       macro outputs stay registered.
     - ``+test=rmw_same_entry`` (updates 0 to 3 cycles apart in each pass
       axis, four and eight flips into one cube word, and eight queue chases
       in which bursts enter the queues while the flips of the pass before
       are applied, meeting every head-to-tail distance from 16 to 160 slots
       on all four queues as ``make bench-chase`` measures, against the
       model)
   * - R2
     - After an idle gap of 6 cycles between cubes, 12 of every 16 fill
       writes meet a drain read on the same single-port bank (also gaps of 4,
       14, 22 and 28), and neither side can wait.
     - high
     - A 256-bit fill register. A fill write that meets a drain read waits one
       cycle, which is always free. Every bank wrapper asserts one access per
       cycle.
     - ``+test=gaps`` (each gap of 0 to 15 cycles once), ``+test=workload``,
       with the bank wrappers' one-access assertion in every run
   * - R3
     - At 2e-3 with 32 lanes the first pass makes about 463 corrections
       against 2 flips per cycle of application. With 32-entry queues the
       lanes stall up to 99 cycles and the window overruns.
     - high
     - Flip queues hold a whole pass's flips for their bank, 176 entries. The
       model's first-pass statistics give a minimum of 170 for less than one
       overflow per million cubes.
     - ``+test=workload`` (queue peak 131 of 176 at 2,038 ppm),
       ``+test=overrun`` (a queue reaches 176 and the lanes stall)
   * - R4
     - A stop with 10 cycles left, after which 32 corrections already decoded
       flip one word (64 cycles on one bank), misses the drain. The kept line
       count depended on stalls.
     - high
     - Flips are committed at each pass barrier and only committed flips are
       applied. The cut rule drops the uncommitted flips and stops the update
       network, so a cube leaves with exactly its completed passes.
     - ``+test=overrun``, ``+test=burst`` (checked bit for bit against the
       model at the reported pass count)
   * - R5
     - A noisy cube clean after pass 6. Revision A runs idle passes until the
       cut of pass 10 and reports an overrun, while revision B stops after
       pass 9 and reports none.
     - high
     - Convergence is defined in revision A. Later passes count as completed
       and a cut after convergence is not an overrun.
     - ``+test=converge_late`` on revision A (cubes converged before the cut
       leave with all 6 passes and no overrun), and on revision B's patched
       RTL (``make revision-b-bench``) with output, sideband, status reads
       and ``irq`` identical to revision A's; revision B's bench also
       asserts that the lane and network gate enables stay low from the idle
       stop to the next window, and counts 5 early stops in the workload.
       Revision B's layout is built (``make eco-a eco-b``) and its routed
       netlist is equivalent to the patched RTL. Its first whole sign-off
       run (whole run 5 in the Runs document) passed 28 checks and failed
       one electrical item, since fixed in the ECO flow; it is to be run
       again.
   * - R6
     - At power-up a clock gate's enable resets to closed, so flops behind it
       never see the synchronous reset. ``out_valid`` keeps its power-up value
       and stale flip-queue pointers flip bits of the first cube.
     - high
     - The gate wrapper ORs the domain's reset into the enable, and the
       minimum reset length covers the synchroniser, the reset pipeline and
       two more edges.
     - ``+test=resets``, ``+test=reset_cdc``, the four-state check after
       reset (``make xcheck``), and whole run 1, whose gate-level runs
       passed every testbench run on the synthesised and the routed netlist
       from three random starts and from all ones
   * - R7
     - At the end of each plane 64 y-line syndromes (four 128-bit words)
       finish in one cycle, while the single-port arriving store takes one word
       per cycle and one cycle in eight during a copy.
     - medium
     - A holding register for the four words, written out in the free slots.
     - ``+test=workload`` (cubes back to back with the copy running,
       against the model)
   * - R8
     - The load needs about 296 cycles with the copies in it, and the
       first-pass tail is 29 cycles at the 99.9th percentile (65 to 150 with
       lane buffers of 2 or 1), which left about 26 cycles of margin.
     - medium
     - The x and y copies run during the previous cube's final z pass, so the
       load is the z formation alone (266 cycles as built). Lane buffers
       stall the reads at 4 corrections. The budget takes the measured tail.
     - ``+test=workload`` (load 266 cycles, first pass at most 289, latest
       convergence in window cycle 1,872, 129 cycles of margin with 16
       lanes), ``+test=converge_late`` and ``+test=gaps`` (every load ends
       in window cycle 266, also after a window whose final z pass is cut
       at the window's end; a pass whose one correction is in its last read
       step takes 267 cycles, on every lane in ``+test=last_step``), and the
       timing model's statistics over 10,000 cubes (last pass ends by window
       cycle 1,907 at the 99.99th percentile at 2e-3, 107 cycles of margin;
       ``model/overrun_statistics.py``, specification section Overrun rate)
   * - R9
     - With registers at the edges, latency comes to about 4,099 cycles
       against the limit of 4,100.
     - medium
     - The window is what remains between the last fill write and the first
       drain read (2,044 cycles), and the latency is a fixed 4,098 cycles.
     - ``+test=workload`` (latency 4,098 for every cube, a locked goal)
   * - S1
     - A pass reaches its barrier with 40 cycles left, no committed flips
       waiting and 30 new flips for one bank. A cut rule that counts only
       committed flips has not fired, the barrier commits 60 cycles of flips,
       and about a third of them miss the window while the pass still counts.
     - high
     - The cut rule counts committed and uncommitted flips, so such a pass is
       cut while 72 or more cycles are left and the cube leaves with all of a
       pass's flips or none.
     - ``+test=burst`` (32-flip bursts into one word in z passes near the
       window's end, cubes cut after 3 of 6 passes, against the model),
       ``+test=overrun``
   * - S2
     - In the first pass one bank receives more corrections than its queue
       holds. All are uncommitted, so none can be applied, the lanes stall and
       the barrier waits for the lanes. The cube leaves with no pass although
       most of the window was left. At 3.5e-3 the mean is 185 flips per bank,
       so most cubes would.
     - high
     - Early commit. While a queue is full of uncommitted flips, the pass is
       committed at once when the cycles left cover the rest of the pass with
       every flip still to come in the fullest bank. The flips still to come
       are counted exactly: the pass axis's lines of odd syndrome parity at
       the start of the pass, which the syndrome stores count, less the
       flips already queued. The pass's flips then commit as they enter.
     - ``+test=overrun``: 205 single errors on the first 205 of bank 0's
       x-lines (queue 0 full in window cycle 450, committed early, first
       pass ends in cycle 677), the same errors spread over bank 0's lines,
       this case (177 errors on bank 0's x-lines and 1e-3 on the other
       banks'), and four cubes that fill queue 0 and then take one more
       bank-0 error in each of 25 read steps. Each must keep all 6 passes
       with no overrun and is checked against the model. Also
       1,000 and 1,400 errors (committed early, 6 and 5 passes), 3,200
       errors (too many flips to come, cut in window cycle 1,681), and 192
       errors that fill one queue in the last twelve planes with three flips
       of other banks in the last read step
   * - S3
     - A core reset of about 5 ns (7 ``clk`` cycles) falls between two
       ``pclk`` edges. The clk side of an event crossing clears, the pclk side
       never sees the reset and reports an event that never happened.
     - high
     - Each reset reaches the far side of every crossing through that side's
       synchroniser, which is kept cleared until the near side's reset value
       has passed. Each reset must last at least 60 ns, which covers both
       clocks.
     - ``+test=reset_cdc`` (each reset and both in each cycle of a crossing
       transfer) and ``+test=resets`` show no false event after a reset of
       the minimum 60 ns. The failing case is open: in the testbench resets
       of 20 to 60 ns all passed, so it cannot show a reset that is too
       short. A unit test of the control block, outside the testbench,
       showed a 5 ns core reset failing.
   * - S4
     - Revision B's count was prepared as one more interrupt source. A cube
       with corrections in its last three passes would then raise ``irq``,
       where the requirement has the count mask the existing interrupt.
     - high
     - The count masks ``irq`` while it is not zero, status bits still set,
       and any write clears it. A cube's count is taken no later than its
       ``CUBE_DONE`` bit.
     - ``eco/unconverged_tb.sv`` on revision B's APB registers (count,
       saturation, clear on any write, a write in the cycle of a count,
       ``irq`` held low in every cycle while the count is not zero and
       raised one ``pclk`` cycle after the clearing write), and the revision
       B checks of the testbench in ``make revision-b-bench``. Revision B's
       layout is not built yet.
   * - L1
     - With each flip queue taking one entry per cycle, eight lanes feed
       each queue at 32 lanes. The first-pass tail at the 99.9th percentile is
       45 cycles against the 40 allowed, and the second pass adds a tail of
       5.
     - low
     - The 32-lane budget takes 45 cycles for the first pass and 5 for the
       second (99.9th percentiles), which leaves 42 cycles of margin.
     - ``+test=workload`` measures the tail only at 16 lanes (up to 23
       cycles, against the model's 8). The 32-lane budget is open, since
       that setting is not built.
   * - L2
     - With ``PASS_LIMIT`` = 4 the final pass is an x pass. If the copy of the
       next cube may write the x and y stores from the start of the final
       pass, it overwrites syndromes that this pass still reads and updates.
     - high
     - The copy may start at the final pass only when that pass is a z pass,
       and otherwise when the cube stops.
     - ``+test=apb`` (a cube at ``PASS_LIMIT`` 2, final y pass),
       ``+test=reset_cdc`` (a cube at ``PASS_LIMIT`` 4, final x pass), both
       against the model
   * - L3
     - With ``PASS_LIMIT`` = 0 no first pass starts, so the copy of the cube's
       syndromes is never taken, the copy of the next cube cannot start, and
       that cube is decoded from stale syndromes.
     - high
     - A window with no pass still takes its copy. The cube passes through
       undecoded, without an overrun.
     - ``+test=apb`` (a window at ``PASS_LIMIT`` 0 between decoded cubes)
   * - L4
     - A cube converges after 5 passes. Revision A reports the end of pass 12
       as the end of its passes and revision B the cycle of its stop, so
       ``LAST_END`` differs between the revisions.
     - medium
     - ``LAST_END`` gives the convergence cycle when the cube converged.
     - ``+test=converge_late`` on revision A and on revision B's patched RTL
       (``make revision-b-bench``). Revision B's layout is not built yet.
   * - L5
     - A first pass fills a queue in its last cycles and is committed early.
       The early-commit test and the full-queue flag are registered, so in
       the next pass's first two cycles they still hold the first pass's
       state, and that pass is committed at once whatever its load. With 600
       second-pass flips into the full bank it never reaches its barrier, the
       backstop cuts it with its flips applied, and the cube leaves wrong.
     - high
     - The early-commit test of a new pass is held false for its first two
       cycles.
     - ``+test=overrun`` (175 errors on bank 0's last x-lines and 600
       second-pass flips into it: one pass, the second cut in window cycle
       1,681, against the model) and the timing model's test of the same
       cube
   * - A1
     - At 32 lanes the decoder core alone synthesised to 86,830 cells, half
       of it hold multiplexers in front of the 11,264 flip-queue flops, and
       the whole design to 100,338 (run 1). That is far above the 80,000
       placed cells of the specification and close to what sign-off fits on this
       machine.
     - high
     - Every flip-queue entry, lane-buffer entry and two registers of each
       syndrome bank load through a clock gate of their own, which removes
       the hold multiplexers (876 gates with 16 lanes), and ``LANES`` is 16.
       The design synthesised to 77,903 cells and placed 87,073.
     - every testbench run (``+test=workload``, ``overrun``, ``burst``,
       ``converge_late``, ``framing``, ``rmw_same_entry``, ``apb``,
       ``resets``, ``reset_cdc``, ``gaps``), synthesis and placement run 2
       (commit 02d9d17)
