==================================
STATUS busy bit behind a lone quad
==================================

Bit 2 of a slice's STATUS word is the busy bit. *Modillion-VBW ports and registers*, section Slice
registers, sets it while a quad is in the FIFO, the P stages, Q1 to Q5, the replay buffer or the
row stages, while a record is in the write buffer and while a miss is served. Until now the slice
testbench only waited for the bit to fall. A scratch copy of the RTL with
``mu_quiet = !q5_valid && wbuf_empty`` (the row-stage term left out) reads the bit as 0 in the last
two cycles of a row quad, and it passed every bench run (``runs/2026-12-25-row-stage-wait.rst``).
The new run ``test=status`` checks the bit at the ports, and that copy now fails it at both lane
counts. The RTL is unchanged.

Timing from the specification
-----------------------------

We count cycles from edge s, at which the slice samples the quad on its pins. The stage table of
*Modillion-VBW specification*, section Stages, gives the pins, Q0, P1 to P6 and Q1 to Q4 one cycle
each, so a quad that meets an empty pipeline reaches Q5 at s + 12. At 8 lanes P2 takes two cycles
(section Row slots), which gives s + 13. A quad on the row path reads its row in its Q5 cycle if
that cycle is even and one cycle later if it is odd, and writes the row 3 cycles after the read (the
second half 5 cycles after it at 8 lanes). A uniform rewrite puts its record into the write buffer
as it leaves Q5, and since Q2 reads no bank, the record drains in the next cycle (section Write
buffer and ordering). The run uses a per-sample quad to a cached refined block and a uniform rewrite
of a cached uniform block.

===============  =====  ======  ================  =================  ================
quad             LANES  Q5      last busy cycle   reads that must    read that must
                                                  see 1              see 0
===============  =====  ======  ================  =================  ================
per-sample       16     s + 12  s + 15 or s + 16  s + 12 to s + 15   s + 25
per-sample       8      s + 13  s + 18 or s + 19  s + 15 to s + 18   s + 28
uniform rewrite  16     s + 12  s + 13            s + 10 to s + 13   s + 22
uniform rewrite  8      s + 13  s + 14            s + 11 to s + 14   s + 23
===============  =====  ======  ================  =================  ================

The row-slot parity restarts at reset, but the specification does not say which port edge is the
first even cycle. Each kind of quad is therefore sampled once at an even and once at an odd edge
for each of the four read positions, 16 quads in all, and the reads that must see 1 stop at the
earlier of the two possible last cycles. Only one read is made per quad, since the link takes a new
request every third cycle at best.

Section Register link gives the read latency. A request sampled at edge n is answered at edge
n + 2, and the bench checks this for every timed read. The slice registers its ports, so that
answer can show the slice as it was at edge n at the latest. The specification does not give the
cycle at which a read takes STATUS, so that figure is missing, and the bench allows the bit to come
from up to 8 cycles before n (``STATUS_LAG``). Every read that must see 1 is sampled at least 9
cycles after the quad enters the FIFO at s + 1, and the read that must see 0 comes 9 cycles after
the latest busy cycle. The 8 cycles are the bench's choice and not a figure of the specification.

Each quad must leave the bench at its planned edge, and the bench's model must give it the
per-sample or uniform outcome. The flush at the end of the run compares the counters and L2 with
the model, so the slice must have taken the same paths (PER_SAMPLE reads 8, one allocation comes
from the setup).

Results
-------

All runs at seed 1.

.. list-table::
   :header-rows: 1
   :widths: 18 8 20 54

   * - RTL
     - LANES
     - ``test=status``
     - first error
   * - unmodified
     - 16
     - BENCH PASS, 6,089 cycles
     -
   * - unmodified
     - 8
     - BENCH PASS, 6,122 cycles
     -
   * - ``mu_quiet`` copy
     - 16
     - BENCH FAIL, 3 errors
     - "per-sample quad: STATUS bit 2 is 0 in a read sampled 15 cycles after the quad (edge parity
       0), while the quad is still in a busy stage"
   * - ``mu_quiet`` copy
     - 8
     - BENCH FAIL, 3 errors
     - "per-sample quad: STATUS bit 2 is 0 in a read sampled 17 cycles after the quad (edge parity
       0), while the quad is still in a busy stage"

On the copy the failing reads were sampled 15 cycles after the quad at edge parity 0 and 14 and 15
at parity 1 at 16 lanes, and 17 and 18 at parity 0 and 18 at parity 1 at 8 lanes. The uniform
rewrites pass on the copy, because it changes only the row stages' share of the bit.

