=========================================
Row-stage wait before a no-entry eviction
=========================================

The pipeline model found that an eviction for lack of a free refinement entry must wait until Q5,
the row stages and the write buffer are empty before it reads its victim. In the RTL that wait is
``mu_quiet = !q5_valid && !refine_busy && wbuf_empty`` in ``rtl/vbw_slice.sv``, and the earlier
record ``runs/2026-12-25-write-buffer-cases.rst`` found that a copy without ``!refine_busy`` passed
every bench run. We checked whether the row-stage term can change anything at the slice's ports.

By the cycle count below and in every run, it cannot change what the slice writes to L2 or in what
order, at LANES = 16 or 8. Without the term the miss unit's first access to the refinement macros
still comes 3 cycles after the last row write of the pipeline for a tag miss and 4 cycles after it
for a no-entry eviction. The row stages are
idle by then, so no write-back reads a stale row, no row write lands in an entry that the free map
holds as free, and the refinement cache's assertion on direct access during a row operation cannot
fire. No bench case can therefore fail a copy without the term through the bench's data checks, and
the bench is unchanged. What the term does change is timing, and the STATUS busy bit when the term is
taken out of ``mu_quiet`` itself (see Port differences).

Cycle count
-----------

The miss is taken in the cycle e in which a per-sample quad P leaves Q5 with its row read. The miss
flushes Q1 to Q4, so Q5 is empty from e+1 on and nothing follows P into the row stages. P's record
enters the write buffer at e and drains at the earliest in e+1, since Q2 was flushed and reads no
bank. A wait without the row-stage term can therefore end at e+2 at the earliest, while P's row write
comes at e+3. At 8 lanes P's second half is read at e (its first half at e-2), so its last write is
at e+3 as well. The trace below is from the scratch stream described under Measurement, round 0 of
its first part, and is the same at both lane counts apart from the first half's write at e+1 at 8
lanes.

=====  ========================  ============  ======================  ======================
cycle  row stages                write buffer  miss unit, RTL          without the term
=====  ========================  ============  ======================  ======================
e      P's row read, miss taken  P's insert    IDLE                    IDLE
e+1    first stage               P's drain     QUIET                   QUIET
e+2    second stage              empty         QUIET                   QUIET, wait ends
e+3    P's row write             empty         QUIET                   OWNER
e+4    idle                                    QUIET, wait ends        READ
e+5                                            OWNER                   LOOK
e+6                                            READ                    DECIDE
e+7                                            LOOK                    ROW_READ of the victim
e+8                                            DECIDE                  first write-back beat
e+9                                            ROW_READ of the victim
e+10                                           first write-back beat
=====  ========================  ============  ======================  ======================

A tag miss goes from QUIET straight to READ, so its first row access (ROW_READ of a dirty refined
victim) comes at e+8 in the RTL and e+6 without the term. A command starts only once the pipeline
is idle, which also includes ``mu_quiet``, and its sweep reads the first record's row at e+9 in the
RTL and at e+7 when the term is missing from ``mu_quiet``. The other paths add cycles. A no-entry job
that finds an entry freed in its wait goes to FINISH and touches no row. The eviction inside a fill
(FILL_DECIDE to OWNER) and the row fill come after the L2 read. The entry is given back in AFTER,
after DECIDE. Without the term that is at e+6 at the earliest for a tag miss and at e+7 for a clean
victim of a no-entry eviction, two cycles later in the RTL.

So the least gaps from P's row write to the miss unit's first row access are:

=====================  ==============  =====================================
job                    RTL             without the term
=====================  ==============  =====================================
tag miss               5 cycles        3 cycles
no-entry eviction      6 cycles        4 cycles
command sweep          6 cycles        6 (wait-only copy), 4 (``mu_quiet`` copy)
=====================  ==============  =====================================

The figures are the same at LANES = 16 and 8, and each was reached in the runs below.

Measurement
-----------

