===========================
Modillion-VBW specification
===========================

Modillion-VBW is the visibility buffer writer cluster of the render backend. It takes quads from
the raster stage on eight ports, keeps a depth summary for each block of the screen tiles that it
owns, keeps per-sample depth and primitive identifiers for the blocks that need them, and writes
both back to L2 over one AXI4 port. A GPU carries twelve of these clusters.

The cluster is built in ASAP7 at 1.41 GHz as two levels. ``vbw_slice`` is hardened once and placed
eight times, and ``vbw_cluster`` is the top, whose logic outside the slices is the spine
(``u_spine``). Signals are routed on M1 to M6 at both levels, and M7 to M9 carry only the cluster's
power grid. The ports, protocols and registers are specified in *Modillion-VBW ports and registers*,
and the notes for the chip team are in *Modillion-VBW integration notes*.


Cluster and slice
=================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Standard cells (estimate)
     - Cell ceiling in the limits
     - SRAM macros
   * - slice
     - ``vbw_slice``
     - ``u_slice0`` to ``u_slice7``
     - 34,000
     - 68,000
     - 12 (``vbw_sram_256x128``)
   * - cluster
     - ``vbw_cluster``, spine ``u_spine``
     - 1
     - 32,000 in the spine
     - 64,000
     - none in the spine

The spine has three parts. At its north end, eight skid buffers take the raster ports and a
crossbar steers each quad to the slice that owns its tile, down a credit-controlled quad link. At
its south end, a memory arbiter merges the eight slices' memory links onto the AXI4 port, and an
AHB-Lite slave on the fabric clock holds the cluster registers and reaches the core-domain
registers through a four-phase handshake. The reset synchronizers are at the south end too.

Each slice is one pipeline. It contains a summary cache of four banks (one 256x128 macro each,
1,024 block records in all), a refinement cache of eight 256x128 macros side by side (256 entries
of 16 samples), the per-sample lanes, an allocator for refinement entries, an ordering tracker, a
miss unit and its register block. The shader array's 512-bit export bus passes through each slice
in two register stages.

Spine links
-----------

The links between the spine and the slices get one register wherever they pass a slice row, so
no wire spans more than one row in a cycle. The quad link starts at the crossbar at the north end
(its output register is the row-0 stage), and the memory and register links start at the arbiter
and the core registers at the south end. Row 0 is the north row.

.. list-table::
   :header-rows: 1

   * - Link
     - Spine registers each way to a slice in row r
     - Row 0
     - Row 3
   * - quad link and its credits
     - r + 1
     - 1
     - 4
   * - memory link and its credits, register link
     - 4 - r
     - 4
     - 1

The quad credit loop of a row-3 slice, the farthest from the crossbar, is 12 cycles against 16
credits, so the link does not limit a slice. Measured in simulation, 400 quads sent to slices 3 and
7 were taken in 400 cycles. The memory link of a row-0 slice has a credit loop of about 12 cycles
(derived) for its two credits, which is the cause of the slow row write-back listed under Known
weaknesses.


Data formats
============

Quads
-----

A quad is 2x2 pixels at 4x MSAA, so it covers 16 samples. Its 176 bits are laid out as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``x``
     - [15:0]
     - quad column in quads (2 pixels), of which ``x[12:0]`` is used
   * - ``y``
     - [31:16]
     - quad row in quads, of which ``y[12:0]`` is used
   * - ``mask``
     - [47:32]
     - covered samples, bit 4p+s for pixel p and sample s
   * - ``z0``
     - [79:48]
     - depth at the quad's top-left corner, unsigned 32-bit fixed point, smaller is nearer
   * - ``dzdx``
     - [111:80]
     - signed depth gradient per 1/16 pixel along x
   * - ``dzdy``
     - [143:112]
     - signed depth gradient per 1/16 pixel along y
   * - ``prim_id``
     - [175:144]
     - primitive identifier

The screen is at most 16,384 pixels square, so bits 15 to 13 of ``x`` and ``y`` are ignored.
Pixel p is 2*py + px, with pixel 0 at the top left and pixel 3 at the bottom right.

Sample positions and depth
--------------------------

Sample positions are given in 1/16 pixel from the quad's top-left corner. Sample s of pixel p is
at sx = 16*px + 8 + ox(s) and sy = 16*py + 8 + oy(s), with the usual 4x pattern below.

=======  =======  =======
sample   ox       oy
=======  =======  =======
0        -2       -6
1        6        -2
2        -6       2
3        2        6
=======  =======  =======

The sample depth is z0 + dzdx*sx + dzdy*sy, computed exactly in signed arithmetic and then
saturated to the range 0 to 2^32-1. The depth test is strictly less than. From here on the 16
samples of a quad or block are numbered 4p+s, like their mask bits. For example, sample 1 of
pixel 3 sits at (30, 22) and is mask bit 13. With z0 = 0x0010_0000, dzdx = 256 and dzdy = -512 its
depth is 1,048,576 + 7,680 - 11,264 = 0x000F_F200.

The lanes reduce the covered samples to the quad's range, qmin and qmax. A quad with an empty
mask has qmin = 0xFFFF_FFFF and qmax = 0, so it is always rejected, although it can still cause a
fill.

Blocks, tiles and slices
------------------------

A block is the footprint of one quad, so block coordinates are (bx, by) = (x[12:0], y[12:0]) and a
block has 16 samples. A tile is 16x16 blocks (32x32 pixels), with tx = x[12:4] and ty = y[12:4]. A
tile belongs to slice tx[2:0] XOR ty[2:0], which spreads each run of eight tiles along a tile row
over all eight slices and shifts the pattern from one tile row to the next.

Slices 0 to 3 form the west column, north to south, and slice 4+r sits beside slice r in row r of
the east column. For example, the quad at (x, y) = (100, 40) lies in tile (6, 2) and belongs to
slice 6 XOR 2 = 4.

Summary record
--------------

Each block has one 128-bit record.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``min_depth``
     - [31:0]
     - nearest depth of the block's samples
   * - ``max_depth``
     - [63:32]
     - farthest depth of the block's samples (an upper bound once refined)
   * - ``cover_id``
     - [95:64]
     - primitive of all 16 samples while the block is uniform
   * - ``state``
     - [97:96]
     - 0 invalid, 1 uniform, 2 refined, 3 unused
   * - ``dirty``
     - [98]
     - the record (and its row, if refined) differs from L2
   * - ``ref_ptr``
     - [106:99]
     - refinement entry while refined
   * - ``tag``
     - [122:107]
     - block address bits above the cache index
   * - (zero)
     - [127:123]
     -

Cache index and tag
-------------------

