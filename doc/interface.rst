=================
fec3d interface
=================

fec3d takes coded cubes on a 128-bit input port, decodes them and sends them
out on a 128-bit output port at a constant latency. It has an APB4 slave for
control and status and one interrupt. This document gives what is seen at the
ports and registers, fully enough to verify the block from. The cube order,
the code and the decoding rules are in the fec3d specification.

Ports
=====

Budgets are the delays outside the block, after the launching clock edge at
the port for inputs and before the capturing edge for outputs. The block keeps
the rest of the period, less 21 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 8 8 49

   * - port
     - width
     - dir
     - clock
     - edge
     - budget
   * - ``clk``
     - 1
     - in
     -
     - south
     - core clock, 709 ps
   * - ``rst_n``
     - 1
     - in
     - async
     - south
     - core reset, active low, asserted asynchronously
   * - ``in_valid``
     - 1
     - in
     - clk
     - west
     - 0 to 285 ps outside, 403 ps inside
   * - ``in_start``
     - 1
     - in
     - clk
     - west
     - 0 to 285 ps outside
   * - ``in_data``
     - 128
     - in
     - clk
     - west
     - 0 to 285 ps outside
   * - ``out_valid``
     - 1
     - out
     - clk
     - east
     - 0 to 355 ps outside, 333 ps inside
   * - ``out_start``
     - 1
     - out
     - clk
     - east
     - 0 to 355 ps outside
   * - ``out_data``
     - 128
     - out
     - clk
     - east
     - 0 to 355 ps outside
   * - ``out_overrun``
     - 1
     - out
     - clk
     - east
     - 0 to 355 ps outside
   * - ``out_passes``
     - 4
     - out
     - clk
     - east
     - 0 to 355 ps outside
   * - ``pclk``
     - 1
     - in
     -
     - north
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - 1
     - in
     - async
     - north
     - APB reset, active low, asserted asynchronously
   * - ``paddr``
     - 12
     - in
     - pclk
     - north
     - 0 to 4.5 ns outside
   * - ``psel``, ``penable``, ``pwrite``
     - 1 each
     - in
     - pclk
     - north
     - 0 to 4.5 ns outside
   * - ``pwdata``
     - 32
     - in
     - pclk
     - north
     - 0 to 4.5 ns outside
   * - ``pstrb``
     - 4
     - in
     - pclk
     - north
     - 0 to 4.5 ns outside
   * - ``pprot``
     - 3
     - in
     - pclk
     - north
     - 0 to 4.5 ns outside, ignored
   * - ``prdata``
     - 32
     - out
     - pclk
     - north
     - 0 to 4.5 ns outside
   * - ``pready``, ``pslverr``
     - 1 each
     - out
     - pclk
     - north
     - 0 to 4.5 ns outside
   * - ``irq``
     - 1
     - out
     - pclk
     - north
     - registered, 0 to 4.5 ns outside
   * - ``scan_en``
     - 1
     - in
     - clk, pclk
     - south
     - shift mode only, held low in functional operation
   * - ``test_mode``
     - 1
     - in
     -
     - south
     - high in scan test, held low in functional operation
   * - ``scan_in``
     - 32
     - in
     - clk, pclk
     - south
     - shift mode at 10 ns, bits 0 to 30 on ``clk`` and bit 31 on ``pclk``.
       Budget outside the block 2 ns in shift mode and 142 ps in
       functional mode, where it is held still
   * - ``scan_out``
     - 32
     - out
     - clk, pclk
     - south
     - shift mode at 10 ns, bits 0 to 30 on ``clk`` and bit 31 on ``pclk``.
       Budget outside the block 2 ns in shift mode and 142 ps in
       functional mode, where it is held still

Input port
==========

A cube is 2,048 words on consecutive cycles. ``in_valid`` is high for all of
them and ``in_start`` is high with word 0 only. There is no backpressure.
Cubes may follow each other directly or with any number of idle cycles
between them.

.. list-table::
   :header-rows: 1

   * - cycle
     - ``in_valid``
     - ``in_start``
     - ``in_data``
   * - 0
     - 1
     - 1
     - word 0 of cube A
   * - 1 to 2,047
     - 1
     - 0
     - words 1 to 2,047
   * - 2,048
     - 1
     - 1
     - word 0 of cube B (back to back)
   * - 4,096 to 4,100
     - 0
     - 0
     - idle
   * - 4,101
     - 1
     - 1
     - word 0 of cube C