We added a probe to scratch copies of ``rtl/vbw_slice.sv``, with counters and ``$display`` only and
no logic changed. For every job of the miss unit it records the job, whether the wait saw a cycle
with Q5 empty, the write buffer empty and the row stages busy (a cycle in which a wait without the
term would have ended), and the gap from the last pipeline row write to the job's first direct row
access and to its entry give-back. It also counts direct row accesses while a row operation is issued
or in flight, and pipeline row writes into an entry that the free map holds as free. On a copy that
also reads the macros and frees the victim entry during the wait of a no-entry eviction, row_wait
(below) at 16 lanes read 24 and 1 on these two counters with assertions off, and stopped at the
refinement cache's assertion with them on, so the probe does see those faults.

Over the ten runs listed in ``designs/vbw_slice.json`` (seed 1, slow at seed 2) the unmodified RTL
had no no-entry eviction whose wait would have ended early. The write_buffer rounds enter their
evictions while the row stages are busy, but the owner's record keeps the buffer busy until after
the row write. We therefore wrote a stream, ``row_wait``, in a scratch copy of
``tb/vbw_slice_tb.sv`` (it is not in the repository). It has four parts:

* All 256 entries are taken by owners on distinct cache indices. In each of 24 rounds, with the
  pipeline idle and 0 to 3 idle cycles in front, owner r gets a per-sample quad and an allocation of
  a cached uniform block follows at once, so it misses for want of an entry and evicts owner r while
  the owner's row write is in flight. The bench's victim-order check is on.
* 24 tag misses whose victim is refined and dirty, each right behind a per-sample quad of another
  block.
* Eight flushes, each written while a per-sample quad of the sweep's first block (index 0) is in
  flight.
* 16 lone per-sample quads with STATUS polled behind them.

The run takes about 81,000 cycles and passes on the unmodified RTL at both lane counts. Least gaps in
cycles from the last pipeline row write, at seed 1, LANES = 16 and 8 (one figure where both agree):

==============  ===========  =================  ==============  ==============  ===============
run             no-entry     of those, wait     first row       first row       first row
                evictions    would end early    access, no-     access, tag     access, sweep
                                                entry eviction  miss
==============  ===========  =================  ==============  ==============  ===============
workload        0            0                                                  6
random          0            0                                  5               6
slow            0            0                                  5               6
same_bank       0            0                                                  16 and 6
parity          0            0                                                  6
misses          50 and 52    0                  27 and 9        5               27 and 30
flush           0            0                                  26 and 25       6
reset           0            0                                  23 and 22       55 and 44
evictions       256          0                  27              19              31 and 29
write_buffer    24           0                  9               5               499
row_wait        24           24                 6               5               6
==============  ===========  =================  ==============  ==============  ===============

In every run no direct row access came while a row operation was issued or in flight, and no row
write went into a free entry. The listed runs gave the same figures with the repository's bench and
with the scratch copy. Over seeds 1 to 10 of all eleven runs (110 runs at each lane count) the RTL had
246 no-entry evictions whose wait would have ended early at 16 lanes and 240 at 8 lanes, of which
row_wait gave 24 at every seed, and the least gaps stayed at 6, 5 and 6.

Broken copies
-------------

Both copies carry the probe. Each was built at both lane counts and run over the ten listed runs and
row_wait at seed 1, and over seeds 1 to 10 of all eleven.

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - Copy
     - Change
     - Result
     - Least gap (eviction, tag miss, sweep)
   * - wait only
     - the miss unit's ``quiet`` input is ``!q5_valid && wbuf_empty``, and ``mu_quiet`` keeps the term
       for the pipeline's idle flag and STATUS
     - BENCH PASS in all 22 runs at seed 1 and all 220 over seeds 1 to 10
     - 4, 3 and 6 cycles
   * - ``mu_quiet``
     - ``mu_quiet = !q5_valid && wbuf_empty``, so the pipeline's idle flag and STATUS lose the term
       as well
     - BENCH PASS in all 22 runs at seed 1 and all 220 over seeds 1 to 10
     - 4, 3 and 4 cycles

In both copies the wait ended while the row stages were busy in 241 to 245 no-entry evictions over
the ten seeds, and in 35,700 to 36,000 tag misses, for each copy and lane count. No direct row
access came during a row operation, no row write went into a free entry, and the refinement cache's
assertion never fired (assertions were on, and the simulator stops at a failed one).