The summary cache is direct mapped. The bank is {y[0], x[0]}, the address within the bank (the set)
is {y[4], x[7], y[3:1], x[3:1]} and the tag is {y[12:5], x[12:8], x[6:4]}. Tag, set and bank
together give back all 26 bits of the block coordinates, so a slice needs no slice number. The set
takes ty[0] and tx[3], so the four tiles of a slice that the raster stage visits close together (two
along a tile row and two in the next row) never evict each other. For the quad at (100, 40) the bank
is 0, the set is 0x22 and the tag is 0x106.

Refinement row
--------------

A refined block keeps its 16 samples in one 1,024-bit row. Sample s has its depth in bits
[64s+31:64s] and its identifier in bits [64s+63:64s+32]. Refinement macro m holds row bits
[128m+127:128m], that is samples 2m and 2m+1, so each lane pair sits beside one macro.

L2 layout
---------

L2 holds one 16-byte record per block and one 128-byte row per block. With n = by*8192 + bx, the
record is at ``summary_base + 16*n`` and the row at ``refine_base + 128*n``, and byte k of either
holds bits [8k+7:8k]. L2 keeps record bits [97:0]. The slice writes ``dirty``, ``ref_ptr`` and
``tag`` to L2 as zero, and on a fill it sets the tag from the block address, clears ``dirty`` and
takes ``ref_ptr`` from the allocator. A record whose state in L2 is 0 or 3 is filled as uniform with
min_depth = max_depth = 0xFFFF_FFFF and cover_id 0, so a block in the cache is always valid after
its fill. For the block (100, 40), n = 327,780, the record is at ``summary_base + 0x50_0640`` and
the row at ``refine_base + 0x280_3200``.

Before a frame, software writes the cleared image: every record uniform, with min_depth and
max_depth at the far value and cover_id at the background identifier. The flush command writes
back all dirty records and rows.


Slice pipeline
==============

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``vbw_quad_in``
     - input FIFO of 16 entries and its credits, replay buffer of four entries
   * - ``vbw_range_tree``
     - plane terms, sample depths and the covered range tree (P1 to P6)
   * - ``vbw_order_tracker``
     - cache index compare against the quads in Q2 to Q4
   * - ``vbw_summary_cache``
     - four ``vbw_sram_256x128`` banks, write buffer of ten entries, bypass
   * - ``vbw_refine_cache``
     - eight ``vbw_sram_256x128`` side by side, row registers, ``LANES`` copies of ``vbw_lane``
       (sample depth, depth test, merge)
   * - ``vbw_allocator``
     - 256-bit free map, one-cycle pick of the lowest free entry, owner table
   * - ``vbw_miss_unit``
     - clear sweep, fill, eviction, flush and invalidate, ``mem_`` port
   * - ``vbw_slice_regs``
     - ``reg_`` port, counters, STATUS and COMMAND
   * - ``vbw_export_pipe``
     - two register stages of the export bus

Stages
------