A framing error drops the partial cube and counts it in ``FRAMING``. The
table gives the outcome of each irregular input.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - input
     - outcome
   * - ``in_valid`` low in cycle 1,000 of a cube
     - A framing error. The 1,000 words are dropped, and words after the
       gap are ignored until the next ``in_start``.
   * - ``in_start`` with ``in_valid`` in cycle 1,500 of a cube
     - A framing error for the partial cube, and the new ``in_start`` begins
       a cube at word 0.
   * - ``in_valid`` high without ``in_start`` outside a cube
     - Ignored, and not a framing error.
   * - ``in_start`` with ``in_valid`` low
     - Ignored.

Framing errors can come in every cycle, and each of them counts.
``FRAMING_ERROR`` sets once for all that arrive within a few ``pclk``
cycles.

Output port
===========

Each decoded cube leaves as 2,048 words on consecutive cycles in the input's
order. ``out_valid`` is high for all of them, and ``out_start`` is high with
word 0. ``out_start`` comes exactly 4,098 cycles after the cube's
``in_start``, so the output keeps the input's spacing. A dropped cube leaves
a gap of its own length.

``out_passes`` and ``out_overrun`` change in the ``out_start`` cycle and hold
until the next ``out_start``. ``out_passes`` gives the cube's completed passes
(P once it has converged), and ``out_overrun`` is 1 when fewer than P passes
completed and the cube had not converged. Both are 0 after a core reset.
``out_data`` carries meaning only while ``out_valid`` is high.

.. list-table::
   :header-rows: 1

   * - cycle (from ``out_start``)
     - ``out_valid``
     - ``out_start``
     - ``out_data``
     - ``out_passes``
     - ``out_overrun``
   * - 0
     - 1
     - 1
     - word 0
     - 6
     - 0
   * - 1 to 2,047
     - 1
     - 0
     - words 1 to 2,047
     - 6
     - 0
   * - 2,048 (next cube, back to back, cut in pass 5)
     - 1
     - 1
     - word 0
     - 4
     - 1

APB protocol
============

The slave follows APB4. A transfer has a setup phase (``psel`` high,
``penable`` low) and an access phase (``psel`` and ``penable`` high), which
completes with ``pready`` high. ``pready`` is 1 at all times except while the
APB domain is in reset, when it is 0 and no transfer completes. A write takes
effect on the ``pclk`` edge that completes the access phase. A read returns
the register as it stood at the end of the setup phase. A transfer that
waits through an APB reset completes after it, and a read then returns the
register's value after the reset. ``paddr[1:0]`` and
``pprot`` are ignored. The fields of ``CTRL``, ``IRQ_STATUS`` and
``IRQ_ENABLE`` lie in byte 0, so a write to them with ``pstrb[0]`` low changes
nothing and starts no ``CTRL`` transfer. A write to a read-only register is ignored with ``pslverr`` low. An
access to an unmapped address (0x030 and above) gives ``pslverr`` high and
``prdata`` 0, and has no effect. ``prdata`` and ``pslverr`` are valid in the
access phase only.

A write that clears ``CUBE_DONE``:

