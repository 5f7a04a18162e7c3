=====================
fec3d specification
=====================

The design
==========

fec3d is the hard-decision decoder of a 3D product code for the DSP of a
data-center interconnect. A cube holds 64 x 64 x 64 coded bits, and every
64-bit line along x, y and z is an extended BCH (64,57) codeword that corrects
one error and detects two. The block takes a cube in 2,048 cycles of 128 bits,
decodes it in the next 2,044-cycle window and sends it out in the window after
that, so it decodes one cube every 2,048 cycles at a constant latency. It runs
on the core clock ``clk`` at 1.41 GHz (709 ps) in ASAP7, with an APB4
interface on ``pclk`` (100 MHz, asynchronous to ``clk``) for control and
status. The chip carries eight instances.

Decoding works on line syndromes only. The input stage forms the syndromes of
the x-lines and y-lines while the cube arrives, and the z syndromes are formed
from the stored cube before decoding starts. The decoder then runs passes
along x, y, z, x, and so on. In a pass each line of the pass axis is
classified from its 8-bit syndrome by one of the decode lanes. A correction
clears the line's own syndrome, adds the corrected position's column to the
syndromes of the two lines that cross at that bit, and queues a bit flip for
the cube store. Flips are committed at the end of each pass and applied to the
stored cube in the background. The output stage reads the cube out with a
sideband that says how many passes completed and whether the cube overran its
window.

The parameter ``LANES`` of the top module ``fec3d`` sets the number of decode
lanes. The design is built with 16 lanes, and the parameter still supports 32
(see `Lane count`_). A pass takes 4,096 / ``LANES`` read steps, so a window
holds ``LANES`` / 8 iterations of three passes (6 passes with 16 lanes, 12 with
32).

The design is flat. It is built, placed and routed as one level, so its
sign-off timing is flat timing and no budget is split between levels.

Two revisions ship in one outline. Revision A is the frozen base. Revision B
adds two functional changes as ECOs on the routed database of revision A
(see `Revision B`_).

The code
========

Lines and syndromes
-------------------

A line has positions 0 to 63. Positions 0 to 5 and 63 hold check bits and
positions 6 to 62 hold data. The field is GF(2^6) with the polynomial
x^6 + x + 1, and alpha is a root of it. The column of position j is this byte:

- bits [5:0] = alpha^j and bit 6 = 1, for j = 0 to 62
- bits [5:0] = 0 and bit 6 = 1, for j = 63 (the overall parity bit)

Bit 7 is a spare that is always 0. The syndrome of a line is the XOR of the
columns of its set bits. Its low six bits are the BCH syndrome S and bit 6 is
the overall parity. A codeword has syndrome 0. Because alpha^0 to alpha^5 are
the unit vectors, a systematic encoder writes the data's BCH syndrome straight
into positions 0 to 5 and then sets position 63 to the parity of positions 0
to 62. The reference model encodes a cube in the order x-lines, y-lines,
z-lines, which leaves every line along every axis a codeword.

A lane classifies a syndrome as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - parity (bit 6)
     - S (bits 5:0)
     - result
   * - 0
     - 0
     - clean
   * - 1
     - alpha^j
     - correct position j (0 to 62)
   * - 1
     - 0
     - correct position 63
   * - 0
     - not 0
     - detected double error, left for the other axes

Odd parity with any S always gives a position, because x^6 + x + 1 is
primitive and every nonzero S is some alpha^j. A line with three errors is
therefore miscorrected now and then. The crossing axes repair it in later
passes.

For example, a single error at position 17 gives the syndrome 0x66
(alpha^17 = 100110, parity 1), and the lane corrects position 17. Errors at
positions 3 and 50 give 0x48 XOR 0x74 = 0x3C, which has even parity and a
nonzero S, so the line is left alone.

A correction at position p of a line zeroes that line's syndrome, XORs
``column(p')`` into each of the two crossing lines (p' is the corrected bit's
position along that crossing line) and flips the bit. Syndromes therefore
equal the syndromes of the cube as it would stand with every queued flip
applied, for as long as no update is dropped.

Cube order
----------

Coordinates are (x, y, z), each 0 to 63. Input word w of a cube (0 to 2,047)
carries plane z = w / 32 and the two x-lines y = 2 (w mod 32) and y + 1.
Bit ``in_data[64h + x]`` is bit (x, 2 (w mod 32) + h, z). The output uses the
same order.

For example, word 33 carries plane z = 1 with the x-lines y = 2 (bits 63:0)
and y = 3 (bits 127:64), so ``in_data[69]`` of word 33 is bit (5, 3, 1).

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - contents
   * - input stage
     - framing, two x-line syndromes per cycle, y-line accumulators for one
       plane, a holding register for a finished plane's four y words,
       arriving-store writes, fill packing
   * - cube store
     - eight bank wrappers with their port logic, skewed addressing, the z
       syndrome former, drain reads, four flip appliers
   * - syndrome stores
     - three axes of four banks, lane reads and write-backs, read-modify-write
       with next-cycle forwarding, the copy and load paths
   * - decode lanes
     - ``LANES`` lanes and the decode sequencer (window timer, phases, pass
       barrier, cut and commit, convergence)
   * - update network
     - lane output buffers (a head and eight entries each), eight
       syndrome-bank arbiters, four flip-queue arbiters, four flip queues
       with head, commit and tail pointers
   * - output stage
     - drain sequencing, output registers and sideband, APB4 registers,
       interrupt, clock-domain crossings

Lane count
----------

From 16 to 32 lanes are accepted, and the count was set at the first
synthesis to come nearest to 80,000 placed cells. These were the counts.

.. list-table::
   :header-rows: 1
   :widths: 52 10 19 19

   * - synthesis
     - lanes
     - cells
     - placed cells
   * - whole design, flip-queue entries with hold multiplexers (run 1)
     - 32
     - 100,338
     - not counted
   * - decoder core alone, with hold multiplexers
     - 32
     - 86,830
     -
   * - decoder core alone, with hold multiplexers
     - 16
     - 71,228
     -
   * - decoder core alone, gated entries (commit 02d9d17)
     - 16
     - 42,980
     -
   * - whole design, gated entries (run 2, commit 02d9d17)
     - 16
     - 77,903
     - 87,073 (taps excluded)
   * - whole design at RTL freeze, with spare cells (layout of commit
       5345642)
     - 16
     - 85,626
     - 97,806 placed, 110,642 routed (taps and fill excluded)

The decoder core alone came to 86,830 cells at 32 lanes, before the rest of
the design was counted. Half of it was the flip queues, where each of the
11,264 entry flops had a hold multiplexer in front of it. We now load every
entry through a clock gate of its own (see `Clock gates`_), which took the
core at 16 lanes from 71,228 to 42,980 cells. With 16 lanes the whole design
synthesised to 77,903 cells and placed 87,073, so 16 is the setting nearest to
80,000 placed cells, and the design is built with it. The Runs document
records both (runs 1 and 2).

Planned size. The requirements' 80,000 placed cells are an estimate, and the
design is larger: 16 lanes is the fewest allowed, and nothing is padded or
cut to meet the figure. At RTL freeze the pipelining for the placed paths,
the four-state fixes and the odd-parity counts of the syndrome stores have
added about 7,700 cells, so synthesis gives 85,626 cells (macros left out),
7% above the estimate. Placement adds timing and slew repair, the
``scan_en`` tree, port buffers and the 590 spare cells, which brings the
design to 97,806 placed cells. The clock trees and hold repair follow, and
the routed design has 110,642 cells (the layout of commit 5345642; taps and
fill left out here and below). The scan swap adds no cell, since every
register is replaced by its scan twin in place.

Cells by unit
-------------

The table gives each unit's cells at synthesis and in the routed layout of
commit 5345642. Macros, taps and fill are left out. The last four
columns count the cells that the layout added to the unit, and they are part
of its routed count. ``scripts/cell_breakdown.py`` made both columns from
the synthesis netlist and the routed netlist. Registers, clock gates and
macros carry their unit in their names. Every other cell takes the unit that
holds most of the named cells its outputs reach through logic. So the split
between units is an estimate, and logic counts with the registers that take
its result: asked by inputs first, the lanes would hold 2,156 cells and the
z former 15,817. The flop and clock-gate counts and the totals are exact.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 10 10 10 10 10

   * - unit
     - flops
     - clock gates
     - cells at synthesis
     - routed cells
     - timing and slew repair
     - hold buffers
     - clock tree
     - ``scan_en`` tree
   * - input stage
     - 1,862
     - 0
     - 6,663
     - 8,978
     - 705
     - 1,358
     - 130
     - 72
   * - cube store, without the z former
     - 3,399
     - 0
     - 11,766
     - 14,820
     - 1,838
     - 990
     - 278
     - 161
   * - z former
     - 4,782
     - 1
     - 16,944
     - 22,264
     - 4,033
     - 1,166
     - 229
     - 208
   * - decode sequencer
     - 317
     - 0
     - 1,620
     - 1,884
     - 167
     - 119
     - 25
     - 11
   * - decode lanes
     - 272
     - 0
     - 651
     - 1,091
     - 105
     - 315
     - 22
     - 2
   * - update network, without the flip queues
     - 4,444
     - 144
     - 14,085
     - 16,805
     - 765
     - 1,352
     - 548
     - 216
   * - flip queues
     - 12,244
     - 704
     - 21,710
     - 27,507
     - 1,860
     - 2,250
     - 1,223
     - 593
   * - syndrome stores
     - 1,944
     - 24
     - 8,459
     - 11,812
     - 2,604
     - 1,820
     - 275
     - 85
   * - lane and network clock gates
     - 0
     - 2
     - 4
     - 5
     - 1
     - 0
     - 0
     - 0
   * - output stage
     - 299
     - 1
     - 1,829
     - 2,770
     - 559
     - 242
     - 38
     - 3
   * - reset synchronisers and crossings
     - 482
     - 0
     - 1,506
     - 1,682
     - 113
     - 36
     - 48
     - 23
   * - APB registers
     - 53
     - 0
     - 357
     - 424
     - 4
     - 6
     - 4
     - 1
   * - spare cells
     - 0
     - 0
     - 0
     - 590
     - 0
     - 0
     - 0
     - 0
   * - not attributed
     - 0
     - 0
     - 32
     - 10
     - 5
     - 2
     - 1
     - 0
   * - all cells
     - 30,098
     - 876
     - 85,626
     - 110,642
     - 12,759
     - 9,656
     - 2,821
     - 1,375