At the slow corner a stage has room for one 32-bit compare and select (about 550 ps of logic in a
0.709 ns period), so each decision is arranged as a single compare. The range tree works out the
quad's covered depth range before the lookup, which turns each outcome into a few range compares.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - pins
     - each input registered once, ``core_rst_n`` included, with x and y turned into tag and
       cache index on the way in
   * - Q0
     - input FIFO, 16 entries of 170 bits, and a credit back whenever a quad leaves it
   * - P1
     - plane terms, base = z0 + 2*dzdx + 2*dzdy and 3, 5 and 7 times each gradient
   * - P2
     - the 16 sample depths in carry-save form, low 32 bits resolved
   * - P3
     - top byte and clamp, beside the first compare level of the range tree, which drops the
       uncovered samples
   * - P4, P5
     - range tree levels 2 and 3
   * - P6
     - range tree level 4, resolved into Q1
   * - Q1
     - ordering tracker, write-buffer reservation, possible-miss hold (the quad comes from the
       replay buffer or from P6)
   * - Q2
     - bank read and write-buffer lookup, repeated in every hold cycle
   * - Q3
     - record from the bypass or the bank
   * - Q4
     - tag check, four range compares, miss decision
   * - Q5
     - outcome, entry pick, row operation issued in an even cycle, new record into the write
       buffer as the quad leaves
   * - Q6
     - row registered (for an allocation, the block's max_depth and cover_id instead), lanes add
       their sample depths
   * - Q7
     - lanes clamp, compare (strictly less) and merge
   * - Q8
     - row write, three cycles after the read

The FIFO entry is 170 bits because x and y are replaced by the 26-bit tag and index. Each sample
sits at 2 + 4j (j from 0 to 7) along each axis, in 1/16 pixel, so a sample depth is the base plus
j times 4*dzdx plus k times 4*dzdy. The odd multiples of P1 with shifts give all j and k.

Row slots
---------

The refinement macros take reads only in even cycles (a parity bit that resets so that the first
cycle is even) and writes three cycles after the read, so all writes fall in odd cycles. A quad
that reads or writes its row and reaches Q5 in an odd cycle waits there one cycle. An allocation
writes its row in the Q8 slot without reading it. For a row operation that starts at t (even):

.. list-table::
   :header-rows: 1

   * -
     - LANES = 16
     - LANES = 8
   * - row read
     - all macros at t
     - macros 0 to 3 at t, 4 to 7 at t+2
   * - row write
     - all macros at t+3
     - macros 0 to 3 at t+3, 4 to 7 at t+5
   * - the quad stays in Q5
     - t
     - t to t+2
   * - quads that touch a row
     - one in two cycles
     - one in four cycles
   * - other quads
     - one a cycle
     - one in two cycles, because P2 takes two cycles with 8 depth units

Here is a per-sample quad A followed at once by a per-sample quad B of another block, at 16 lanes.

=====  ============  ============
cycle  quad A        quad B
=====  ============  ============
t      Q5, row read  Q4
t+1    Q6            Q5, waits
t+2    Q7            Q5, row read
t+3    Q8, write     Q6
t+5                  Q8, write
=====  ============  ============

Stalls
------

A row quad that waits in Q5 for its slot freezes Q1 to Q5. Q1 waits while an older quad of the
same cache index is in Q2 to Q4, while no write-buffer entry is free, and while the quad in Q4
might miss (its record is invalid or its tag differs, or its block is uniform and no entry would be
left after Q5's pick).
The last hold keeps at most four quads between Q1 and Q4, which is what the replay buffer holds.
The P stages and the FIFO stop only when Q1 does not take P6's output, so bubbles in P1 to P6
close up first. During a miss Q1 takes nothing until the miss has been served, and the P stages
fill up behind it.

Write buffer and ordering
-------------------------

New records go to the banks through a write buffer of ten entries. In every cycle it drains up to
two records: of the records for banks 0 and 1 whose bank Q2 is not reading, the one in the lowest
slot, and likewise one for bank 2 or 3. A quad reserves an entry when it leaves Q1 and gives it back
at Q5 if it is rejected or if its record replaces a buffered one, or when a miss flushes it from Q2
to Q4. Q1 waits while no entry is free, so a record is never dropped. A new record takes the lowest
free slot. A record for an index that the buffer already holds replaces that entry, unless the
entry drains in the same cycle.

The size follows from the reservations. At one record-writing quad a cycle, five entries are
always counted, for the quads in Q2 to Q5 and for the record inserted in the cycle before, which
drains at the earliest one cycle after its insert. The other five hold records that wait, either
because Q2 is reading their bank or because a record of the same pair of banks in a lower slot
drains first. In random block order over four banks such waits are short, so five entries make a
wait of Q1 rare, and the two drains empty the buffer faster than one insert a cycle fills it.

Q2 reads the bank and looks up the buffer in the same cycle, and a buffered record wins over the
bank. A quad held in Q2 repeats both in every hold cycle, and no drain goes to the bank that Q2 is
reading, because the macro's read data is valid only in the cycle after a read. A held Q3 keeps
its own copy of the record.

The ordering tracker compares the 10-bit cache index (bank and set) of the quad in Q1 with those
of the quads in Q2 to Q4, and Q1 waits while any of them matches. Comparing the index rather than
the whole block only delays quads that would meet a miss anyway, because two blocks on one index
cannot both hit. A quad in Q5 needs no compare. Its record enters the write buffer as it leaves,
and the younger quad reads its bank in the next cycle at the earliest. The row slots then keep
the younger quad's row read behind the older one's row write at both LANES values.

Summary visibility
------------------

We count from the older quad's last bank read (its last cycle in Q2) to the first bank read of
the same block that returns the older quad's new record. Without contention that read comes in
the cycle after the older quad's last cycle in Q5, and it finds the record in the write buffer.

=======================================================  ======
older quad                                               cycles
=======================================================  ======
record only, either LANES value                          4
touches its row, 16 lanes                                4 or 5
touches its row, 8 lanes                                 6 or 7
=======================================================  ======

The larger figure of each pair is for a quad that waits for the even slot, so the bound is
7 cycles, within the 8 cycles that the requirements allow. Holds caused by other quads lengthen
it: a row quad ahead that waits in Q5, a full write buffer, or a miss. The slice testbench
measures streams of same-block quads and fails a stream that takes more than 8 cycles a quad
(run test=same_bank).


Outcome rules
=============

A quad is decided at Q4 and Q5 from its record, once the record is present and its tag
matches. A uniform block keeps no per-sample depth, so each of its samples counts as
max_depth. The covered samples of the quad are those set in ``mask``, and qdepth(s) is the depth of
sample s.

.. list-table:: Uniform block
   :header-rows: 1

   * - Condition (in order)
     - Outcome
     - New record
   * - qmin >= max_depth
     - reject
     - none
   * - mask = 0xFFFF and qmax < max_depth
     - uniform rewrite
     - min = qmin, max = qmax, cover_id = prim_id, dirty
   * - otherwise
     - allocate an entry and write its row without reading it
     - refined, ref_ptr = entry, min = qmin, max and cover_id kept, dirty

On an allocation, sample s of the new row is (qdepth(s), prim_id) if it is covered and qdepth(s) <
max_depth, and (max_depth, cover_id) otherwise. Note that qmin < max_depth here, so the new min is
exact.

.. list-table:: Refined block
   :header-rows: 1

   * - Condition (in order)
     - Outcome
     - New record
   * - qmin >= max_depth
     - reject
     - none
   * - mask = 0xFFFF and qmax < min_depth
     - collapse, the entry is freed
     - uniform, min = qmin, max = qmax, cover_id = prim_id, dirty
   * - otherwise
     - per-sample: read the row, merge, write the row
     - min = min(min_depth, qmin), max kept, dirty (set even if no sample passed)

On the per-sample path, sample s becomes (qdepth(s), prim_id) if it is covered and qdepth(s) is
less than the row's depth for s. An invalid record or a tag mismatch is a miss. The quad is then
replayed after the fill and decided by the rules above.

Each new record is known at Q5, and no tree follows the merge. That is what keeps the stages to
one compare each, and it costs two approximations, which we describe next.

Uniform blocks
--------------

Treating all samples of a uniform block as max_depth is the one place where the answer can differ
from an exact per-sample buffer. It differs only where a later quad's depth at a sample lies
between the earlier primitive's depth there and the block's max_depth. The exact buffer keeps
the earlier primitive at such a sample, and this design shows the later one.

For example, primitive A covers a block with depths from 100 (sample 0) to 200, so the block is
uniform with min 100 and max 200. Primitive B then covers only sample 0, at depth 150. An exact
buffer keeps A at sample 0, because 150 is not less than 100. Here B is compared with 200 and
passes, so the block is refined with (150, B) at sample 0 and (200, A) at the other 15 samples. The
same holds for a uniform rewrite, where a quad that covers the block and lies in front of
max_depth replaces the whole block.

The difference is bounded, and no sample is ever wrong in the following sense:

* A sample only shows a primitive that covers it (or the background identifier).
* A sample's stored depth is never nearer than the exact buffer's depth for it, so any sample
  that an exact buffer would accept is accepted here too.
* A primitive replaces another at a sample only if it is in front of the block's max_depth, so
  where the answer differs, the two surfaces overlap in depth within that block.

Refined blocks
--------------

On the per-sample path min_depth stays exact. If the sample that gives qmin passes, qmin is the new
minimum, and if it fails, qmin is already at or behind the row's minimum. Max_depth is kept as it
was, so it becomes an upper bound. Its effect is only on speed and traffic. A quad whose qmin lies
between the row's true maximum and the recorded max_depth is not rejected at Q4. It takes the
per-sample path instead, fails on all samples against the row, writes the row unchanged and marks
the record dirty, which can cost one write-back of unchanged data. The answer is the same as with an
exact max_depth.


Throughput
==========

The rates follow from the row slots (see the table under Row slots) and from the summary banks.
At LANES = 16 a slice takes one quad a cycle while its quads spread over the four summary banks,
as in raster order or in random order over a tile's blocks, and one in two cycles when all quads
touch their rows. Allocations write a row, so they too go at most one in two cycles. A collapse
frees its entry at Q5 without touching the row.

The condition on the banks comes from their single port. Every quad reads its bank in Q2, and a
quad that writes its record writes the same bank later, through the write buffer. A stream of
record-writing quads whose blocks all fall in one bank therefore needs two accesses of that bank
a quad, and runs at about 500 quads per 1,000 cycles. It goes faster only where a record replaces
one of the same block still in the buffer, which needs no bank write of its own. In random order
over banks 0 and 2, a record drains only while Q2 reads the other bank or no bank, and the rate
lies between the two. Over banks 0 and 1, which share a drain, it is lower still.

The cluster testbench reports the quads accepted per 1,000 cycles, as the least over the eight
slices. ``quads_per_kcycle`` is the least of the sustained summary phase (rotating over the four
banks, with rejects) and a phase of uniform rewrites in random order over a tile's 256 blocks (a
fresh shuffle of the 256 for every 256 quads, counted over 2,400 cycles after the first 200), and
``refine_quads_per_kcycle`` is that of the peak phase. The goals are 990 and 490. The bench also
prints the rate of the same stream over banks 0 and 2 (the 128 blocks of even x) and on bank 0
(its 64 blocks), which have no goal.

============================================  ======================
stream                                        quads per 1,000 cycles
============================================  ======================
four banks in turn, 30% rejects               998
uniform rewrites, random order, four banks    999
uniform rewrites, random order, banks 0, 2    883
uniform rewrites, random order, bank 0        522
============================================  ======================

The figures are the least over the slices in the cluster testbench's workload run (seed 1).

LANES values
------------

We set ``LANES`` to 16. Trial synthesis (LVT cells at the slow corner, with the 12 SRAM macros)
gives the following slice sizes against the estimate of 34,000 cells.

=====  =========  =========  =================================================
LANES  cells      registers  ceiling in quads per 1,000 cycles (summary, peak)
=====  =========  =========  =================================================
16     50,903     17,436     1,000 and 500
8      44,683     16,437     500 and 250
=====  =========  =========  =================================================

Both values exceed the estimate. LANES = 8 comes nearer to it, but it cannot reach the throughput
goals, so 16 is the setting. These counts come from trial synthesis and not from the flow's
synthesis run.

Only 8 and 16 are accepted. A count between them (12, say) still needs two passes over the 16
samples, so it saves no cycle over 8. It would also split the lane pairs of the macros across the
passes, so the half-row slots would no longer line up with the passes. Any other value stops
elaboration with an error. This narrows the requirements' range of 8 to 16 to its two ends, and
that requirement stands open as written.


Ordering
========

Quads on one raster port keep their order, and the order among ports is free. The crossbar
arbitrates per slice, round robin over the ports that have a quad for it. Within a slice the
ordering tracker keeps quads of one cache index in arrival order. The raster stage must keep the
quads of a tile on one port, because the answer at a sample depends on the order of two quads of
one block (for equal depths the first one wins, and the approximations above depend on order too).


Misses
======

Misses block the slice. Q4 declares a miss when the record is invalid or its tag differs, and when
the quad would allocate and no entry would be left after the pick that Q5 makes in the same cycle
(a collapse at Q5 in that cycle is not counted). The miss flushes Q1 to Q4, and the quads in Q2 to
Q4 give back their write-buffer reservations (the quad in Q1 has none yet). Once the miss has been served, those quads come again from the replay
buffer in their order.

Tag miss
--------

The miss unit serves a tag miss in these steps.

#. Wait until Q5, the row stages and the write buffer are empty.
#. Read the record at the index, which is the victim.
#. If the victim is dirty, write back its record (one beat) and then, if it is refined, its row
   (eight beats).
#. If the victim is refined, free its entry.
#. Read the new record. If it is refined in L2, take an entry (evicting first if none is free)
   and read the row, with beat k going to macro k.
#. Write the new record into the bank with ``dirty`` clear.
#. Wait for all write responses.

Because the pipeline is empty when the victim goes, no quad in flight can name it. A later fill of
the same block cannot overtake the write-back, because the miss ends only on its last write
response. A slice has at most one read outstanding. The values filled for a record in state 0 or 3
are given under L2 layout.

No free entry
-------------

The miss unit first waits, as for a tag miss, until Q5, the row stages and the write buffer are
empty, and then checks the free map again. If an entry has become free in the meantime, it
does nothing and the quads replay. Otherwise it evicts a refined block. The victim entry comes
from a rotating pointer, which is 0 after reset and moves on by one at each eviction, and the
owner table gives the record that holds it. That record is written back if dirty (record, then
row), rewritten in the cache as all zeros, which is invalid, and its entry is freed. The next
quad of that block misses and fills again from L2. A tag miss whose fill brings a refined record
and finds no free entry evicts the same way first.


Commands
========

Software writes the cluster's COMMAND register to flush (write back dirty records and rows, clear
``dirty`` and keep the contents) or to invalidate (the same write-back, then all records invalid
and all entries free). The spine sets STATUS bit 0 and lowers ``quad_ready``, and quads taken
before ``quad_ready`` fell are drained and written back with the rest. Once its skid buffers are
empty and the credits of all slices are home, the spine writes COMMAND into all eight slices at
once and waits for their answers. After the last answer it drops its hold, which clears STATUS
bit 0 and raises ``quad_ready`` again. The north end's idle flag takes a few cycles to fall after
that, so a command written just after another one waits for it and then runs as usual. The cycle
counts are in *Modillion-VBW ports and registers*, section Cluster registers.