.. list-table::
   :header-rows: 1

   * - ``pclk`` cycle
     - ``psel``
     - ``penable``
     - ``pwrite``
     - ``paddr``
     - ``pwdata``
     - ``pstrb``
     - ``pready``
     - effect
   * - 1
     - 1
     - 0
     - 1
     - 0x00C
     - 0x1
     - 0x1
     - 1
     - setup
   * - 2
     - 1
     - 1
     - 1
     - 0x00C
     - 0x1
     - 0x1
     - 1
     - ``CUBE_DONE`` clears at the end of the cycle
   * - 3
     - 0
     - 0
     -
     -
     -
     -
     - 1
     - ``irq`` falls at the end of the cycle if no other enabled bit is set

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 14 56

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0xFEC30A10 (0xFEC30A20 with 32 lanes)
     - [31:16] 0xFEC3, [15:8] revision (0x0A for A, 0x1A for A with ECO a
       alone, 0x0B for B), [7:0] ``LANES``
   * - 0x004
     - ``CTRL``
     - RW
     - 6 (12 with 32 lanes)
     - [3:0] ``PASS_LIMIT``. Values above the passes per window act as the
       maximum. A value applies from the first window that starts after its
       transfer to the core has completed.
   * - 0x008
     - ``STATUS``
     - RO
     - see below
     - [0] ``CORE_READY`` (the core is out of reset), [1] ``CTRL_BUSY`` (a
       ``CTRL`` value is on its way to the core)
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``CUBE_DONE``, [1] ``OVERRUN``, [2] ``FRAMING_ERROR``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [2:0], one enable for each ``IRQ_STATUS`` bit
   * - 0x014
     - ``CUBES``
     - RO
     - 0
     - [31:0] cubes decoded, wrapping
   * - 0x018
     - ``OVERRUNS``
     - RO
     - 0
     - [15:0] cubes that left with ``out_overrun``, wrapping
   * - 0x01C
     - ``FRAMING``
     - RO
     - 0
     - [15:0] framing errors, wrapping
   * - 0x020
     - ``LAST_CUBE``
     - RO
     - 0
     - [3:0] passes, [4] overrun, [5] converged, [6] ``RECENT`` (a correction
       in the last three completed passes, all of them when fewer than three
       completed), [31:16] corrections of the
       completed passes, saturating
   * - 0x024
     - ``UNCONVERGED``
     - A: RO, B: RW
     - 0
     - Revision A reads 0 and ignores writes. In revision B, [7:0] counts
       the cubes with ``RECENT`` set, saturating at 255, and any write clears
       it.
   * - 0x028
     - ``LAST_TIMING``
     - RO
     - 0
     - [10:0] window cycle at which the first pass started (end of load and
       copy), [26:16] window cycle at which the first pass passed its barrier
   * - 0x02C
     - ``LAST_END``
     - RO
     - 0
     - [10:0] window cycle at which the cube converged, or else at which its
       last pass ended or was cut, [23:16] peak flip-queue occupancy of the
       cube (largest of the four queues)

A window-cycle field reads 2,047 when the cube never reached that point, for
example the first pass's barrier of a cube that was cut in its first pass.
With ``PASS_LIMIT`` = 0 both [10:0] fields give the cycle at which the load
and copy ended. The queue peak [23:16] counts flips, which only corrections
make, so it reads 0 for a cube in which no pass finds a correction (one
whose x, y and z passes correct nothing never changes) and for a cube
decoded with ``PASS_LIMIT`` = 0. ``CTRL`` reads back the value written. Bits outside the
listed fields read 0 and ignore writes.
``LAST_END`` gives the convergence cycle rather than the end of the passes
that follow it, so that both revisions read the same.

``CTRL_BUSY`` is 1 from a ``CTRL`` write until the core holds that value. It
is also 1 while either reset lasts and after it, until the core holds the
value of ``CTRL`` again. After a core reset that is the value written before,
and after an APB reset it is the reset value. ``CORE_READY`` is 0 while
either domain is in reset, because its synchroniser is cleared by both, and
reads 1 from the 6th ``pclk`` edge after the later reset input rises. That
holds for a reset of ``rst_n`` alone, of ``presetn`` alone and of both.

Counts and events
-----------------

The counts are kept on ``clk`` and read on ``pclk`` through Gray-coded
synchronisers. A cube's counts change on ``clk`` at the end of its window,
3 ``clk`` cycles before its ``out_start``. ``CUBES``, ``LAST_CUBE``,
``LAST_TIMING`` and ``LAST_END`` change together on one ``pclk`` edge, the
2nd, 3rd or 4th after the ``clk`` edge that raises ``out_start``, depending on
the phase of the clocks and on the synchroniser. ``OVERRUNS`` has a
synchroniser of its own and can change one ``pclk`` edge before or after
``CUBES``. An ``IRQ_STATUS`` bit sets exactly 3 ``pclk`` edges after the edge
on which its count changes (``CUBE_DONE`` with ``CUBES``, ``OVERRUN`` with
``OVERRUNS``, ``FRAMING_ERROR`` with ``FRAMING``). The three edges let a
reset of either domain clear an event that it caused itself. ``irq`` is the
registered OR of ``IRQ_STATUS`` and ``IRQ_ENABLE``, so it follows them one
``pclk`` edge later. In revision B it is also held low while ``UNCONVERGED``
is not zero.