The flip queues, with 12,244 entry flops and 704 entry clock gates, are a
quarter of the design. The z former's cube-wide state and the update
network come next, and these three also take most of the timing repair and
the clock tree. The flip queues and the syndrome stores take the most hold
buffers (2,250 and 1,820); every register-file input needs 50 ps of hold at
each corner. Besides the units' cells, the layout adds 391 port buffers, and
the 40 spare flops add to the 30,098 registers of synthesis.

``LANES`` = 32 is still supported. The sequencer, lanes, stores and network
are written for either value, and the cycle budget below gives its window
(`Cycle budget`_). It has not been synthesised with the gated entries, and
the testbench runs at 16 lanes.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 34 20

   * - store
     - macro
     - count
     - organisation
     - ports
   * - cube buffers
     - fakeram7_256x256
     - 8
     - 2 buffers of 4 banks, 256 words of four x-lines
     - single port
   * - arriving syndromes
     - fakeram_256x128
     - 2
     - x-lines and y-lines of the arriving cube, 16 syndromes a word
     - single port
   * - decode syndromes
     - fakeregfile_128x64
     - 12
     - 3 axes of 4 banks, 128 entries of 8 syndromes
     - one read, one write, both on ``clk``

The two cube buffers swap roles every window. One holds the cube being
decoded (z formation reads, flip read-modify-writes). The other drains the
previous cube and fills with the next one behind the drain.

Skewed cube banks
-----------------

A cube word holds the four x-lines of one y-group g = y / 4 in one plane z.
Word (g, z) lives in bank (g + z) mod 4 at address 4z + g / 4, and bit
64 (y mod 4) + x of the word is bit (x, y, z). Four consecutive y-groups at one
z (fill and drain order) and four consecutive planes at one y-group (z
formation) always fall into four different banks, so every bank is read or
written once per access of the full width.

For example, bit (5, 22, 3) sits in y-group 5 of plane 3. Its word is in bank
(5 + 3) mod 4 = 0 at address 4 x 3 + 1 = 13, at bit 64 x 2 + 5 = 133. The two
input words 106 (y = 20, 21) and 107 (y = 22, 23) make up that cube word.

The fill packs two input words into a 256-bit fill register and writes one
cube word every other cycle. The drain reads one word every other cycle. Idle
cycles between cubes shift the fill against the drain, so the two can meet on
one bank. The drain read goes first and the fill write waits one cycle in its
register. That cycle is always free, because fill and drain each use a bank at
most every other cycle, and the drain still reads each word before the next
cube's fill overwrites it. Every bank wrapper asserts one access per cycle.

The decode buffer's banks see the z former during the load phase and the flip
appliers after it, never both at once.

The decode-syndrome macro ships with a model that has the wrong ports, so the
project has its own model. A read and a write of one address on the same edge
return the old entry.

Syndrome store addressing
-------------------------

Each axis has a store of 4,096 line syndromes in four banks. The line index is
L = 64 x outer + inner (12 bits).

.. list-table::
   :header-rows: 1

   * - line
     - outer
     - inner
   * - x-line (y, z)
     - z
     - y
   * - y-line (x, z)
     - z
     - x
   * - z-line (x, y)
     - y
     - x

Eight syndromes form an entry. Entry E = L[11:3] (0 to 511) holds line L in
slot L[2:0], at bits [8 slot + 7 : 8 slot] of the 64-bit word. The entry lies
in bank L[4:3] (E mod 4) at bank address {L[11:6], L[5]} (E / 4, 0 to 127).

For example, the x-line (y = 22, z = 3) has L = 214, so it is slot 6 of
entry 26, in bank 2 at address 6.

A pass reads its axis's store in steps. Step t (0 to 4,096 / ``LANES`` - 1)
reads the entries t (``LANES`` / 8) to t (``LANES`` / 8) + ``LANES`` / 8 - 1,
one per bank, and lane i decodes slot i mod 8 of the (i / 8)-th entry of the
step. With 32 lanes step t reads all four banks at address t. With 16 lanes
the even steps read banks 0 and 1 and the odd steps banks 2 and 3. Line L is
thus read in step L / ``LANES`` by lane L mod ``LANES``. The x-line of the
example is read by lane 6 in step 13 with 16 lanes, and by lane 22 in step 6
with 32.

A correction at position p of line (outer o, inner n) updates these lines.

.. list-table::
   :header-rows: 1
   :widths: 10 18 36 36

   * - pass
     - corrected bit
     - first crossing line
     - second crossing line
   * - x
     - (p, n, o)
     - y-line L = 64 o + p, column of n
     - z-line L = 64 n + p, column of o
   * - y
     - (n, p, o)
     - x-line L = 64 o + p, column of n
     - z-line L = 64 p + n, column of o
   * - z
     - (n, o, p)
     - x-line L = 64 p + o, column of n
     - y-line L = 64 p + n, column of o

The flip of bit (x, y, z) goes to the flip queue of cube bank
(y[5:2] + z) mod 4 as address {z, y[5:4]} and bit {y[1:0], x}.

For example, a correction at position 17 of the x-line (y = 22, z = 3) adds
column(22) = 0x75 to the y-line L = 209 (entry 26, slot 1, bank 2,
address 6) and column(3) = 0x48 to the z-line L = 1,425 (entry 178, slot 1,
bank 2, address 44). Its flip goes to cube bank 0, address 13, bit 145.

The pass axis's own store serves the lane reads (one entry per bank per step)
and the write-backs that zero corrected lines. The other two stores serve the
crossing updates as read-modify-writes, one per bank per cycle. The write data
come from the macro's read data through the XOR and a forwarding multiplexer in
one cycle, and an update to the same entry in the next cycle takes the
forwarded word instead of the array's old one. That is the only distance at
which the array can still hold the old value, so any sequence of updates gives
the same syndromes as the same updates made one at a time.

Arriving stores
---------------

The x arriving store word w = {z, y[5:4]} holds the 16 x-lines with those z
and y[5:4], slot k = y[3:0] at bits [8k + 7 : 8k]. The y arriving store holds
the y-lines in the same way with x in place of y. Word w thus holds the lines
L = 16w to 16w + 15, which are the decode-store entries 2w and 2w + 1.

The x and y decode stores are loaded from the arriving stores by a copy that
runs during the previous cube's final pass. When that pass is a z pass its
updates to the x and y stores are dropped, because nothing reads them again.
The copy follows the arrival, yields one cycle in eight to the arriving-store
writes, and ends early in the window. The load phase of the window is then the
z formation alone.

The x and y decode stores may be written by the copy only while no pass of the
current window can still use them. That is from the start of the final pass
when it is a z pass, and otherwise from the moment the cube stops. With a
``PASS_LIMIT`` that is not a multiple of three the final pass is an x or y
pass, which writes the x and y stores itself, so the copy waits for its end.

The window
==========

Timeline
--------

Cycle t = 0 is the cycle in which ``in_start`` (word 0) is on the input port,
and word w is on the port in cycle w. The input stage registers the port,
packs word pairs into the fill register and marks the cube ready in cycle
2,047 + F, where F (``FILL_TO_READY``) = 3 covers the port register, the fill
register and the bank's port register, so the last pair is written in the
cycle of ``cube_ready``. That write never waits for a drain read, because the
drain that shares its buffer has ended 5 cycles before. Window cycle 0 is the
next cycle, t = 2,051. The window lasts ``WINDOW_CYCLES`` = 2,044 cycles,
whatever happens in it. Its last cycle, window cycle 2,043, carries
``window_end`` with the cube's result, and every committed flip has been
written to its bank by the end of that cycle. The drain reads its first word
in the next cycle.

The drain read is requested in the cycle of ``window_end``, made in the next
cycle, registered beside the macro, selected and registered at the port, so
``out_start`` comes 4 cycles after ``window_end``. The latency from
``in_start`` to ``out_start`` is therefore 2,051 + 2,043 + 4 = 4,098 cycles
for every cube, within the specification's 4,100. Put another way, it is
2,048 + F + 2,044 + O with O = 3 cycles from the first drain read to
``out_start``, and F + O = 6 stays within the 8 cycles that the limit leaves.
The window length is what remains between the last fill write and the first
drain read under that limit.

The drain of a cube and the fill of the cube after next share a buffer, so
the drain must read every word before the fill overwrites it. Take a cube
with ``in_start`` at t = 0. Its drain reads pair p (input words 2p and
2p + 1) at the bank in cycle 4,095 + 2p. The cube after next starts in cycle
4,096 at the earliest. Its word 2p + 1 is on the port in cycle 4,097 + 2p,
and after the port register, the fill register and the bank's port register
pair p is written in cycle 4,100 + 2p at the earliest. Every word is thus read
5 cycles before it can be overwritten, which leaves a margin of 4 cycles. Idle
cycles between cubes and a fill write that waits for a drain read only move
the write later.

Every bank wrapper asserts that it sees at most one access per cycle. The
buffer in the decode role sees the z former's reads in the load phase and the
flip appliers after it, and the appliers are held off while the z former
reads. That buffer keeps the decode role until the next cube is ready, which
is at least 3 cycles after its drain has begun. By then every flip has been
applied (the cube store asserts it at ``cube_ready``), so the drain never
meets a flip. The buffer in the fill role sees fill writes and drain reads.
Consecutive pairs go to consecutive banks, so each bank gets a fill write and
a drain read at most once in 8 cycles. When the two meet on one bank, the
drain reads first and the fill write goes in the next cycle, which is free on
that bank.

Cycle budget
------------

A pass reads its store in 4,096 / ``LANES`` steps, one per cycle unless the
lanes stall. It ends at its barrier, which the sequencer sees 10 cycles after
the last read step when nothing is left in flight (read, decode, write-back,
the correction count, and two registers that watch every busy flag). A pass
that corrects nothing therefore takes 4,096 / ``LANES`` + 10 cycles, 266 with
16 lanes. A pass whose only correction is made in its last read step, into
an empty lane buffer, takes one cycle more (267 with 16 lanes). The first pass carries the heaviest update load, which backs up in
the lane buffers and the syndrome banks and stretches that pass by a tail.
Each lane buffer holds the correction at its head and eight more behind it.
It asks the sequencer to stall the read steps once it holds four, and the
other five places take the lines already on their way.