A slice starts the command when its FIFO and pipeline are empty and its clear after reset is done,
and it pops nothing from the FIFO while the command runs. Like a miss, the sweep first waits until
Q5, the row stages and the write buffer are empty. The sweep visits sets 0 to 255, with
banks 0 to 3 inside each set. A flush writes back each valid dirty record, with its row if it is
refined, and stores the record again with ``dirty`` clear. An invalidate writes back in the same
way, writes each valid record as zero and at the end frees all entries. The slice answers after
the last write response.


Register handshake
==================

Core-domain registers, the slice registers included, are reached from the AHB-Lite slave through
a four-phase handshake. The fabric side loads the address, direction and write data into its
payload registers one fabric cycle before it raises the request. The core side synchronizes the
request, takes it on its rising edge, and raises its acknowledge when the access is done (at once
for a spine register, and after the slice has answered for a slice register). The acknowledge
stays high until the request falls. The core also returns a busy flag that covers the whole core
access, including the round trip up the register link. The payload registers have no reset, and
the rules that protect them are given under Resets.


Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous at the pins. Each is
synchronized in the spine and then used synchronously, because the ASAP7 scan flops have no
asynchronous reset.

Core reset
----------

The synchronized pin is stretched so that the spine's reset lasts at least 16 core cycles. A
shorter reset could leave stale quads and credits in the links. The pin must be low for at least
4 core cycles, so that the spine is in reset before L2, which shares the pin, leaves it. The spine's reset asserts on the 3rd core edge after the pin falls and
releases on the 19th edge after it rises. It runs up the spine through one register per slice
row, and each slice registers it once more at its pin, so the rows follow the spine by these
delays, both when the reset asserts and when it releases.

=============================================  ==================
logic                                          after the spine
=============================================  ==================
spine, south end                               0 cycles
slices of row 3 (``u_slice3``, ``u_slice7``)   2 cycles
slices of row 2 (``u_slice2``, ``u_slice6``)   3 cycles
slices of row 1 (``u_slice1``, ``u_slice5``)   4 cycles
spine, north end (skid buffers, crossbar)      4 cycles
slices of row 0 (``u_slice0``, ``u_slice4``)   5 cycles
=============================================  ==================