Port differences
----------------

Without the term the miss unit leaves its wait up to two cycles sooner, so the first memory request
of such a job leaves two cycles sooner. In row_wait the record write-back of every early eviction
started 10 cycles after the miss in the RTL and 8 in both copies. The replayed quads and their
credits move with it. The specification orders the steps of a miss but gives no cycle count for
them, so the bench cannot hold the slice to either figure, and the transfers, their order and the
L2 image are the same.

The ``mu_quiet`` copy also changes STATUS bit 2 of the slice. The pipeline's idle flag contains
``mu_quiet``, so bit 2 reads 0 in the two cycles after a lone row quad's record has drained, while its
row write is still to come. *Modillion-VBW ports and registers*, section Slice registers, counts the
row stages in that bit. Over the listed runs at seed 1, 18 STATUS reads fell in such cycles at each
lane count (16 lanes: evictions 5, reset 1, write_buffer 12; 8 lanes: evictions 2, misses 1,
reset 1, write_buffer 14) and returned bit 2 as 0 in that copy, and as 1 in the RTL and the
wait-only copy. The bench only waits for the bit to fall and does not check it against the row
stages, so this difference goes unseen. A check of it would catch a fault of the busy flag, not of
the eviction's wait, and the wait-only copy would still pass. That check is not written.

Within the specification
------------------------

The margin comes from three things. The row write is three cycles after the read (section Row slots
of the *Modillion-VBW specification*), a record drains one cycle after its insert at the earliest
(section Write buffer and ordering), and this miss unit needs four cycles from the end of its wait to
a tag miss's row read and five to an eviction's. Section Misses gives the steps but not their cycles.
A miss unit that reached its first row access three cycles sooner for a tag miss, or four for an
eviction, would meet the row write at e+3 without the term. The direct port wins the macros, so
that write would be lost, and an access before it would read the old row. Only then would the term
be needed at the ports.

LANES values between 8 and 16 stop elaboration, so none was run. By the specification's section
LANES values such a count would take two passes like 8, with the same last write at e+3, so the gap
would not change.

Runs
----

Made: the ten listed runs at seed 1 on the unmodified RTL with the probe, at LANES = 16 and 8, with
the repository's bench and again with the scratch bench; row_wait at seed 1 and all eleven runs at
seeds 1 to 10 on the unmodified RTL and both broken copies at both lane counts (660 runs, all
passed); the probe check copy on row_wait with assertions on and off. Not made: the cluster bench, any
sign-off run, lane counts other than 8 and 16, and a clean-victim eviction whose wait would have
ended early (its give-back at e+7 above comes from the RTL's states, not from a run). The bench is
unchanged, so the row-stage rule still has no bench case. A copy without the rule cannot be told
apart from the RTL by the slice's memory transfers or L2 image, only by their timing and, for the
``mu_quiet`` copy, by STATUS bit 2.

Commands
--------

From the root of the checkout, with ``rtl/`` copied to a scratch folder, the copy's
``vbw_slice.sv`` edited, and its LANES default set to 8 as ``tests/run_slice_lanes8.sh`` does. The
probe and the scratch bench are not kept. Each run of the design file's list was made as in this
example::

   # wait-only copy
   sed -i 's/^    .quiet              (mu_quiet),$/    .quiet              (!q5_valid \&\& wbuf_empty),/' rtl/vbw_slice.sv
   # mu_quiet copy
   sed -i 's/= !q5_valid && !refine_busy && wbuf_empty;/= !q5_valid \&\& wbuf_empty;/' rtl/vbw_slice.sv

   verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module vbw_slice_tb -o sim \
     model/vbw_model_pkg.sv tb/fakeram_256x128.sv tb/ICGx1_ASAP7_75t_L.sv <RTL files> tb/vbw_slice_tb.sv
   obj_dir/sim +test=evictions +seed=1
   obj_dir/sim +test=evictions +seed=1 +lanes=8