The z former reads the 256 words of each bank from the cycle of
``cube_ready``, one cycle before ``zload_start``, and writes the last
syndromes eight cycles after its last read. The load then ends and the first
pass starts in window cycle 266. The table gives the window with 16 lanes as
built and with 32 lanes as the alternative.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - phase
     - 16 lanes, as built
     - 32 lanes
   * - load, until the first pass starts
     - 266 (measured)
     - 266
   * - read steps and barrier, per pass
     - 256 + 10 = 266
     - 128 + 10 = 138
   * - passes
     - 6 x 266 = 1,596
     - 12 x 138 = 1,656
   * - first-pass tail at 2e-3
     - 44 (model, 99.99th percentile)
     - 80 (model, 99.99th percentile)
   * - tails of the later passes together at 2e-3
     - 6 (model, 99.99th percentile)
     - 7 (model, 99.99th percentile)
   * - last pass ends by window cycle
     - 1,907 (model, 99.99th percentile)
     - 2,003 (model, 99.99th percentile)
   * - final flips, cut allowance and result
     - 30
     - 30
   * - total
     - 1,937
     - 2,033
   * - margin within 2,044
     - 107
     - 11

The 16-lane figures come from the sustained workload (testbench run
``+test=workload``, six cubes at 2,038 ppm). Its figures were
``load_cycles`` 266, ``first_pass_cycles`` 289 and ``passes_end_cycle``
1,872. The first pass took 271 to 289 cycles, a tail of 5 to 23 cycles, and
the second pass added none. ``LAST_END`` gives the convergence cycle of a
converged cube, so 1,872 is the latest convergence, that of a cube that
converged with its sixth pass. Revision A still runs the passes after
convergence, at 266 cycles each, and the latest sixth pass of the run ended in
window cycle 555 + 5 x 266 = 1,885, inside the timing model's 1,907 at
the 99.99th percentile that the table now gives.

The tails and ends of both columns come from the timing model behind the
overrun statistics (`Overrun rate`_), which agrees with the RTL cycle for
cycle at 16 and at 32 lanes. Each is a percentile of its own over 10,000
cubes at 2e-3, so the end of the last pass is smaller than the sum of the
tails' percentiles. At 2e-3 no flip queue of these cubes fills, so the early
commit never acts and its rule does not change these figures. The six-cube
workload's largest first-pass tail of 23 cycles, and 30 in the long workload
of 256 cubes, lie well inside the 16-lane distribution. With 32 lanes the
first pass takes 177 cycles on average, and its tail is 74 cycles at the
99.9th percentile where the older queueing estimate gave 45, because the
built network grants each lane at most once every three cycles. No cube of
the run overran, but the margin is 11 cycles where the older estimate gave
42. The 32-lane figures came from ``python3
model/overrun_statistics.py run --out DIR --cubes 10000 --seed 1 --lanes 32
--bers 2e-3`` at commit 0678ff0 (56 seconds on
one core). Its last pass ended by window cycle 2,010 at the latest, with a
cut margin of 21 cycles at the least and queue peaks of at most 160.

The final allowance covers the last pass's flips (a few at most at 2e-3, two
cycles each), the cut allowance D of the cut rule and the hand-over of the
result. The bench reads the phase boundaries of every cube from
``LAST_TIMING`` and ``LAST_END`` (fec3d interface, section Registers) and
reports them with the sustained workload.

Flip queues
-----------

A flip queue holds every flip of a pass for its bank until the pass barrier,
because only committed flips may be applied. The first pass brings the most.
An x-line (y, z) sends its flip to bank (y[5:2] + z) mod 4, so each bank
collects the corrections of exactly 1,024 x-lines, and a line is corrected in
the first pass when it holds an odd number of errors. At a bit-error ratio of
2e-3 that probability is (1 - (1 - 2 x 0.002)^64) / 2 = 0.113, so a bank's
count is binomial with a mean of 116 and a standard deviation of 10.1.

The depth for less than one overflow in a million cubes (the largest of four
banks above the depth) is 170 entries by a binomial fit and 167 by a normal
fit to the simulated counts. The four queues have 176 entries of 16 bits
(8-bit word address and 8-bit bit index), about 11,000 flops. A queue's space
flag is registered, so a queue takes no more flips once it stores 175, and a
176th enters only when a second grant was already on its way. A queue is
full when it stores 175 flips. A queue that fills with the uncommitted flips
of a pass therefore reads a peak of 175 or 176 in ``LAST_END[23:16]``, and a
queue that also holds a committed flip in its output register reads one
more. A bank reaches 175 first-pass flips in about one cube in 10^7 at
2e-3. A full queue costs stall cycles, not an overrun, where the
early-commit condition holds (`Early commit`_).

Committed flips are applied one per bank every two cycles (a read and a write
of the single-port bank). The first pass's 116 flips per bank take about 230
cycles, which overlaps the next pass with 16 lanes and the next two with 32.

Monte Carlo figures
-------------------

The reference model in ``model/`` gives these figures. They came from one run
of ``python3 model/window_statistics.py --seed 1 --cubes 10000``, which prints
its seed and cube count with them.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - figure (10,000 cubes, seed 1)
     - 2e-3
     - 3.5e-3
   * - errors per cube, mean
     - 523.9
     - 917.6
   * - first-pass corrections per cube, mean
     - 462.9
     - 741.5
   * - first-pass flips per bank, mean and standard deviation
     - 115.7, 10.1
     - 185.4, 12.3
   * - first-pass flips per bank, largest of 40,000 banks
     - 161
     - 237
   * - corrections in passes 1, 2 and 3, mean
     - 462.9, 62.4, 0.97
     - 741.5, 179.8, 8.3
   * - cubes converged within 6 passes
     - 10,000
     - 9,922
   * - cubes converged within 12 passes
     - 10,000
     - 10,000
   * - cubes with errors left after convergence
     - 0
     - 0

At 2e-3, 6,253 cubes converged after 5 passes and 3,747 after 6. At 3.5e-3 the
counts were 195 after 5, 9,727 after 6 and 78 after 7.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - first pass at 2e-3 (same run)
     - 32 lanes
     - 16 lanes
   * - corrections per cycle, all lanes
     - 3.62
     - 1.81
   * - updates per syndrome bank per cycle
     - 0.904
     - 0.452
   * - tail, syndrome banks only: mean, 99.9th percentile, largest
     - 16.0, 40, 47
     - 1.6, 7, 11
   * - tail, syndrome banks and flip-queue ports: mean, 99.9th percentile,
       largest
     - 20.5, 45, 50
     - 1.9, 8, 11
   * - largest tail of passes 2 to 4, with flip-queue ports: 99.9th
       percentile, largest
     - 5, 7
     - 4, 6

At 32 lanes the flip queues are loaded as heavily as the syndrome banks (eight
lanes of each step feed each queue), so the budget takes the tail with both.

The built update network drains the lane buffers more slowly than this
model. The model lets a lane buffer retire one correction per cycle, while
the network registers requests and grants on their way across the field, so
a lane gets at most one grant of each kind every three cycles. At 16 lanes the
sustained workload measured first-pass tails of up to 23 cycles against the
model's 99.9th percentile of 8. The budget takes the measured figure.

Overrun rate
------------

Every window lasts 2,044 cycles, so the errors in a cube never change the
cube interval of 2,048 cycles or the latency of 4,098 cycles, which stays 2
cycles inside the specification's limit of 4,100. They decide only whether
the six passes fit into the window. A cube overruns when they do not and it
has not converged.

The figures below come from a timing model of the decode core in
``model/overrun_statistics.py``. It decodes each cube with the reference
model and then plays the cube's window cycle by cycle as the RTL does: the
read steps and their stall, the lane buffers, the round-robin arbiters of the
update network, the flip queues with their space and stuck flags, the
appliers, the barrier, the cut rule and the early commit. For the early
commit it takes R as the pass's corrections less its flips already queued,
which is what the odd-parity counts of the syndrome stores give the RTL. The
arbiters' pointers pass from one window to the next, as they do in the block,
so the cubes of one bit-error ratio are played as one stream of back-to-back
cubes.

We compared the model with the RTL of commit bb95a31 on cubes that
``fec3d_model.py generate`` wrote, and on four cubes that fill queue 0 early
in the first pass with few of its flips still to come (one error on each of
the first 205 x-lines of bank 0, and three cubes with other errors). A
small testbench drove each set back to back into the block in the simulator
(Verilator) and printed the sequencer's barrier, early commit and cut cycles,
its pass count, overrun flag, queue peak, first-pass end and ``passes_end``,
and the cycles in which the read steps stalled. With 16 lanes these were 91
windows from 2e-3 to 5e-3, of which 77 were committed early and 12 overran.
With ``LANES`` = 32 there were 36 windows from 2e-3 to 4e-3, of which 25 were
committed early and 20 were cut after they had converged. Every figure was
the same in both. Eight of these windows are test cases in ``model/tests``,
the cube of 205 errors among them, together with a pass that corrects
nothing (266 cycles), one correction in the last read step (267) and a queue
that fills with 4,096 flips still to come (cut in window cycle 1,681). The
RTL of that commit differs from revision A's only in that it could commit a
new pass early in its first two cycles, on the last pass's judgment. The
RTL and the model now both hold the test false in those cycles, and the
testbench's overrun run has a cube on which they agree (a second pass held
by a full queue and cut in window cycle 1,681).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - 16 lanes, 10,000 cubes at each BER (seed 1)
     - 2e-3
     - 2.5e-3
     - 3e-3
   * - errors per cube, mean
     - 524.5
     - 655.5
     - 786.6
   * - overruns
     - 0
     - 0
     - 0
   * - overrun rate per cube, 95% upper bound
     - 3.0e-4
     - 3.0e-4
     - 3.0e-4
   * - cubes with a full flip queue (all committed early)
     - 0
     - 48
     - 5,497
   * - passes committed early (first pass, second pass)
     - 0
     - 48 (48, 0)
     - 5,497 (5,496, 1)
   * - least margin after an early commit, in cycles
     - none
     - 1,080
     - 1,032
   * - latest barrier of a pass committed early, window cycle
     - none
     - 607
     - 838
   * - cubes not converged after six passes (all passes completed)
     - 2
     - 3
     - 30
   * - first pass, cycles: mean, 99.99th percentile, largest
     - 274.9, 310, 310
     - 289.1, 338, 341
     - 315.3, 374, 374
   * - tails of passes 2 to 6 together, 99.99th percentile
     - 6
     - 8
     - 11
   * - last pass ends by window cycle, 99.99th percentile (largest)
     - 1,907 (1,910)
     - 1,935 (1,938)
     - 1,970 (1,971)
   * - cycles left before the window's last cycle, 99.99th percentile
     - 136
     - 108
     - 73
   * - cut margin in cycles, 99.99th percentile (smallest)
     - 124 (121)
     - 96 (93)
     - 61 (60)
   * - flip-queue peak, 99.99th percentile (largest), of 176
     - 156 (160)
     - 176 (176)
     - 176 (176)
   * - flip-queue entries left at the 99.99th percentile
     - 20
     - 0
     - 0