A core reset alone does the following.

* ``quad_ready`` falls on the 7th core edge after the pin falls, from a register in each skid
  buffer that follows the reset one row south, so it is low before the buffer enters reset. Quads taken until then are lost with the rest of the traffic. It stays 0 until all
  slices have returned their initial credits.
* Quads in flight, misses and write-backs are lost, and the cached records with them. The AXI4
  port returns to idle, and its L2 side shares the reset as ARESETn. The edges of ``axi_bready``
  and ``axi_rready`` are given in *Modillion-VBW ports and registers*, section AXI4 usage.
  ``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid`` are 0 while the pin is low, forced by the
  pin itself, because their registers reset only with the spine.
* Core-domain registers and counters return to their reset values.
* Each slice writes zeros (invalid) to all 256 addresses of its four banks, the banks in parallel,
  and only then returns its 16 initial credits, one a cycle. Measured in simulation, a slice that
  samples its pin high at core edge n has its first credit sampled at edge n + 258. A command is
  held off until all slices have finished. Without the clear, a stale refined record could merge
  into an entry that the fresh free map hands out again.
* The row slot parity restarts, so the first cycle after the reset is even.
* The flag that tells the fabric side that the core is in reset falls on the 27th core edge after
  the pin rises, 8 cycles after the spine leaves reset, which is at least 8 fabric cycles after
  the pin's synchronizer releases. AHB accesses to core-domain registers that are open across the
  reset, or start while the flag is up, end with ERROR. The fabric-domain registers keep working.
* The export bus keeps its 8-cycle latency, because its pipe has no reset.

From these figures, a row-0 slice leaves reset 24 cycles after the pin rises and returns its last
credit 258 + 15 cycles later, and a row-3 slice is about as late because its credits pass four
link registers. So ``quad_ready`` rises about 300 core cycles (213 ns) after ``core_rst_n`` rises.
This figure is derived, not measured.

The core side of the register handshake resets its request synchronizer and its previous-request
register to 1, so a request left high across a core reset is never taken as new.

Fabric reset
------------

A fabric reset alone resets the AHB-Lite slave and the fabric-domain registers and leaves the
core's configuration and traffic untouched. While the pin is low, ``ahb_hreadyout`` is 1 and
``ahb_hresp`` 0, both forced by the pin itself. From the pin's release until the slave's
synchronized reset has ended, ``ahb_hreadyout`` is 0, so an access presented in the first cycle
after the release is extended and then taken.

The fabric side's acknowledge, busy and core-reset synchronizers reset to 1, so the slave leaves
reset as if the core were busy. It loads the payload registers again only after the synchronized
busy and acknowledge have both been low for 4 consecutive fabric cycles, which covers the core's
request synchronizer and the busy flag on its way back. That permission then holds until the next
fabric reset. So a core access that was open at the reset finishes in the core undisturbed, and
the first core-register access after the reset waits for it.


Protocol models
===============

Two Murphi models were checked before the slice RTL was settled, at the smallest sizes at which
requests collide (``make model``, outside CI; see the models' own notes for sizes and run times).
The miss model has two slices with two blocks each on one cache index, the spine's burst grant and
an L2 that serves reads in any order against pending writes. It checks that at most one dirty copy
of a record or row exists, that every fill returns current data, that no write-back is lost, that
no fill is served while a write-back of its block is pending, and that the cluster can always
return to quiet. The pipeline model steps Q1 to Q8 cycle by cycle with the tracker, the write
buffer (three entries in the model), the held bank read, the row slots, one or two refinement
entries, the replay buffer and the miss unit. It checks data and order per block, entry ownership,
the visibility bound and progress.

Both pass with the rules above. Each of five rules, broken on purpose, gives its own
counterexample: the miss ending before its write responses, a single bank read in Q2, no
ordering tracker, a buffer probe that returns the older of two records, and a refined fill that
finds no free entry. The last one is a case the first plan did not cover. A tag miss whose victim
is uniform frees no entry, yet the block being filled can be refined in L2. The miss unit therefore
evicts the entry at its rotating pointer before it takes one for the fill (the model evicts the
lowest used entry, which is an equally valid choice for what it checks). Each counterexample is a
directed case of the slice bench.

The models leave out depth values (the outcome at Q4 is chosen freely), the P stages and the
input FIFO, commands and reset in the pipeline model, banks beyond the first, and the staggered
half-row schedule of 8 lanes, which no model covers.


Registers
=========

The cluster registers, the slice registers and their reset values are in
*Modillion-VBW ports and registers*, sections Cluster registers and Slice registers.


Floorplan
=========

Slice outline
-------------

The outline follows from 63% starting utilization (cell and macro area over core area) and a
rectangle 1.6 times as tall as it is wide. We start from the cell estimate, at an average of about
0.162 um2 a cell (a cell about 0.6 um wide in the 0.27 um row, which is what a datapath with about
a fifth of its cells as scan flops gives). The measured synthesis area replaces this estimate at
the first synthesis.

=====================================  ==============================================
item                                   value
=====================================  ==============================================
standard cells                         34,000 x 0.162 um2 = 5,508 um2
macros                                 12 x 16.72 um x 84 um = 16,854 um2
core area at 63%                       (5,508 + 16,854) / 0.63 = 35,495 um2
core width                             sqrt(35,495 / 1.6) = 149.0 um (whole sites)
core height                            1.6 x 149.0 = 238.4 um, 238.7 um in row pairs
die                                    core and two rows (0.54 um) each side, 150.1 x 239.8 um
cell density outside the macros        5,508 / (35,495 - 16,854) = 30%
=====================================  ==============================================

The core height is a whole number of row pairs, so that both edges end on a VSS rail. At RTL
freeze the floorplan script computed these figures from the synthesized netlist (8,631 um2 of
cells), which gave a core of 159.03 by 254.88 um. The die-area goal holds that outline, so the
script now keeps it, and a later netlist changes only the starting utilization (63.6% with the
ten-entry write buffer), which the floorplan check holds within one point of 63%. The master has
its spine-facing edge to the east.

Macro placement
---------------

The 12 macros stand in two rows of six, one row along the north edge and one along the south edge,
with the lanes and row registers in the band between them. Each row holds four refinement macros
in the west and two summary macros in the east, and the export corridor runs north to south
between the two groups. The macro has all its pins on one edge (on M4) and blocks M1 to M4, so
macros face each other in pairs across pin channels, and their row wires leave the channel on M5
and M6 over the macros. Macro backs face the west boundary, each other, the corridor and the port
logic. In each pair the west macro is mirrored about the y axis, and the south row is mirrored
about the x axis as well, which puts the read data pins of both rows toward the middle band. That
band carries the 1,024-bit row to all lanes and back and is the region of highest current.

::

   north edge: exp_in pins and first export stage in the corridor
   +----------------------------------------------------------------------+
   | R> ch <R R> ch <R |  export  | S> ch <S | port logic: input FIFO,  |
   |-------------------| corridor |----------| ordering tracker, miss   | spine-
   | lanes, row registers, range tree         | unit, registers          | facing
   |-------------------|  M3, M5  |----------|                          | edge
   | R> ch <R R> ch <R |          | S> ch <S |                          | (east)
   +----------------------------------------------------------------------+
   south edge: exp_out pins and second export stage in the corridor

   R refinement macro, S summary macro, > and < the pin edge, ch pin channel

A macro row is 6 x 16.72 = 100.3 um of macros in 149 um, which leaves 48.7 um. That width is
shared out as follows.

=======================================  ==========
item                                     width
=======================================  ==========
three pin channels of 6 um               18 um
export corridor                          15.8 um
port logic and halos                     14.9 um
=======================================  ==========

The port logic keeps at least 8 um of that after the 1 um halos at the macro backs. The corridor
carries 513 wires (512 data and valid) on M3 and M5. Three M3 tracks in four (0.036 um pitch) and
two M5 tracks in three (0.048 um pitch) give 34.7 wires per um, so 513 wires need 14.8 um, and the
pins keep 0.5 um from each macro. On M5 alone the corridor would need 33 um, which the row cannot
spare. The tracks without a pin carry the corridor's supply columns (see *Power grid and IR
drop*) and the router's own wires, and cells may use the corridor at low density. The
export wires cross the M4 and M6 wires between the port logic and the lanes at right angles. The
budget is checked at the first placement, and the channel widths are then taken from its
congestion map.