For example, a cube that ends with ``out_overrun`` set increments ``CUBES``
and ``OVERRUNS``, writes ``LAST_CUBE`` with passes 4, overrun 1,
converged 0, and sets ``CUBE_DONE`` and ``OVERRUN``. With only ``OVERRUN``
enabled, ``irq`` rises one ``pclk`` cycle after that bit.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one register,
port or resource. Where it says "either", the order is free and both outcomes
are correct.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - requests
     - outcome
   * - W1C of an ``IRQ_STATUS`` bit in the ``pclk`` cycle in which an event
       sets it
     - The bit stays set.
   * - W1C of one bit while another bit's event arrives
     - Each bit follows its own request.
   * - write to ``IRQ_ENABLE`` in the cycle in which a status bit sets
     - ``irq`` follows the new status and the new enable one cycle later.
   * - APB write to a count register while the count changes
     - The write is ignored and the count changes.
   * - APB read of a count or ``LAST`` register in the cycle in which it
       changes
     - The read returns the old value, as it stood at the end of the setup
       phase.
   * - read of ``CUBES`` and then of ``LAST_CUBE`` across a cube's result
     - Either. The registers change together, so two reads may see two
       cubes. Reading ``CUBES`` again tells.
   * - ``CTRL`` write while ``CTRL_BUSY`` is 1
     - ``CTRL`` takes the new value at once, and a new transfer carries it
       after the running one, so the core ends with the last value written.
       Values in between may never reach it.
   * - ``CTRL`` transfer completing as a window starts
     - A value that the core holds in the cycle before window cycle 0
       (cycle 2,050 after the cube's ``in_start``) applies to that window,
       and a later one applies to the next.
   * - revision B: write to ``UNCONVERGED`` in the cycle in which a cube with
       ``RECENT`` is counted
     - The count ends at 1.
   * - revision B: count at 255 and another cube with ``RECENT``
     - The count stays at 255.
   * - core reset (``rst_n``) during a ``CTRL`` transfer
     - The transfer is dropped and sent again after the core reset.
       ``CTRL_BUSY`` stays 1 until the core holds the value.
   * - core reset while a count change or a result is crossing to ``pclk``
     - The change is lost, both sides of the counts and the ``LAST``
       registers clear, and no ``IRQ_STATUS`` bit sets.
   * - APB reset (``presetn``) during a ``CTRL`` transfer
     - The transfer is dropped. The core goes to the reset ``PASS_LIMIT`` on
       the 4th ``clk`` edge after ``presetn`` falls, and windows whose cycle 0
       starts after that edge use it. A window already running keeps its value. The
       reset value is sent again after the reset, with ``CTRL_BUSY`` 1 until
       it has arrived.
   * - APB reset while a count change or a result is crossing
     - The change is lost, both sides of the counts and the ``LAST``
       registers clear, and no event is raised.
   * - APB access in the first ``pclk`` cycle after the APB reset ends
     - An access whose setup phase is sampled at the 4th ``pclk`` edge after
       ``presetn`` rises completes at the 5th without a wait state.
       ``pready`` is 0 before that edge.
   * - APB access while the core alone is in reset
     - Accepted. The counts and ``CORE_READY`` read 0, and a ``CTRL`` write
       waits with ``CTRL_BUSY`` high.
   * - cube words while the core is in reset
     - Ignored. The first cube accepted is the first ``in_start`` after the
       core has left reset.
   * - ``in_start`` during a cube
     - A framing error for the partial cube, and the ``in_start`` begins a
       new cube.
   * - gap inside a cube and ``in_start`` in the next cycle
     - One framing error, and the ``in_start`` begins a new cube.
   * - fill write and drain read on one cube bank
     - The drain reads first, and the fill write waits one cycle in the fill
       register. The drain always reads a word before the fill overwrites it.
   * - flip read-modify-write and any other access on one cube bank
     - They never meet. The z former uses the decode buffer only before the
       first pass, and fill and drain use the other buffer.
   * - two crossing updates to one syndrome entry in consecutive cycles
     - The second takes the first's result by forwarding, so the entry ends
       as if they were made one at a time. At any other distance the array
       already holds the first result.
   * - copy of the next cube and updates of the final z pass on the x and y
       stores
     - The updates are dropped and the copy's writes stand.
   * - copy reads and arriving-store writes on one arriving store
     - The write goes first, and the copy yields one cycle in eight.

The minimum length of each reset and the edge from which its domain
accepts transfers again are given in the fec3d specification, section
Resets. A transfer at that edge is accepted.