A percentile is taken by nearest rank, so of 10,000 cubes the 99.99th is the
second worst. The cut margin is the smallest value of left - (2 max_b (Q_b +
U_b) + D) over the cycles of the passes that were not committed early, which
is how far each cube stayed from the cut rule. The margin after an early
commit is the same quantity over the cycles from the commit to the barrier of
the committed pass. It shows how far the committed flips stayed from the
last cycle in which the appliers could still write them all. Every pass that
was committed early reached its barrier by window cycle 944 (at 4e-3), far
from the backstop in window cycle 2,042, and no margin after an early commit
fell below 824 cycles in any run.

In these runs a full queue cost stall cycles and no overrun: every cube
whose first pass filled a queue was committed early, and the rest of the
pass went on at the pace of that bank's applier, two cycles a flip. Such a
pass ends late, and the passes after it start late by as much. A cube of
these runs therefore overran only when the whole window ran out: its first
pass was stretched by a full queue, its later passes added their own tails,
and the last pass was still running when the cut rule ended it, in window
cycle 2,033 with empty queues. No cube left
with no pass completed. These figures come from 2,000 cubes at each BER (same
run command with ``--cubes 2000 --least-cubes 2000 --bers 3.25e-3 3.5e-3
3.75e-3 4e-3``). With 2,000 cubes the 99.99th percentile is the largest
value.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - 16 lanes, 2,000 cubes at each BER
     - 3.25e-3
     - 3.5e-3
     - 3.75e-3
     - 4e-3
   * - overruns
     - 0
     - 0
     - 0
     - 18
   * - overrun rate per cube (95% upper bound)
     - 0 (1.5e-3)
     - 0 (1.5e-3)
     - 0 (1.5e-3)
     - 9.0e-3 (1.3e-2)
   * - overruns with no pass completed
     - 0
     - 0
     - 0
     - 0
   * - cubes with a full flip queue (all committed early)
     - 1,887
     - 1,998
     - 2,000
     - 2,000
   * - least margin after an early commit, in cycles
     - 974
     - 910
     - 884
     - 824
   * - first pass, cycles, largest
     - 396
     - 430
     - 434
     - 456
   * - last pass ends by window cycle, largest of the cubes that completed
     - 1,992
     - 2,027
     - 2,031
     - 2,032
   * - cut margin in cycles, smallest
     - 39
     - 4
     - 0
     - -2 (cut)
   * - cubes not converged after six passes
     - 6
     - 15
     - 24
     - 66

The 18 overruns at 4e-3 completed five passes each, and the reference model
converges each of them with its sixth. Their first passes took 431 to 456
cycles, with fullest first-pass banks of 226 to 261 flips, and the cut rule
ended the sixth pass in window cycle 2,033. Each such cut falls in the final
pass, which is a z pass, so the copy of the next cube already has the x and
y stores from that pass's first cycle and the cut takes them back for two
cycles only. In the comparison with the RTL, 12 windows at 4.5e-3 and 5e-3
were cut this way, and the 11 windows that followed them matched the model,
whose load always ends in window cycle 266.

The fullest first-pass bank still sets the length of a stretched first pass,
since the rest of that pass waits for its applier. A bank's first-pass flips
are binomial: each of its 1,024 x-lines is corrected in the first pass when
it holds an odd number of errors, with probability
(1 - (1 - 2 BER)^64) / 2, and the four banks hold disjoint lines. So the
chance that the fullest bank reaches a given count is known exactly. The
fullest bank no longer decides an overrun alone, because the window's later
passes must also fit. The smallest fullest bank of the 18 overruns is 226,
but cubes with 218 and 222 flips came within 4 and 2 cycles of the cut, so
that count is no threshold. We take 200 instead. Of the 33,308 cubes of both
runs with a fullest bank below 200 flips, at every BER, none overran, and
none ended its last pass after window cycle 2,001, which is 32 cycles short
of the cut. P(fullest bank >= 200) is therefore a cautious estimate of the
rate at the lower BERs, whose later passes are lighter than those of the
runs above.

An instance takes 1.41 GHz / 2,048 = 688,477 cubes a second, and the chip's
eight instances take 5.51 million.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - overruns, chip of eight instances
     - 2e-3
     - 2.5e-3
     - 3e-3
   * - measured rate per cube, 95% upper bound
     - 3.0e-4
     - 3.0e-4
     - 3.0e-4
   * - the same, chip, per second
     - 1,650
     - 1,650
     - 1,650
   * - P(fullest bank >= 200) per cube
     - 6.1e-14
     - 6.8e-7
     - 5.7e-3
   * - the same, chip
     - 0.029 a day (one in about 34 days)
     - 3.7 a second
     - (above the measured bound)

At the specified 2e-3 the fullest flip queue of any cube stayed 16 entries
short of full, no cube came within 121 cycles of the cut, and the cautious
estimate from the fullest bank gives one overrun in about a month for the
whole chip. From 2.5e-3 on queues fill, and up to 3.75e-3 every such cube
was committed early and completed its passes. Overruns set in near 4e-3,
and then in the last pass, with five passes completed.

The first table came from ``python3 model/overrun_statistics.py run --out
DIR --cubes 10000 --seed 1`` at commit 0678ff0,
which took 3.3 minutes on one core (200 seconds). The second came from the
command above in 70 seconds. The run writes one record a cube
(``cubes.csv``), the summary (``summary.json``) and the report that it
prints (``report.txt``). ``python3 model/overrun_statistics.py check DIR``
fails a result with fewer than 10,000 cubes at a BER, a summary that its
records do not give, a record that differs when its cube is played again
from the pointers stored with it (the worst cubes and a few others), and any
cube in which a pass committed early was cut by the backstop. ``python3
model/overrun_statistics.py tail --threshold 200 DIR...`` gives the
fullest-bank figures of the last table from the records of both runs, and
without ``--threshold`` it takes the smallest fullest bank of an overrun.
Each cube draws its errors from its own generator, seeded by (seed, BER,
cube index), so a run gives the same figures every time.

The model covers the decode core only. It starts each window with the load
done in window cycle 266, as the workload measures. A cut after window cycle
2,000 in a pass other than the final one would hold the x and y stores long
enough to delay the next cube's load, which the model does not carry into
the next window. It counts the cuts after window cycle 2,000. None came at
3.75e-3 or below, and the 18 at 4e-3 all fell in the final pass. Revision B
stops only converged cubes, so its overruns are those of revision A.

Decoding rules
==============

Passes
------

The window runs passes p = 0 to P - 1 along axis p mod 3 (x, y, z, x, ...),
where P = min(``PASS_LIMIT``, 3 x ``LANES`` / 8) and ``PASS_LIMIT`` is the
value that the core holds in the cycle of ``cube_ready``, taken on the edge
that starts window cycle 0. The first pass starts when the z load is done and
the copy of the cube's x and y syndromes is complete.

In a pass every line of the axis is decoded once, from its syndrome as it
stood at the start of the pass. A pass never changes a syndrome of its own
axis other than by zeroing a corrected line, so this is the same as decoding
the lines one after another. A correction writes the line's own syndrome back
as zero, updates the two crossing lines in the other stores, and queues a flip
in the flip queue of its cube bank. The pass ends at its barrier, when every
lane buffer and read-modify-write pipe is empty, and its flips are committed
there. Results therefore never depend on stalls.

In the final pass, when it is a z pass, the updates to the x and y stores are
dropped, because the copy of the next cube may be writing them.

The copy of the next cube may write the x and y stores while ``xy_free`` is
1. It is 1 from reset and falls in the cycle of ``copy_ack``, which is the
first cycle of the first pass (the cycle after the one that ``LAST_TIMING``
reports), or the cycle in which it would start with ``PASS_LIMIT`` = 0. It
rises again in these cycles.

- In the first cycle of a final pass that is a z pass.
- In the cycle after the barrier of a final pass that is not a z pass.
- Three cycles after a cut is decided. The cycle after the cut flushes the
  lane buffers and the read-modify-write stages, and the stores are free in
  the cycle after that. A cut in a final z pass therefore takes ``xy_free``
  low for those two cycles.

With ``PASS_LIMIT`` = 0, ``xy_free`` is low only in the cycle of
``copy_ack``. A window that ends while still in its load phase gives back a
finished copy with a ``copy_ack`` in its last cycle, so that the copy of the
next cube can start. It cannot happen in operation, since the load ends near
window cycle 266.

Commit rule
-----------

A flip queue has a head, a commit pointer and a tail. New flips enter at the
tail. At the barrier of a pass the commit pointer moves to the tail, and the
applier of the bank takes flips from the head up to the commit pointer, one
every two cycles. Only committed flips are ever applied. A cut moves the tail
back to the commit pointer, which drops the flips of the cut pass.

Cut rule
--------

Let left = 2,043 - (window cycle), Q_b the committed flips of bank b not yet
applied, U_b the uncommitted flips of bank b, and D = 12 cycles. A running
pass that has not been committed early is cut as soon as

    left < 2 max_b (Q_b + U_b) + D.