Every export pin has a buffer (BUFx4f) in the rows at its own end of the corridor. The 513 buffers
of each edge are laid out in pin order over 43 rows, each as near under its pin as the taps allow,
which takes a band of 11.88 um at each end, and each stage region stands just inside its band. The
wire from one slice to the next then runs from buffer to buffer across the 10 um channel, and the
stage registers' long wires stay inside the slice, where its own repair sees them. In the slice's
timing view (slice-f13) an exp_in pin presents 0.8 to 4.6 fF and takes up to 144.7 ps of slew,
against 17.0 fF and 79.8 ps without the buffers (slice-f12).

Slice pins
----------

The quad, memory and register ports, the clock, the reset and scan are on the spine-facing edge.
They are about 550 pins (178 for the quad link, 290 for the memory link, 72 for the register link
and 11 for clock, reset and scan). They stand on M4 at a 0.192 um pitch (one track in four) in
groups centred on the middle band, which takes about 126 um of the 239 um edge. The export bus
enters on the north edge and leaves on the south edge, in the same bit order and at the same x
positions, on M3 and M5 in the corridor.

Cluster outline
---------------

The cluster has two columns of four slices with the spine between them. The west column
(``u_slice0`` to ``u_slice3``, north to south) is placed R0 and the east column (``u_slice4`` to
``u_slice7``) MY, so all slices face the spine and each column's export bus lines up pin for pin.
Plain channels between slices in a column are 10 um (the specification allows at most 12 um).

The spine's width is set by the links that run along it. Between rows 2 and 3 it carries the
memory links of six slices (6 x 290 wires), the quad links of two (2 x 178) and about 240 wires of
the register link, about 2,300 in all. At half of the M3 and M5 tracks (24 wires per um) that is
96 um, so we take 100 um.

=======================================  ==============================================
item                                     value
=======================================  ==============================================
width                                    2.05 + 160.1 + 100 + 160.1 + 2.05 = 424.3 um
height                                   5.13 + 8.1 + 4 x 256.0 + 3 x 10 + 8.1 + 5.13 = 1,080.3 um, 1,080.5 in whole rows
area                                     0.46 mm2
spine                                    100 um wide, full height
link register spacing                    one stage per row, 250 um
=======================================  ==============================================

The spine's cells keep 2 um from the slices, so the channels stay free of cells. An 8.1 um band of
rows runs across the core above the north slices and below the south slices. It holds a buffer for
every port that switches, so no port meets logic or a slice pin directly, and the export ports'
buffers stand there, right over each column's corridor. M5 straps are kept off the corridor within
the bands, since the export bus runs straight down to the slices on M3 and M5 there, and the rows
over the corridor take their supply along the rails from the straps beside it. The 5 um margins at
the north and south edges let the export bus and the spine's pins reach the die edge. The quad ports
enter at the north end over the spine, the export bus at the north and south ends over each column's
corridor, and AXI4, AHB-Lite, the fabric clock, resets and scan at the south end over the spine.
``core_clk`` enters on the west edge in the middle channel (section Clock distribution).


Clocks and modes
================

==============  ==================================  ==========  ================================
clock           mode func                           mode shift  drives
==============  ==================================  ==========  ================================
``core_clk``    0.709 ns (1.41 GHz)                 10 ns       slices, spine datapath, AXI4
``fabric_clk``  2.0 ns, asynchronous to core_clk    10 ns       AHB-Lite slave, fabric registers
==============  ==================================  ==========  ================================

The clock targets hold at SS (0.63 V, 100 C). Setup and hold are signed off in every mode at the
slow and fast corners, with 5% OCV and an uncertainty of 21 ps for setup and 8 ps for hold. In
``shift``, ``scan_en`` is held at 1 and both clocks run at 100 MHz. The two clocks are asynchronous,
and only the synchronizers and the handshake cross between them.

The SRAM macros' clock pins may be clocked ahead of the register tree, which meets the macros' 50 ps
hold without delay chains and gives their read path (218 ps clock to output in the typical-only
macro model) a little more time. Flat timing across both levels is run at every corner.

Clock distribution
------------------

Every port budget counts from the mean clock arrival at the registers, and a port path's reference
register shares no clock path with the register at the other end. The 5% derates therefore cost
about a tenth of the mean arrival on every port path at SS, and hold repair at FF of the same window
puts buffers on every input path. So the clock's insertion delay is a timing budget of its own, and
we aim at a mean register arrival of at most 500 ps at SS at the cluster. The first layout, whose
tree was the tree builder's own from a pin on the south edge, clocked the spine's registers about
815 ps deep, 1.15 periods.

``core_clk`` enters on the west edge in the middle channel, between the second and third rows of
slices (y = 540.4 um), on M6. That is as close as an edge gets to the middle of the eight slice clock
pins, which stand on the slices' spine-facing edges 152.7 um above each slice's south edge. The
trunk is an H-tree of ``BUFx16f`` SLVT buffers on computed points, built by script, and every slice
pin is 686 um of wire from the clock pin, where the farthest was about 1 mm from the south edge.
``fabric_clk`` stays at the south end beside the AHB-Lite slave, which is its only load.