Every run listed in ``designs/vbw_slice.json`` passed at seed 1 on the unmodified RTL at both lane
counts, and the ten older runs took the same number of cycles as with the bench before this change.
On the ``mu_quiet`` copy those ten runs passed again, so ``test=status`` is the only run that fails
it.

==============  =====================  =====================
run             cycles, LANES = 16     cycles, LANES = 8
==============  =====================  =====================
workload        10,666                 15,092
random          96,029                 99,238
slow (seed 2)   104,143                102,004
same_bank       32,639                 35,366
parity          14,090                 16,083
misses          80,317                 82,484
flush           91,715                 94,591
reset           102,883                105,770
evictions       49,847                 50,993
write_buffer    91,342                 101,544
status          6,089                  6,122
==============  =====================  =====================

To see how near the reads come to the RTL's own fall, a scratch copy of the bench read STATUS at
each offset from s + 1 to s + 26, one quad for each read. The table gives the last offset that read
1, and every offset up to it read 1.

===============  =====  ================  ================  ====================
quad             LANES  edge parity 0     edge parity 1     ``mu_quiet`` copy
                                                            (parity 0, 1)
===============  =====  ================  ================  ====================
per-sample       16     16                15                14, 13
uniform rewrite  16     13                13                13, 13
per-sample       8      18                19                16, 17
uniform rewrite  8      14                14                14, 14
===============  =====  ================  ================  ====================

In this RTL the bit follows the figures above to the cycle. It reads 1 from s + 1 and 0 from the
cycle after the last busy cycle, so a read shows the slice at edge n itself. The copy loses the last
two cycles of a row quad.

The supporting checks were each seen to fail in scratch copies at 16 lanes. On the unmodified RTL,
a bench copy that expected the answer at n + 3 failed with "STATUS read sampled at edge 382
answered at edge 384", one that planned the send an edge earlier failed with "quad sent at edge
369", and one that expected a reject failed on the outcome. With the read that must see 0 moved
before the first read's answer, the bench stopped with "timed STATUS read for edge 385 set at cycle
384". An RTL copy whose bit 2 stays 1 for 10 cycles after the busy condition ends failed the read
that must see 0 in each of the 10 quads it reached ("per-sample quad: STATUS bit 2 is still 1 in a
read sampled 25 cycles after the quad (edge parity 0)"), and the bench stopped at 10 errors.

Weaknesses
----------

The check is only as tight as the missing sample cycle allows. A slice whose bit lags its pipeline
by 2 cycles or more and leaves out the row stages would pass, because the reads stop at the
earliest last busy cycle. If the specification stated that a read shows the slice at edge n, the
read that must see 0 could move to one cycle after the latest busy cycle. At the parity with an
odd Q5 cycle the last busy cycle (s + 16, or s + 19 at 8 lanes) is not read, because the ports do
not show which parity a quad met.

The counts assume that a lone quad spends exactly one cycle in each stage of the table. The table
implies this without stating it. A stage that took longer would only move the fall later, and the
read that must see 0 leaves 8 cycles for that.

Only lone per-sample quads and uniform rewrites are covered. Allocations, rejects, a quad waiting
in the replay buffer, a miss being served and several quads in flight are not. The bench's guards
against a timed read that meets another register access or gets no answer were not seen to fail.

Not made: other seeds, the cluster bench, lane counts other than 8 and 16, and any sign-off run
(bench, coverage or mutants).

Commands
--------

From the root of the checkout, with ``rtl/`` copied to a scratch folder and the bench compiled as
``tests/run_slice_lanes8.sh`` does but with ``-j 2`` and the copy's files. The 8-lane copy has its
LANES default set to 8 as that script does, and the ``mu_quiet`` copy was made with the ``sed`` line
below::

   sed -i 's/= !q5_valid && !refine_busy && wbuf_empty;/= !q5_valid \&\& wbuf_empty;/' rtl/vbw_slice.sv

   verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module vbw_slice_tb -o sim \
     model/vbw_model_pkg.sv tb/fakeram_256x128.sv tb/ICGx1_ASAP7_75t_L.sv <RTL files> tb/vbw_slice_tb.sv
   obj_dir/sim +test=status +seed=1
   obj_dir/sim +test=status +seed=1 +lanes=8 +period_ns=0.709

The other runs were made the same way with the plusargs of the design file, and the bench before
this change (``git show 0d7379a:tb/vbw_slice_tb.sv``) was compiled and run likewise for the cycle
comparison.

The scratch benches and RTL copies are not kept.