After that point the pass could never be committed in time. Q_b + U_b is
the queue's occupancy, with the flip in its output register. A cut drops the
uncommitted flips, stops the update network's writes and ends the passes of
the window. A pass that reaches its barrier uncut is committed, and the rule
guarantees that its flips are applied by the end of the window. With empty
queues the rule cuts a pass that is still running in window cycle 2,033. A
pass held by a queue full of its uncommitted flips, with nothing committed
left, is cut in window cycle 1,683 when the queue stores 175 flips and in
window cycle 1,681 when it stores 176.

The cut acts in two steps. In the cycle of the cut the read steps stop and
the pass's state is cleared. In the next cycle every lane buffer, held
request and read-modify-write stage is flushed, and each queue's tail moves
back to its commit pointer, which also drops a flip that entered in the cycle
of the cut.

Because the rule counts the uncommitted flips, it also covers a pass that
reaches its barrier late. Take a pass that would reach its barrier with 40
cycles left, with no committed flips waiting and 30 new flips for one bank. It
is cut as soon as left falls below 2 x 30 + 12 = 72, well before its barrier,
so the cube leaves with all of a pass's flips or none of them.

D covers the pipeline between the counts and the last write.

- The occupancies are registered and the comparison is registered, so the
  cut acts two cycles after the state it judged. In those cycles left falls
  by two and one bank can take two more flips (four cycles of application),
  which is six cycles.
- After the barrier the commit pointer moves and the applier sees it, which is
  two cycles before the first committed flip is taken.
- The last flip taken has its read and write still to do, which is two more
  cycles.
- Two cycles are kept for the applier's phase (a flip is taken at most every
  other cycle).

A pass that is still running in window cycle 2,042 is cut whatever its state,
including one committed early. This cut is a backstop. The bound of the early
commit is meant to keep such a pass from getting there, and no testbench run
has reached it. If it did, the flips that the pass had already queued would
still be applied while the pass did not count.

Early commit
------------

A flip queue that is full of uncommitted flips stalls the lanes, and the
barrier waits for the lanes, so nothing would move until the cut. In every
cycle in which a flip queue is full and holds uncommitted flips, the running
pass is therefore committed at once if

    left >= 2 (max_b (Q_b + U_b) + R) + S + D,

where R counts the flips that the pass has still to queue and S the read
steps not yet issued. A pass corrects exactly the lines of its axis whose
syndrome had odd parity when it started, one flip each, so R is the number of
those lines less the flips of the pass already queued. Each syndrome store
keeps the count of its lines of odd parity. A load sets it from the parity
bits it writes, each crossing update turns the parity of the line it updates
(every column has bit 6 set), and the count of the pass axis is cleared at
the pass barrier, where every line of odd parity has been corrected. The
count of the pass axis stays constant during the pass.

The right-hand side assumes that every flip still to come goes into the
fullest bank, so it holds for any spread of the corrections over the banks
and the lanes. A lane is granted at most once every three cycles, but it
decodes at most 256 lines of a pass, and 3 x 256 is less than
2 (175 + 256), so no lane can need more cycles than the bound. From the
commit on, the pass's flips are committed as they enter, the appliers free
entries, and the pass is not cut by the cut rule. If the condition does not
hold, the lanes stay stalled. Neither side can then gain on the other,
because left falls by two in the two cycles in which an applier frees an
entry and a stalled flip takes it, so the cut rule ends the pass. That
happens only when 2 (max_b (Q_b + U_b) + R) + S + D exceeds the cycles
left, which needs a badly damaged cube (`Overrun rate`_).

The condition is formed from registered occupancies and counts and is
itself registered, so the commit acts two cycles after the state it judged,
as the cut does. In those cycles flips only move from R into the queues,
which leaves the sum unchanged. For the same reason a pass can be committed
early only from its third cycle on, the first in which the registers hold
its own state rather than the last pass's. A queue that the last pass filled
is then judged again with the new pass's R.

For example, with 16 lanes, take a cube with one error on each of the first
205 x-lines of bank 0 in read order and no other error, a bit-error ratio of
8e-4. Queue 0 is full in window cycle 450 (left = 1,593), when 53 read
steps have been issued and 176 of the pass's flips queued. R is
205 - 176 = 29 and S is 203, so the condition asks for
2 (175 + 29) + 203 + 12 = 623 cycles, and the pass is committed early. It
goes on at the pace of bank 0's applier and reaches its barrier in window
cycle 677, and the cube leaves with all six passes. The testbench's
high-BER run shows both outcomes. Cubes with 1,000 and 1,400 errors fill a
queue, are committed early, and complete six and five passes. A cube with
3,200 errors fills its fullest queue in window cycle 527 with 951 of its
1,644 first-pass corrections still to queue, so the condition asks for
2,416 cycles of the 1,516 left. The condition fails, and the cut rule ends
its first pass in
window cycle 1,681 (left fell below 2 x 176 + 12 = 364 in window cycle
1,680, and the registered comparison acts one cycle later). The cube leaves
with no pass and the overrun flag.

Convergence
-----------

A cube converges when three consecutive completed passes have made no
correction, every flip queue is empty and the appliers are idle. Three passes
with no correction have covered all three axes without changing a syndrome,
so no later pass can correct anything. From then on the remaining passes (up
to P) count as completed, and a cut is not an overrun. Revision A still runs
those passes, which correct nothing. Revision B stops and closes the lane and
queue clock gates until the next window, and gives the same output.

Result
------

The window's result is given with its last cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - field
     - value
   * - passes
     - completed passes, or P once the cube has converged
   * - overrun
     - 1 when fewer than P passes completed and the cube had not converged
   * - converged
     - 1 when the cube converged
   * - recent
     - 1 when any of the last three completed passes made a correction
       (all of them when fewer than three completed)
   * - corrections
     - the corrections of the completed passes (the flips applied),
       saturating at 65,535

The cube leaves with exactly the flips of its completed passes. The reference
model gives the output for any number of completed passes.

Examples with 16 lanes (P = 6).

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 12 10 16

   * - case
     - ``out_passes``
     - overrun
     - converged
     - recent
     - corrections
   * - corrections 461, 52, 0, 0, 0: converged after 5 passes
     - 6
     - 0
     - 1
     - 0
     - 513
   * - ``PASS_LIMIT`` = 4, corrections 461, 52, 0, 0
     - 4
     - 0
     - 0
     - 1
     - 513
   * - badly damaged cube, pass 5 cut, corrections in pass 4
     - 4
     - 1
     - 0
     - 1
     - sum of passes 1 to 4
   * - first pass cut
     - 0
     - 1
     - 0
     - 0
     - 0
   * - ``PASS_LIMIT`` = 0
     - 0
     - 0
     - 0
     - 0
     - 0

With ``PASS_LIMIT`` = 0 the cube passes through undecoded, without an
overrun. The window still takes the copy of the cube's syndromes, so the next
window finds the copy of its own cube.

Reference model
---------------

The reference model (``model/fec3d_model.py``) follows these rules without
timing. It therefore does not apply the cut rule or the early commit and
cannot tell how many passes a cube completes. The testbench takes that count
from ``out_passes`` and checks the output against the model at it. The model
encodes random cubes, adds errors at a given bit-error ratio, and
decodes a cube for any number of completed passes, with the result fields
above. Its command line writes cube files into a folder that the caller
names, with one 128-bit port word as 32 hex digits a line in port order.

.. code-block:: text

   python3 model/fec3d_model.py generate --out DIR --cubes 4 --seed 1 --ber 2e-3
   python3 model/fec3d_model.py decode --input DIR/cube_0000_in.hex --out DIR --completed 3

``generate`` writes, for each cube, its input words (``_in.hex``), the error-free
cube (``_clean.hex``), the decoded output (``_out.hex``) and a summary of the
result (``.txt``), and with ``--all-passes`` the output after every number of
completed passes. ``python3 -m pytest model/tests`` runs its own tests.

Framing errors
==============

``in_valid`` must stay high for the 2,048 words of a cube, starting with
``in_start``. A cycle with ``in_valid`` low inside a cube, or an ``in_start``
before the cube is complete, is a framing error. The partial cube is dropped,
counted in ``FRAMING`` and flagged in ``IRQ_STATUS``, and nothing of it
reaches the output. An ``in_start`` that interrupts a cube begins a new cube
at its word 0. After a gap, words without ``in_start`` are ignored until the
next ``in_start``. Cubes may have any number of idle cycles between them, and
``in_start`` with ``in_valid`` low has no effect.

Clocks and resets
=================

``clk`` (709 ps) drives the core and ``pclk`` (10 ns) the APB registers and
the pclk side of the crossings. The two are asynchronous. Configuration
crosses from ``pclk`` to ``clk`` by a request and acknowledge handshake, and
events and results cross back through Gray-coded counts and a held result
word.

Clock trees
-----------

Every pin of both clock trees, from the port through buffers, inverters and
clock gates to the clock pins of registers and SRAMs, keeps its transition
within 80 ps at every corner, and the SDC of both modes sets that limit on
the clock paths. The figure comes from two things. The cells' timing tables
are characterised at input transitions of 5, 10, 20, 40, 80, 160 and 320 ps,
and 80 ps is the last point before a wide step. Sign-off holds register
clock pins to 60 ps at the typical corner, and on the routed tree a pin's
transition at the slow corner is 1.41 times its typical one (median over
the register clock pins of the layout of commit 5345642, from 1.27 to
1.53), so that bar is about 84 ps at the slow corner. 80 ps keeps the tree
within the densely characterised range and under the typical-corner bar.
The project's own check holds every tree pin to the SDC's limit at each
corner (``make own-checks``). In the own checks beside whole run 25 the
worst pin is 77.6 ps at SS.

Clock gates
-----------

Four unit gates on ``clk`` close whole units while they are idle: the lanes,
the update network with the flip queues, the z former's data registers, and
the output registers. Below them, every flip-queue entry, every lane-buffer
entry (the head and the eight entries behind it) and two registers of each
syndrome bank (the lane read register and the forwarding register) load
through a gate of their own, in a gated register. The flip-queue and
lane-buffer gates sit under the update network's gate, and the syndrome-bank
gates are on ``clk``. With 16 lanes that makes 876 gates (4 + 4 x 176 +
16 x 9 + 12 x 2), and 1,020 with 32 lanes.