==============  ============================  ===============================================
node            place (um)                    drives
==============  ============================  ===============================================
entry           165.2, 540.4                  the centre, 72 um away (no rows in the channel)
centre          212.2, 565.1                  two pair nodes, 266 um each, a repeater halfway
pair nodes      212.2, 831.1 and 299.2        the taps of two rows, 133 um each
row taps        212.2, at each row's pins     slice tap: both slice pins, 50 um either side
                (964.1, 698.1, 432.2, 166.2)  spine tap: the spine's registers and gates nearest
                                              that row
==============  ============================  ===============================================

The trunk's wires are 0.12 um wide on M4 and M5 and 0.16 um on M6, the next widths that the layers'
width tables allow, at twice the spacing. That cuts M5's 19.3 ohm/um to about 3.9. The tree builder
builds only the spine taps' trees and the gated branches behind them. Each spine tap then takes
clock buffers in front of it until the middle of its registers' arrivals at SS is nearest the
slices' registers, which lie the slice's own insertion delay (from its slow timing view) behind the
slice pin, and a slice pin may take one more buffer to meet the spine's mean. On one net with the
slice pins, the tree builder had delayed the spine's leaves about 50 ps past the slices' registers.

The slice's own tree uses SLVT clock buffers and ``ICGx2`` SLVT clock gates. That takes its
insertion delay in the slow view from 258.5 ps to about 195 ps (165 ps to the earliest register,
225 ps to the latest) for about 2% more SLVT cells, well inside the 28% share.

The expected arrivals at SS follow from about 40 ps for each trunk stage with its wide wire, and
about 45 ps from the clock pin to the entry buffer, where the specified ``BUFx4`` driver charges
165 um of M6 (about 35 fF).

