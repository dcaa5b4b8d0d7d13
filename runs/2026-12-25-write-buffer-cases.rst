======================================
Bench cases for the write-buffer rules
======================================

Three rules of the pipeline model's findings had no testbench case. A record must not replace a
write-buffer entry that drains in the same cycle, a replace and a miss flush must give their
reservations back, and the eviction for lack of a free entry must wait for the write buffer to
empty like every other job of the miss unit. The slice bench now drives all three in the run
``test=write_buffer`` (*Directed cases of the testbenches* describes its parts). The RTL is
unchanged.

Stimulus
--------

To see how often the run meets each situation, we counted them in a scratch copy of the RTL with
a few counters added and no logic changed. Over the whole run at seed 1 it gave:

===============================================================================  =======
event                                                                            count
===============================================================================  =======
records that replace a buffered record of their index                            2,721
records that arrive in the cycle in which the entry of their index drains        126
miss flushes                                                                     579
reservations given back by those flushes                                         1,458
no-entry evictions                                                               24
of those, with the owner's record buffered when Q5 and the rows go idle          24
===============================================================================  =======

The eviction rounds needed refined blocks around the owner. Uniform blocks at Q4 make Q1 wait
while no entry is free, and in a first try with uniform blocks there the owner's record had
drained in all 24 rounds by the time Q5 and the rows went idle. Five refined blocks of the
owner's bank take per-sample quads in turn and keep their records in the lowest slots, and four
more of their quads right behind the allocation keep Q2 on that bank until the miss.

Broken copies
-------------

Each rule was broken in its own scratch copy of ``rtl/`` under the build folder, and the run was
made with the bench's own checks. None of the copies is kept.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rule broken
     - Change in the copy
     - Result of ``test=write_buffer``
   * - a replace takes an entry that drains, as in the model
     - the drain's clear of ``entry_valid`` comes after the insert, and ``coalesce`` no longer
       excludes draining entries
     - FAIL at the flush of replace round 0, "record of block (1802,672) is
       0000000133eb34e9ffe66241ffe62991, expected 000000013347c6f1ffe6601bffe65f9f"
   * - a replace takes an entry that drains, RTL order kept
     - only the exclusion taken out of ``coalesce``, so the entry keeps the new record and the free
       count runs one high at each such cycle
     - stopped by the summary cache's assertion "write buffer reservations out of range" at
       19,093 ns. With assertions off (``+verilator+noassert``) the buffer drops records and the run
       fails at round 0, "block (1932,678) sample 0 is depth fff95d37 id b1ab8876, expected depth
       fffffb86 id 297b94c4"
   * - a replace keeps its reservation
     - ``coalesce`` left out of the free count
     - FAIL, four-bank rewrites reach 666 quads in 1,000 cycles after the replaces and again after
       the misses, against the goal of 990
   * - a miss flush keeps the reservations of Q2 to Q4
     - the flush term left out of ``wbuf_release``
     - FAIL, the slice stops taking quads after 28 of the 280 quads that open the eviction rounds,
       each of which misses ("252 quads not sent in 100000 cycles", then the watchdog)
   * - the no-entry eviction waits only for Q5 and the row stages
     - the miss unit leaves its wait for a no-entry job without the write buffer's empty flag
     - FAIL at the flush after the eviction rounds, "record of block (2673,96) is
       00000002297b94c4fffffb86fffff936, expected 00000002297b94c4fffffb8601000000". The owners'
       records in L2 keep the min_depth they had before their last quad.

Apart from the second copy, each result is the same with assertions off, so the ports show every
fault. The unmodified RTL passes the run in 91,342 cycles, and at LANES = 8 in 101,544 cycles.

With four replace rounds in place of six, the second copy with assertions off passed at seed 5 of
seeds 1 to 6. With six rounds it failed at all of seeds 1 to 10, and the unmodified RTL passed at
all ten.

The other runs of the bench saw some of these faults before. With assertions on, ``same_bank``,
``parity``, ``flush`` and ``reset`` stop the second copy at the summary cache's assertion.
``same_bank`` and ``flush`` fail the first, and ``parity`` stops it at the allocator's assertion
"free entry given back". ``same_bank`` fails the third, and every run stops taking quads on the
fourth. The fifth passes every other run, so ``test=write_buffer`` is its only case.

A sixth copy, whose no-entry eviction waits for Q5 and the write buffer but not for the row
stages, passed all ten runs. The model's finding on that wait therefore still has no case.

Commands
--------

From the root of the checkout, with the bench compiled as ``tests/run_slice_lanes8.sh`` does but
with ``-j 2`` and the RTL directory given::

   verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module vbw_slice_tb -o sim \
     model/vbw_model_pkg.sv tb/fakeram_256x128.sv tb/ICGx1_ASAP7_75t_L.sv <RTL files> tb/vbw_slice_tb.sv
   obj_dir/sim +test=write_buffer +seed=1
   obj_dir/sim +verilator+noassert +test=write_buffer +seed=1

Every run listed in the slice's design file passed on the unmodified RTL at 16 and 8 lanes. No
sign-off run (bench, coverage or mutants) was made for this change.