A register that loads through its own gate needs no hold multiplexer, and
those multiplexers made up much of the core (`Lane count`_). A gated
register has no reset. Its gate is open during reset, so it simply loads its
input then, and every reader of such a register has a valid flag that the
reset clears.

Every gate is behind one wrapper (an ICG with SE on ``scan_en``) that ORs its
domain's reset into the enable, because synchronous resets would otherwise
never reach flops behind a closed gate.

Resets
------

Both reset inputs are asserted asynchronously and synchronised in each
domain. Inside, every reset is synchronous and active high, because ASAP7
scan flops have no asynchronous reset. Each reset input has a synchroniser on
each clock, so each reset also clears the far side of every crossing that
touches its domain, and the far side is kept cleared until the near side's
reset value has passed through.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - clears
     - leaves
   * - ``rst_n`` alone
     - The whole core, with the cubes in flight (a cube being drained stops
       with ``out_valid`` low), the counts on both sides of their crossings
       and the last result. ``CORE_READY`` is 0 while it lasts.
     - ``CTRL``, ``IRQ_STATUS`` and ``IRQ_ENABLE``. The value of ``CTRL``
       is sent to the core again after the reset, and ``CTRL_BUSY`` stays 1
       until it has arrived.
   * - ``presetn`` alone
     - Every APB register, ``irq``, and both sides of every crossing with
       the counts and the last result. The core's ``PASS_LIMIT`` returns to
       its reset value, on the 4th ``clk`` edge after ``presetn`` falls.
       ``pready`` is 0 while the reset lasts.
     - The decoding of cubes. A window that has started keeps the
       ``PASS_LIMIT`` it sampled, and later windows take the reset value.
       The reset value is sent to the core again after the reset.
   * - both
     - Everything.
     -

A reset raises no event, so it never sets an ``IRQ_STATUS`` bit. No port
accepts a transfer while the logic behind it is in reset. The input port
ignores ``in_valid`` and ``in_start`` while the core is in reset, and the APB
holds ``pready`` low while the APB domain is in reset.

Each reset input must be held low for at least 60 ns (6 ``pclk`` periods),
whether it is asserted alone or together with the other. On each clock a
reset passes a two-stage synchroniser and a two-edge reset pipeline, and two
more edges are kept for the flops behind clock gates and for the far side of
the crossings, so six edges of each clock must see it. Each reset reaches
both domains, so the slower ``pclk`` sets the length. Six ``pclk`` edges span
5 x 10 ns, and one more period covers the reset's phase against the edges, the
synchroniser's metastability window and the skew between the two
synchronisers, which gives 60 ns.

After the release each domain accepts transfers from a fixed edge. Edges are
counted from the first one after the reset input rises. When the input rises
inside the metastability window of that edge, everything below can move one
edge later.

- Core. An ``in_start`` sampled at the 5th ``clk`` edge after ``rst_n``
  rises, or at any later edge, begins a cube. One sampled at the 4th edge or
  earlier is ignored. The synchronised reset falls after the 4th edge, and
  the port's own flag drops a word that was sampled while the reset was
  still high.
- APB. ``pready`` is 0 until the 4th ``pclk`` edge after ``presetn`` rises
  and 1 from then on. An access whose setup phase is sampled at the 4th edge
  completes at the 5th without a wait state, and an access that started
  earlier waits until then.

For example, with ``rst_n`` rising 0.2 ns before a ``clk`` edge, that edge is
the first, the core's reset falls after the 4th edge, and a cube whose
``in_start`` is on the port in the cycle between the 4th and 5th edges is
taken.

The fec3d interface document gives the outcome of a reset during each kind
of crossing transfer (section Requests that meet).

Test and scan
=============

The block has full scan with 32 chains. Chains 0 to 30 are on ``clk`` and
chain 31 is on ``pclk``. No chain mixes clocks, and chains are stitched by
location after the first placement. In shift mode both clocks run at 10 ns,
``scan_en`` is high and opens every clock gate through its SE input, and
``test_mode`` is high. In functional operation both are held low. The scan
ports are on the south edge.

Floorplan
=========

The outline is a 1.6:1 rectangle, long side east-west, at 56% starting
utilisation counting macros and synthesised cells. The macros take
28,524 um^2 (eight of 33.25 x 84 um, two of 16.72 x 84 um and twelve of
8.36 x 33.6 um). The outline was sized from the synthesis at 16 lanes of
commit f06ed72, 85,155 cells of 14,890 um^2. The core for 56% is then about
(28,524 + 14,890) / 0.56 = 77,525 um^2, which whole rows and the M5 pitch
round to 353.376 x 219.240 um (77,474 um^2), and the die with its 2.16 um
margin is 357.696 x 223.560 um (79,967 um^2). The floorplan takes these
numbers as given and does not derive them from the synthesised area, so that
a resynthesis or an ECO cannot move the outline. At RTL freeze synthesis gives
85,626 cells of 14,972 um^2, which the core holds at 56.1% starting
utilisation. The outline record and the project's own checks give that
figure, and the locked limits hold the die area between 79,966 and
79,967 um^2 for both revisions.

Spare cells
-----------

Revision A carries spare cells for the ECOs of revision B and for later
metal-only changes. They go in right after global placement, before the scan
chains are stitched, in clusters. Each cluster has 28 gates and two or three
scan flops.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - gate
     - per cluster
     - use
   * - ``INVx1``
     - 4
     - inversion, and a spare input's polarity
   * - ``BUFx2``
     - 2
     - a repeater on a patched net
   * - ``NAND2x1``, ``NOR2x1``
     - 3 each
     - any two-input function with the inverters
   * - ``AND2x2``, ``OR2x2``
     - 2 each
     - gating an enable or a mask
   * - ``XOR2x1`` (2), ``XNOR2x1`` (1)
     - 3
     - counters and comparators
   * - ``AOI21x1``, ``OAI21x1``
     - 2 each
     - set, clear and hold terms
   * - ``AOI22x1``, ``OAI22x1``, ``AO22x1``
     - 1 each
     - two-way selection (``AO22`` with an inverter is a multiplexer)
   * - ``NAND3x1``, ``NOR3x1``
     - 1 each
     - three-input decodes

All spare gates are LVT, so that a patch on a ``clk`` path is not the slow
stage. Their inputs are tied low through ``TIELOx1`` cells, at most 16 inputs
on one tie cell, and their outputs are left open. The gates and the tie cells
are marked dont_touch, so no repair removes or resizes them. The spare flops
are ``SDFHx1`` with D tied low, and repair may resize them (one is
``SDFHx2`` in the layout of commit 5345642). They are left free for the
clock tree builder, which hangs them on a leaf of their domain's tree like
any other register, and the scan stitching puts them in a chain of that
domain, so they shift with the rest and their QN reaches nothing in
functional mode. An ECO reconnects a spare's pins and keeps its name,
``spare_REGION_N_KINDk``. A gate whose output an ECO replaces is not
removed: its output is left open and its inputs go to the nearest spare tie
net with room, so it becomes a spare of its own type (reclaimed) and the
base layers stay as they were.

The clusters sit where the plan's ECOs work:

- Six clusters with three flops each on ``pclk``, on a ring of 12 um radius
  around the centre of the APB registers, which holds the ``irq`` gate and
  the read multiplexer (ECO b): 168 gates and 18 flops.
- Three clusters with two flops each on ``clk``, on a ring of 10 um around the
  centre of the sequencer and the lane and queue clock gates (ECO a): 84
  gates and 6 flops.
- Eight clusters with two flops each on ``clk`` spread over the cube field
  and the decode field, at (20, 50), (30, 30), (45, 65) and (55, 40) percent
  of the die's width and height in the cube field and at (72, 25), (78, 75),
  (85, 45) and (93, 60) percent in the decode field, each starting at the
  standard cell nearest that point: 224 gates and 16 flops for later
  metal-only ECOs.

That is 476 gates, 40 flops and 74 tie cells, 590 cells in all (0.5% of the
routed cells). ECO b as patched needs 8 flops and about 63 gates on
``pclk``, and ECO a a few gates on ``clk``, so each fits twice over in its
region. On the layout of commit 5345642, ECO a takes 10 gates of the seq
clusters and one of an apb cluster, and ECO b 63 gates and 8 flops of the
apb clusters. The spare list of each revision's hand-off views gives
every spare's place and state.

RTL freeze
----------

The RTL of revision A is frozen at commit 1d28de5, the last commit that
changes ``rtl/``. The layout's own fixes (macro clock buffers, the
``scan_en`` tree, the register files' power grid and the timing ECO stage)
are in the flow. Revision B changes the RTL only through its patches.

Data flows from west to east.

- The west strip holds the input stage and the two arriving-syndrome macros,
  with their pins facing the input logic.
- The cube field runs from about x = 45 um to 233 um in four columns, one per
  bank index, about 47 um apart. Buffer 0 lies along the north edge and
  buffer 1 along the south edge. Each 256x256 macro has its signal pins on
  its west edge (M4), so each faces a channel of about 14 um that holds its
  bank-port logic and flip read-modify-write.
- The band between the two macro rows, 136.1 - 86.2 = 49.9 um less the macro
  halos, holds the z former and the flip appliers around the thermal
  keep-out.
- The decode field, east of the cube field, holds the twelve decode-syndrome
  macros in three axis groups, with the lanes and the update network between
  them and each read-modify-write pipe beside its macro. The flip queues do
  not fit into the band and sit between the cube field and the decode field.
- The east strip holds the output stage. The APB registers sit near the north
  edge.

The chip's thermal sensor takes a 24 x 24 um placement keep-out with an M1 to
M4 blockage, centred at 35% of the width from the west edge and at mid-height,
at (125.2, 111.8) um from the die's lower left corner. It falls into the
band between the macro rows, inside the second bank column.

Pins are placed by edge: the input port on the west edge (130 pins), the
output port on the east edge (135 pins), the APB port, ``irq``, ``pclk`` and
``presetn`` on the north edge, and on the south edge ``clk`` and ``rst_n`` at
the centre with the scan inputs west of them and the scan outputs east.