================================================  ==========  ==========
step                                              first tree  trunk
================================================  ==========  ==========
clock pin to the slice pins                       about 550   about 250
slice pin to the middle of the slice's registers  258.5       195
mean register arrival                             815         about 445
derate cost on a port path (10% of the mean)      about 80    about 45
hold window at FF (mean about 0.6 of SS's)        about 50    about 27
================================================  ==========  ==========

With 8 ps of hold uncertainty, an input path needs about 35 ps of delay at FF, about 70 ps of hold
buffers at SS, where the first tree put 150 to 300 ps on them. On the routed cluster-f7 the flat
timing reads a mean register arrival of 466.0 ps at SS over both levels, the slice's slow view
195.5 ps from pin to registers, and hold buffers fell from 36,700 to 9,468 in the spine and from
20,722 to 9,379 in each slice (with the scan order by clock leaf under Test). With buffers at the
slice's export pins (cluster-f8 with slice-f13) the mean is 487.5 ps, since the slice's view now
reads 221.0 ps from pin to registers. The clock pin's place and the
insertion delay are part of the hand-off (*Modillion-VBW integration notes*, section Clocks and
resets).

Port budgets
------------

Budgets are the outside share of the period, and all input and output budgets start from 0 ns
for hold. Drivers are ``BUFx4_ASAP7_75t_L`` and loads 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside share
     - Left inside
   * - ``quad_*`` (the raster stage abuts)
     - core_clk
     - 40% in and out
     - 425 ps
   * - ``axi_*``
     - core_clk
     - 50% in and out
     - 354 ps
   * - ``exp_*``
     - core_clk
     - 45% in and out
     - 390 ps
   * - ``ahb_*``
     - fabric_clk
     - 50% in and out
     - 1.0 ns
   * - all ports in ``shift``
     - both
     - 50% of 10 ns
     - 5 ns
   * - slice ports
     - core_clk
     - 50% in and out
     - 354 ps

Each slice port is registered next to its pin, so an input path is wire and setup and an output
path is clock to output and wire, and 50% each way is ample. The flat timing at the cluster
confirms it.


Power grid and IR drop
======================

The slice grid has M1 and M2 rails, M5 straps that also reach the macros' M4 rails, and M6 straps
that are the slice's power pins. The cluster adds M7 straps onto the slices' M6 pins, M8, and M9
straps under the bump columns. Bumps are on a 50 um grid over the whole cluster, with columns
alternating between VDD and VSS, and each bump feeds five 1.6 um M9 straps of its net over its
landing pad. Each net's bump columns stand 100 um apart, so a slice's current crosses up to 50 um
sideways, and M8 is the only upper layer that runs that way. The grid is therefore not centred on
the die. Its offset puts a column of each net as near as it can to the middle of both slice
columns, whose M6 pins carry the slice's current: 9 columns of 21 (189 bumps) from x = 12.19 um,
VDD first, leave the middles 19.9 um from the nearest VSS column and 30.1 um from the nearest VDD
column, where a centred grid of 8 columns left 45 um. M8 therefore takes its widest wire, 2 um every 6 um for each net, and M7 pairs
of 0.544 um stand every 2.7 um, so that 59 M7 straps land on every slice pin. The strap sizes come
from static IR analyses of the grid stage with each slice at its own run's peak power.

Elsewhere in the slice a VSS and VDD pair of 0.12 um M5 straps repeats every 2.16 um, and every
strap meets each rail of its net with a via stack. Two parts of the slice need a grid of their own.
In the export corridor the bus takes most of M3 and M5, and a pair with its via stacks blocks about
1 um of bus tracks, so it cannot repeat at that pitch. The corridor has narrow M5 columns instead
(0.024 um, one track), VSS and VDD in turn every 0.288 um, on M5 tracks that an M3 track lines up
with. Each column meets every rail of its net with a single-cut stack that takes one track of each
layer, so a corridor rail is fed every 0.576 um. The export pins keep off these tracks. The rows of
a pin channel are only 4 um long between the macro halos, and pairs at the 2.16 um pitch can miss
their ends, so each channel has a pair at both ends and one at the middle of its rows.

Peak power is taken from the workload's own cycle-by-cycle activity in its worst window, not from
an averaged toggle rate. In the peak phase every slice takes partly covered quads into refined
blocks, so a full refinement row is read or written every cycle, while the export bus toggles at
50%. The testbench prints the window as ``peak_from_ns`` and ``peak_to_ns``.

The estimates below are the plan's, before any power run.

=======================================  ==========================================
item                                     estimate at peak
=======================================  ==========================================
SRAM, one slice                          48 mW (12 macros at 4 mW, all taken as accessed every cycle)
logic, one slice                         30 mW
slice density                            78 mW / (150.1 x 239.8 um) = 2.2 W/mm2
spine                                    40 mW
cluster                                  8 x 78 + 40 = 664 mW, about 0.7 W on 0.40 mm2
=======================================  ==========================================

The IR limit is 3% per rail at 1.25 times the peak workload's power, held at slice and cluster. The
drops of the two levels add, because a slice's cells see the drop from the bumps to the slice's M6
pins and then the drop inside the slice. So the limit is shared out. The slice grid carries only the
slice's current over short paths, while the cluster grid carries the current of the whole cluster
from the bumps down through M9, M8 and M7 to the slice pins under the densest area. The hand
estimate of the plan review put the drop inside the slice at about 0.34% and the bump-to-slice drop
at 2.2 to 2.35%, both at 1.25 times peak (*Modillion-VBW design review*, DR-11). So the slice gets
0.45% and the cluster 2.55%. Static drop is linear in power, so at the peak workload's own power the
limits are 0.45 / 1.25 = 0.36% in the slice and 2.55 / 1.25 = 2.04% at the cluster.

Port bands
----------

The port bands are rows across the whole core above the north slices and below the south slices,
22 rows in the north band and 23 in the south. Right over each corridor a band holds the 513
buffers of that column's export ports, and in the peak phase they switch with the bus at 50%. The
grid analysis of the placed cluster (Liberty at TT, the export nets at 0.5 toggles a cycle) puts the
exp_in buffers over one corridor at about 1.1 mW (1.6 mA) and the exp_out buffers at about 0.54 mW.

The spine's M5 straps keep off the bus, so without a grid of their own the band rows over a
corridor would be fed only along their M1 and M2 rails, across the 21.6 um between the straps on
either side. In a north band the 1.6 mA comes from 11 VDD rails, 144 uA each, at 27.9 ohm/um (M1
and M2 together). With that load spread over the 15.8 um of the pins, the middle of a rail lies
I r (L/4 - a/8) = 13.8 mV below the straps, which is about the whole cluster limit of 14.3 mV
before the drop from the bumps is counted.

The band rows over a corridor are therefore fed as the slice's corridor is. M5 columns one track
wide stand on every other M5 track that lines up with an M3 track and holds no export pin, VSS and
VDD in turn every 0.288 um, and each meets every rail of its net with a single-cut stack. The
spine's M6 straps are placed so that one VSS and VDD pair crosses the middle of each band, and the
columns land on that pair through bar vias (a V5 cut as tall as the 0.288 um strap). M7 and the
M8 strap of each net over the band take the current up to the bumps. A column must never end at
an M6 strap, because its bar cut would then have no M5 beyond it (rule V5.M5.EN.1), so the grid
script keeps every M6 strap off the bands' edges, where the columns end on rail vias. For a north
corridor on VDD, a band cell's drop is then expected to exceed the band's own level by about 2 mV:

=========================================  ==========================  ========
path                                       values                      drop
=========================================  ==========================  ========
rail between two columns, 0.576 um         5 uA a crossing             0.01 mV
V2 to V4 stack onto the column             46 ohm, 5 uA                0.23 mV
column, 5.94 um fed at its middle          19.3 ohm/um, 55 uA          0.78 mV
bar via onto the M6 strap                  11.8 ohm, 55 uA             0.64 mV
M6 strap between M7 straps 2.7 um apart    1.32 ohm/um, 0.1 mA/um      0.12 mV
M7 to the band's M8 strap                  0.74 ohm/um, under 0.5 um   0.05 mV
=========================================  ==========================  ========

On VSS the band's M8 straps lie about 3 um from the M6 pair, which adds about 0.6 mV. The band's own
level lies below the drop at the slices' pins, so the bands no longer set the cluster's worst drop,
and the slices' pins do (1.89% in the whole sign-off run of cluster-f5, against 2.04%). Spreading
the port buffers wider would not help, since outside the corridor the band rows are fed by M5
straps 5.4 um apart, a longer rail path than the columns' 0.576 um.

SRAM power
----------

Each macro's clock is gated by its access. The macro's clock pin carries 1.345 pJ at each edge in
its Liberty model, so an access every cycle costs 2.69 pJ x 1.41 GHz = 3.8 mW, and Liberty's clock
energy stands for the access power. The sign-off's per-macro power adds only the idle part of
0.4 mW, and it is raised if an accessed macro comes out under the 4 mW estimate. Figures that rest
on this macro model are estimates, because the model is typical only.


Test
====

Every flop is a scan flop. Chains never mix the two clocks.

=====================  ====================  ==================================
chains                 ``scan_in`` bits       content
=====================  ====================  ==================================
4 per slice            4s to 4s+3            slice s
4 in the spine         32 to 35              spine, core_clk
1 in the spine         36                    spine, fabric_clk
=====================  ====================  ==================================

That is 37 chains. They are stitched by location after the first global placement, and once the
clock tree is built each chain takes its flops again leaf by leaf of the tree, so that few scan
links cross between leaves and need hold buffers. Clock gates are
ICG cells behind ``vbw_clock_gate``, with the test enable on ``scan_en``, so gated clocks run
during shift.


Libraries
=========

The cells are LVT, with SLVT where timing needs it, and SLVT is held to at most 28% of the cells.


Known weaknesses
================

These are the known limits of the design as built, listed so that later work can weigh them.

* Flush and invalidate are slow. Each AXI4 ID has one write outstanding, so a slice writes back
  about one record per L2 write round trip (*Modillion-VBW integration notes*, section L2 image and
  commands, gives the derived duration).
* The memory link has only two credits. With a credit loop of about 12 cycles, a row-0 slice needs
  about 48 cycles for a row write-back, and because the arbiter grants a whole request, it holds
  AXI4 W for that time while the other slices' writes wait (derived).
* The AXI4 port carries at most one transfer every two cycles on each of AW, AR and W, which halves
  its peak bandwidth.
* In trial synthesis the slice has 50,903 cells and the spine 48,301, against estimates of 34,000
  and 32,000. Both stay under the ceilings in the table under Cluster and slice. The spine's cells
  are mostly registers, among them 4,100 flops of read splitting (two 256-bit beats for each
  slice), which are needed because RREADY is held high. The slice outline under Floorplan is
  derived from the estimate. At the same 0.162 um2 a cell the trial count would give a core of
  about 158 by 253 um (derived), and the floorplan script keeps the outline that the netlist of
  RTL freeze gave.
* Eviction ignores use. The victim of a no-entry miss comes from a rotating pointer, so a busy
  refined block can be evicted, and its record is invalidated even when it is clean, so its next
  quad reads it again from L2.
* While fewer than two entries are free, Q1 waits whenever Q4 holds a quad of a uniform block,
  which puts bubbles into uniform-block traffic while the refinement cache is full.
* The 7-cycle visibility bound holds only without contention. Holds by other quads add to it, and
  because the tracker compares the cache index, quads of two blocks that share an index wait for
  each other.
* Quads taken in the 7 cycles between the fall of ``core_rst_n`` and the fall of ``quad_ready``
  are lost with the rest of the traffic, because the pin is synchronized before it acts. No quad
  is taken while the skid buffers are in reset.
* Record-writing quads whose blocks fall in one or two summary banks go slower than one a cycle,
  because each needs a read and a write of its single-port bank (see Throughput). In the cluster
  testbench they reach 883 quads per 1,000 cycles in random order over banks 0 and 2 and 522 on
  bank 0, against the goal of 990.
* A record fill ignores ``mem_rsp_last``, so a wrong last flag on a one-beat response is not seen.