Signals route on M1 to M7. M8 and M9 carry the power mesh above the lower
straps and rails. The static drop is at most 3% on each rail with 6 mW per
256x256, 3 mW per 256x128 and 2 mW per 128x64. SLVT cells are at most 35% of
the cells. Every register-to-register path that crosses more than about
100 um of the field has a register at each end, and every macro output is
registered beside its macro, except the two read-modify-write loops.

The two loops run from a macro's read data to its own write port in one
cycle: the syndrome update (read data, XOR, forwarding multiplexer, write
data) and the flip on a cube bank (read data, XOR with a one-hot mask, write
multiplexer). With the read time of 240 ps including the 10% derate and 55 ps
of setup, each has about 390 ps for its logic and wires. That figure rests on
the typical-only SRAM views and is an estimate. Its logic therefore sits in
the channel at the macro's pins.

Verification
============

The self-checking testbench (``tb/``) drives the ports, checks every output
cube bit for bit against the reference model at the pass count that the
block reports, and checks the timing of each window against the rules
above. After each cube it reads ``LAST_CUBE``, ``LAST_TIMING`` and
``LAST_END`` (fec3d interface, section Registers) and holds them to the
reference and to those rules. The queue peak must read 0 for a cube in
which no pass of the reference's decoding corrects a bit and for a cube
decoded with ``PASS_LIMIT`` = 0;
the two cubes without errors of ``+test=gaps`` and the ``PASS_LIMIT`` = 0
cube of ``+test=apb`` are such cubes. The testbench's eleven runs are
listed in ``design.json``. The workload run gives the figures that sign-off holds to the goals (cube interval, latency, overruns,
missed iterations, bit-error ratio) and the activity for the power figure.
Sign-off runs the testbench on the RTL and on the synthesised and routed
netlists, and measures coverage and plants mutants.

Mutants that no port shows
--------------------------

Ten mutants of sign-off's draws (default seed and seeds 2 and 3) survive
the testbench because nothing they change can reach a port. They are weaknesses of the mutant check, and the
design keeps the logic they touch.

- The reset value of a syndrome bank's read-pending flag set to 1. The flag
  then loads the bank's lane read register in the first cycle after a core
  reset. No pass runs then, since a pass needs a whole cube and its load,
  and the first lane read of a pass overwrites the register.
- The phase test of a flip applier inverted, so that the applier reports
  itself idle in the cycle of its write instead of the cycle after. Only the
  convergence test reads the idle flag, and convergence also needs three
  passes without a correction after the last flips were committed. Those
  passes take at least 798 cycles with 16 lanes, while a full flip queue is
  applied in 352.
- The load condition of the first-pass-end figure inverted. The value that
  reaches ``LAST_TIMING`` then differs only when the first pass reaches its
  barrier in window cycle 2,041. An uncommitted pass is cut from 12 cycles
  before the window's end, and a pass committed early had at least 350
  cycles left, so no input brings its barrier there.
- The z former's loading flag stuck at 0, so that the flip appliers are held
  off only in the first cycle of the z load. The hold-off is a second guard.
  Every committed flip is applied by the end of the window before, and a cut
  drops the uncommitted ones, so no flip waits while the z former reads.
- A flip applier's ready flag stuck at 1. The queue's head register reloads
  only after the head has stood still for a cycle, so it offers a flip at
  most every other cycle, and the applier is ready again by then. The z
  former's reads never meet a waiting flip.
- The reset of one flip-queue entry's clock gate lost. Entries have no reset
  value, and a slot becomes the head only after a push has written it since
  the reset.
- A lane's write-back flag not cleared by reset or flush. It stays set for
  one cycle after the flush that follows a cut, when the read pipeline that
  gates the write-back, the correction count and the barrier is already
  empty. A core reset lasts longer than that cycle.
- With 16 lanes, one z-store bank also read at even steps. The extra read
  loads the bank's read register one cycle after the lanes have taken the
  odd step's entry, and the next odd read overwrites it.
- An applier's holding condition stuck at 0. This has the same effect as the
  phase test above.
- A flip queue's push not held off by the drop after a cut. The drop still
  sets the tail, the counts and the commit pointer, so the flip only writes
  a free slot past the commit pointer.

One more survivor reaches a port only in a value that this specification
leaves open. With the reset value of the configuration handshake's
taken-request flag inverted, ``CTRL_BUSY`` changes only in the ``pclk``
cycle before a core reset reaches the APB side, where it already depends on
whether an even or odd number of transfers came before.

The testbench has eleven runs. ``+test=last_step`` sends one cube for each
lane whose only error that lane corrects in the last read step of the first
pass, so the first pass of every cube must take exactly 4,096 / ``LANES`` + 11
cycles (267 with 16 lanes).

``+test=rmw_same_entry`` starts with eight flip-queue chases. In each, the
first pass fills the queues with committed flips, and the second pass sends a
burst into them while the appliers take the committed ones, so the tail runs
ahead of the head. Whenever the two are a multiple of 16 slots apart, a flip
enters at the head's offset in another group of slots while the head's own
flip leaves through the first read level. The first-pass count of each queue
sets the distance at which its burst finds the head, and the crossings run
from there until the burst ends or the head reaches the last committed flip.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - chases
     - bursts
     - starting distances (slots)
   * - 1
     - queue 0 alone, 32 flips from plane 9
     - 27
   * - 2 to 5
     - every queue at once, 96 flips from planes 1 to 6, about three in four
       cycles
     - 40, 58, 90 and 122, each queue taking each once
   * - 6 and 7
     - two queues from plane 1 and two from plane 9, 32 flips each, one a
       cycle
     - 12 and about 24
   * - 8
     - every queue at once, as in chases 2 to 5
     - 135

In the bursts of one flip a cycle the distance grows by one slot every two
cycles, and in those that enter every queue at once by one slot in about four.
The last chase takes every tail past 160 slots, but short of the 175 entries
at which a queue takes no more flips, so no lane waits for space. A crossing
at 176 slots cannot happen, because the tail would then stand on the head's
own slot in a full queue.

``make bench-chase`` binds a probe (``tb/fec3d_chase_probe.sv``) into each
flip queue, runs ``+test=rmw_same_entry`` and prints for each queue the
distances at which a push at the head's offset in another group was followed,
in the next cycle, by the reload of the head's committed flip. It fails unless
every queue meets every distance in ``CHASE_DISTANCES`` (16 to 160 by
default), and it also prints each queue's largest head-to-tail distance. The
table below is its result with seed 1, the seed of sign-off's run
(``runs/bench-02-queue-chases.rst``), where the largest distances were 166
to 169 slots. The same bench run
with ``+seed=2`` to ``+seed=8`` met the same distances, with largest distances
of at most 172.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - queue
     - head-to-tail distances met with the head's flip committed
   * - 0
     - 16, 32, 48, 64, 80, 96, 112, 128, 144, 160
   * - 1
     - 16, 32, 48, 64, 80, 96, 112, 128, 144, 160
   * - 2
     - 16, 32, 48, 64, 80, 96, 112, 128, 144, 160
   * - 3
     - 16, 32, 48, 64, 80, 96, 112, 128, 144, 160

``+test=burst`` ends with four cubes whose x and y passes are slowed by
crossing updates that meet one syndrome bank, and whose errors in held
squares (as in ``+test=rmw_same_entry``) only the second x pass can
correct, in the read steps at which the window's end cuts that pass. Flips are then still
entering the queues in the cycle of the cut and in the cycle after it, when
the tails move back. Over the four cubes each queue is offered a flip in that
second cycle.

``+test=overrun`` commits two cubes early, one filling queue 0 and one
filling queue 1, and each sends one flip in the last read step into every
other queue. Each of these flips enters an empty queue already committed, so
all four queues must forward it from the push to the first read level. Seven
more cubes fill queue 0 early in the first pass with few of its flips still
to come, in the first read steps or in later ones, and must be committed
early and keep every pass. One more fills queue 0 at the end of its first
pass and sends 600 second-pass flips into it, and its second pass must be
held and cut in window cycle 1,681, not committed on the first pass's
judgment. The last corrects nothing in its x and y passes and 416 lines in
its z pass, whose queue 0 fills and is committed early with 8 cycles to
spare, so that an odd-line count of the z store that is off by 8 makes the
pass wait for the cut.

Long workload
-------------

``make long-workload`` runs the testbench's workload run with 32 cubes in the
simulator, outside the runs of sign-off, and prints its FIGURE lines. The
testbench takes the cube count from ``+cubes``, which the sign-off run does
not set, so that run keeps its six cubes. The idle gaps of the six-cube run
repeat for every six cubes. ``LONG_WORKLOAD_CUBES`` sets a larger count and
``LONG_WORKLOAD_SEED`` another seed. The target fails unless the run ends
with BENCH PASS, reports no failure and brings out every cube.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - FIGURE (workload, seed 1)
     - 32 cubes
     - 256 cubes
   * - ``cube_interval_cycles``
     - 2,048
     - 2,048
   * - ``latency_cycles``
     - 4,098
     - 4,098
   * - ``overruns``
     - 0
     - 0
   * - ``missed_iterations``
     - 0
     - 0
   * - ``pre_fec_ber_ppm``
     - 2,030.8
     - 2,032.2
   * - ``load_cycles``
     - 266
     - 266
   * - ``first_pass_cycles`` (largest)
     - 289
     - 296
   * - ``passes_end_cycle`` (largest)
     - 1,883
     - 1,892
   * - ``queue_peak`` (largest)
     - 153
     - 153

In the 32-cube run the first pass took 267 to 289 cycles, the queue peaks
were 119 to 153, 15 cubes converged after five passes and 17 after six, and
the last sixth pass ended in window cycle 1,885. The 256-cube run gave 266 to
296 cycles, peaks of 117 to 153, 170 and 86 cubes, and 1,892. The runs took about 10
and 23 seconds (``make long-workload LONG_WORKLOAD_CUBES=256`` for the
second, at commit 8f43074 with the bench's cube-count plusarg). On the RTL
of commit 1d28de5 the 32-cube run gave the same figures in 39 seconds; the
256-cube run was not repeated on it. The timing model at 2e-3 gives a mean first pass
of 274.9 cycles and a 99.99th percentile of 310, so both runs lie inside its
distribution.

Assertions
----------

``tb/fec3d_assertions.sv`` binds white-box assertions into the design's
modules. Sign-off's bench may not reach inside the design (a ``bind`` in a
listed bench file fails its design check, item ``bench/inside``), and its
mutants are planted in a flattened copy of the RTL in which these modules no
longer exist. The assertions are therefore not listed in ``design.json`` and
do not count towards sign-off's mutant figures. ``make bench-assertions``
builds them into every run on revision A's RTL and ``make revision-b-bench``
into every run on revision B's, and a failed assertion is a
bench error, so the run ends with ``BENCH FAIL``.

Each assertion states the invariant that one of the survivors in `Mutants that
no port shows`_ breaks. Each was seen to fail on a copy of the RTL with that
mutant planted by hand in the same instance that sign-off names.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - module
     - assertion
     - survivor that breaks it
   * - ``z_former``
     - every read of the z load is requested with the flip appliers held off
     - loading flag stuck at 0
   * - ``flip_applier``
     - the write phase only follows a read phase of a held flip
     - phase test inverted, holding condition stuck at 0
   * - ``flip_applier``
     - the applier is not ready in the read cycle of a held flip
     - ready flag stuck at 1
   * - ``clock_gate``
     - every gate is open while its domain is in reset
     - reset of a flip-queue entry's gate lost
   * - ``decode_lane``
     - the write-back flag is clear in the cycle after a reset or a flush
     - flag not cleared by reset or flush
   * - ``syndrome_bank``
     - no lane read is pending in the cycle after a reset
     - read-pending reset value 1
   * - ``syndrome_store``
     - with 16 lanes, banks 0 and 1 are read only at even steps, 2 and 3 only
       at odd steps
     - z-store bank read at even steps
   * - ``flip_queue``
     - no entry is written in the cycle of a drop
     - push not held off by the drop
   * - ``config_handshake``
     - the taken-request flag is 0 in the cycle after a core-side reset
     - its reset value inverted
   * - ``decode_sequencer``
     - the window's timing result changes only in the cycle after the window
       closes
     - load condition of the first-pass-end figure inverted

The lane's write-back assertion fails only from a start of all ones (the
start that sign-off's mutant runs use, ``+verilator+rand+reset+1``), because
no run has a correction in the cycle of a flush. The queue's assertion fails
in ``+test=burst``, on each of the four queues.

Revision B's bench adds one assertion: from two cycles after a cube
converges before its last pass until the next window starts, the lane and
network clock-gate enables are low. On revision A's RTL, which runs the
passes after convergence, it fails in the first converged cube of
``+test=workload``. That run prints ``FIGURE idle_stopped_cubes``, the number
of cubes that converged before their last pass and so stopped early (5 of
the 6 cubes), and the assertion counts the same number of stops.

Mutant figures
--------------

Sign-off's mutant check gave these figures. On the current RTL (commit
1d28de5) it drew 30 of 30 over all modules and 17 of 20 in control logic
(1 equivalent each) with the default seed, in whole run 25, and 30 of 30
and 17 of 20 on A+a and revision B (whole runs 26 and 27). The current
bench (commit 8985f3d) gave the same figures with the same survivors in
whole run 28 (revision A) and in the runs of the bench's checks on A+a and
revision B that followed it. The control survivors are the three of the default seed below.
One mutant over all modules, bit 3 of the z store's odd-line count stuck at
1 where it enters the pass axis's multiplexer, asks the early commit of a z
pass for 16 cycles more; the cube of ``+test=overrun`` whose z pass is
committed early by 8 cycles kills it. Seeds 2 and 3 were not drawn on the
current RTL.

The rows below were drawn on the RTL before commit bb95a31. Each is one run
of ``signoff run signoff/fec3d.toml --only bench,mutants,coverage``
(``--seed N`` for the second and third), or of the same command with a
configuration whose design file names revision B's patched copy
(``make revision-b-sources`` writes it beside the copy). The runs of the
default seed, seed 2, the first of seed 3 and revision B's default seed had
the bench of this section without the four cut-in-flight cubes of
``+test=burst``, which were added afterwards. Those cubes come after the
others in their run, so they can only add failures, and every survivor below
changes nothing at the ports. Revision B's seed 3 draw holds one mutant in
the added logic (the ``RECENT`` bit of the unconverged count), which
``+test=converge_late`` catches.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - draw
     - all modules
     - control logic
     - survivors
   * - default seed
     - 30 of 30 (1 equivalent)
     - 17 of 20 (1 equivalent)
     - first-pass-end load condition, read-pending reset value, applier
       phase test
   * - seed 2
     - 29 of 30
     - 20 of 20 (1 equivalent)
     - z former loading flag
   * - seed 3
     - 26 of 30 (1 equivalent)
     - 17 of 20 (2 equivalent, 1 set aside)
     - applier ready flag, flip-queue entry gate reset, lane write-back flag,
       handshake taken-request reset value; in control logic z-store bank
       read at even steps, applier holding condition, push not held off by
       the drop
   * - seed 3, with the cut-in-flight cubes
     - 26 of 30 (1 equivalent)
     - 17 of 20 (2 equivalent, 1 set aside)
     - the same seven
   * - revision B, default seed
     - 30 of 30 (1 equivalent)
     - 17 of 20 (2 equivalent)
     - first-pass-end load condition, read-pending reset value, applier
       phase test
   * - revision B, seed 3
     - 26 of 30 (1 equivalent)
     - 17 of 20 (2 equivalent, 1 set aside)
     - the seven of revision A's seed 3

Coverage was 97.95% of lines (1,051 of 1,073) and 99.26% of branches (404 of
407) in each run on revision A, and 97.96% (1,058 of 1,080) and 99.27% (408
of 411) on revision B, whose added lines are all covered. On the current RTL
whole run 25 covered 98.03% of lines (1,097 of 1,119) and 99.30% of
branches (427 of 430). The eleven runs
took 26 to 31 s together in those runs (``rtl_simulation_s``), and 24.0 to
34.6 s with the cut-in-flight cubes on a shared machine, within the 40 s that
``design.json`` allows. In whole run 28, on a machine that ran its sign-off
about twice as slowly, they took 42 s, which sign-off reports as a note.

With seed 3 the draw over all modules still keeps exactly the 26 of 30 that
the check needs. Every survivor of the three draws is one of those listed in
`Mutants that no port shows`_, and each breaks one of the assertions above.
The kills that rested on narrow cases before now come from the wider runs:
in the seed 3 draw the lane-buffer load of lane 0 is caught by
``+test=gaps``, the first read
level's group address of queue 0 by the chases of ``+test=rmw_same_entry``,
and the push forwarding of queue 2 by the early commits of
``+test=overrun`` (``--only mutants --seed 3`` on the bench of
``runs/bench-02-queue-chases.rst``).

Estimates
=========

The three SRAM types have typical views only. Their timing carries a 10%
derate, and every figure that rests on them is an estimate. That covers the
macro read and setup times above, the read-modify-write budgets, and every
slack or path delay that ends at or starts from a macro pin. The 32-lane
column of the cycle budget is an estimate from the reference model.
The overrun rates at 2e-3 and 2.5e-3 are estimates from the fullest
first-pass bank (`Overrun rate`_), since no overrun came at those BERs in
10,000 cubes. The cycle figures of the timing model rest on the RTL's cycle
behaviour and not on SRAM timing.

The kit gives one set of wire resistance and capacitance, so sign-off's slow
corner (max RC) and fast corner (min RC) carry the same parasitics. Its
corners check reads 266.1 pF of wire capacitance at SS and at FF on revision
A (whole run 25). Every slack at SS and FF therefore varies the cells and
not the wires. A spread of the wires' delay is measured apart from
sign-off, with the net delays alone derated late at SS and early at FF
(``make wire-spread``). The kit states no spread, so 10% is assumed. At
that value, on the layout of commit 5345642, revision A's worst setup slack
at SS goes from +28.8 to +25.2 ps and its worst hold slack at FF from +11.8
to +7.8 ps. At 20% no path fails in functional mode (+21.4 ps of setup at
SS, +1.8 ps of hold at FF).

Revision B
==========

Revision B is revision A with two ECOs. Each is a script on the routed
database of revision A, with the RTL change as a patch, proved equivalent to
the patched RTL. Each ECO adds at most 150 cells and moves or resizes at most
1% of the instances, and new flops go onto existing clock leaves and scan
chains. Both ECOs are metal-only changes: every cell of revision A, fill
included, keeps its place, the patches take spare cells, and a gate whose
output a patch replaces stays where it is with its output cut free and its
inputs tied low, as a reclaimed spare. Revision B therefore uses revision
A's base masks.

The revision field of ``ID`` tells the three layouts that can ship apart.
Revision A reads 0x0A, revision A with ECO a alone (A+a) reads 0x1A, and
revision B reads 0x0B. A+a behaves as revision A at every port and register
and differs only in power, so without its own value a driver or tester could
not tell it from revision A. The value is a constant of the read multiplexer
and changes through metal like the rest of the patch.

Idle stop. Once a cube has converged, revision B stops the passes and closes
the lane and queue clock gates until the next window. The skipped passes count
as completed, so the output, the sideband, the interrupt and every register
but ``ID`` and ``UNCONVERGED`` are the same as in revision A. The convergence
signals (the three-pass correction history and queues empty) already exist in
revision A, so the ECO adds only the stop and the gate enables.

Unconverged count. Revision B counts, in ``UNCONVERGED``, the cubes whose last
three completed passes made a correction (``RECENT`` set), saturating at 255.
While the count is not zero it masks the block's interrupt: ``irq`` stays low.
The ``IRQ_STATUS`` bits still set as in revision A, and they raise ``irq``
again once the count is cleared if they are still set and enabled. Any write
to ``UNCONVERGED`` clears the count, and a count that arrives in the cycle of
that write leaves it at 1. A cube's count is taken no later than its own
``CUBE_DONE`` bit, so a cube with ``RECENT`` set never raises ``irq``, not
even for a cycle.
Like the other counts, either reset clears it.

For example, with ``CUBE_DONE`` enabled, a cube with corrections in its last
three passes sets ``CUBE_DONE`` and makes the count 1, and ``irq`` stays low.
Software reads ``UNCONVERGED`` (1), writes it to clear the count, and ``irq``
rises one ``pclk`` cycle later because ``CUBE_DONE`` is still set.
