=====================================================
Testbench rules for defined signals and meeting cases
=====================================================

The five surviving mutants of 2026-12-22 (slice 3, 16 and 99, cluster 27 and 98) were each
weighed against *Modillion-VBW ports and registers* and the specification. Where a document
defines the signal that a survivor changes and a bench can see that signal, the bench now checks
the definition. We then went through the section Where requests meet of the interface document,
added the outcomes that were missing, and gave every rule without a check a short assertion or a
directed segment in an existing run. The RTL, the flow, the Makefile and the limits are
unchanged, and the mutant draw is the same, so the numbers below are the same mutants as before.

Survivors
=========

=========== ================================== ======================================= ================
Mutant      What it changes                    Definition and check                    Now
=========== ================================== ======================================= ================
slice 3     ``state[0]`` of write-buffer       None at any port. The specification     survives
            entry 6 stuck at 1                 (Known weaknesses) says entries 6 and
                                               7 never hold a record.
slice 16    the range tree's ``qmax`` of a     The specification defines qmax (0 for   survives
            pair with both samples uncovered   an empty mask), but qmax is not a port
            becomes 64                         signal and decides only for a full
                                               mask, where the pair is covered.
slice 99    pair 0 of ``qmax`` always takes    qmax is defined as above. It differs    survives
            sample 0                           only when sample 1 is strictly deeper
                                               than all others, which a plane never
                                               gives.
cluster 27  the read splitter gives slice 0's  Defined under Memory link: a record     survives
            record beats ``mem_rsp_last`` 0    returns as one beat with
                                               ``mem_rsp_last`` set. No check, see
                                               below.
cluster 98  ``ahb_hrdata`` takes the core      Defined now under AHB-Lite usage.       caught by
            answer whenever the synchronized   The cluster bench checks it at every    test=random
            acknowledge is high                fabric edge.
=========== ================================== ======================================= ================

Mutant 27 changes a signal that exists only between the spine and ``u_slice0``. The sign-off's
bench rules (``signoff help function``, section bench) say that the bench does not reach inside
dut, and a ``bind`` into the slice would reach inside it just the same, so the cluster bench cannot
watch that pin. The slice bench drives ``mem_rsp_last`` itself and cannot see the splitter. At the
cluster's own ports the flag shows only if L2 returns a record beat for slice 0 while its row read
is outstanding, which the AXI4 ID rules forbid (*Surviving mutants of the cluster*, section
Mutant 27). The mutant stays a survivor.

For mutant 98 we added the rule that ``ahb_hrdata`` changes only in the data phase of a transfer
to the cluster or while ``fabric_rst_n`` is low, and otherwise holds its last value. That is what
a bus user would expect, and the slave loads the register only in its decode and core-request
states. The bench compares ``ahb_hrdata`` at each fabric edge with the edge before, unless our own
data phase was being extended there or the pin was low. The mutant's extra load comes when a
fabric read ends while the acknowledge of the core read before it is still high in the slave's
synchronizer, which the sequential accesses of the bench never arranged. The random run now
queues 24 core-read and fabric-read pairs back to back, with 0 to 5 idle cycles before each pair
to move the phase between the clocks. In a scratch copy with the mutant the run stopped at
cycle 885::

   ERROR: ahb_hrdata changed from a5a50f0f to c5687b80 between data phases (cycle 885, 627377)

and the mutation check now lists mutant 98 as caught by test=random,seed=1.

Meeting rules and their checks
==============================

These rules were added to the interface document or had no check before. Each new check was seen
to fail once, either on a scratch RTL copy with the fault named in the last column, or with its
own expectation inverted in a scratch copy of the bench. None of the scratch copies is kept.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Rule
     - Check (bench, run)
     - Seen to fail on
   * - ``ahb_hrdata`` holds between data phases (new)
     - assertion at every fabric edge, and the pairs in cluster random
     - mutant 98 (above)
   * - a read right behind a write of the same register returns the written value (new)
     - two SCRATCH and two SUMMARY_BASE_LO write and read pairs, queued back to back, cluster random
     - the expected value inverted ("SCRATCH read right behind its write gave 89c8cdeb")
   * - no quad is taken from 5 cycles after a COMMAND write until STATUS bit 0 falls
     - every accepted quad against the last STATUS read or refused COMMAND that found the command
       running, for every command
     - a sequencer that drops the hold when the broadcast goes ("a quad was taken 901 cycles after
       the COMMAND write"), with the bench's L2 check at the first quad turned off, since that check
       fails first
   * - a COMMAND written while the slices clear is taken and runs once the clear ends
     - a flush written after a core reset, with STATUS reading 3 right after it and 0 at the end,
       cluster core_reset
     - the expected STATUS changed to 1
   * - a slice register read during a command waits until that slice has answered
     - slice 5 QUADS read during the flush must equal the model and follow every write response of
       slice 5, cluster flush
     - the window started at the read's start (27 responses fall inside it)
   * - a COMMAND written while one runs is refused, and one just after the end is taken and runs
     - the invalidate is written again and again until taken (31 refused, then taken), cluster flush
     - not reached, see Not checked
   * - a write error and a read error in one cycle leave the write's address in ERROR_ADDR (new row)
     - the memory model holds write responses until one can go with the first beat of a read, both
       with ERROR, cluster misses_axi_error. The general check now wants the write's address too,
       where any address of the edge passed before.
     - the priority swapped in the core registers ("ERROR_ADDR is 01262a8f80 after a write error and
       a read error in one cycle, expected the write's 41578b0380")
   * - two quads of one block on two ports: the order is free, and the first one taken keeps the
       block
     - for each slice, two flat quads at equal depth on two ports in one cycle, and L2 must show one
       of the two orders, cluster same_bank
     - the order taken from the wrong quad ("shows identifier b0000000, neither quad of its pair")
   * - a COMMAND that reaches a slice with quads in its FIFO runs after them, and quads that arrive
       once it runs wait with no credit returned (new rows)
     - 16 per-sample quads, the COMMAND at once, then 8 quads behind every depth once the write-back
       has begun. The credits returned until the answer must equal the quads ahead, and L2 must
       match, slice flush
     - a slice whose FIFO keeps popping during a command ("11 credits came back between the COMMAND
       and its answer, 5 quads were ahead of it")

The other rows of Where requests meet already had checks. Two quads of one block on one port, blocks on one index, round robin among ports, records meeting in the write
buffer and the row slots are checked by the models and the same-bank and parity runs. Misses
behind write-backs and refined fills without an entry are directed cases of the slice bench, and
the resets, the fabric-reset accesses, AXI4 errors and the export bus during a core reset have
their own checks in the reset and error runs.

We also corrected one row. It said that a core-domain access open when a core reset starts ends
with ERROR, but the slave gives OKAY when the core's answer reaches it before the core-in-reset
flag. The row now gives ERROR when the fabric side sees the reset first, which is how AHB-Lite
usage already put it.

Commands
========

On commit 4fff6df, from the root of the checkout, one after the other::

   signoff run signoff/vbw_slice.toml --only lock,design,bench,coverage,mutants -j 4 \
       --out /var/cache/vbw/wt-bench-out/slice
   signoff run signoff/vbw_cluster.toml --only lock,design,bench,coverage,mutants -j 4 \
       --out /var/cache/vbw/wt-bench-out/cluster

The slice took 5 minutes 11 seconds and the cluster 6 minutes 30 seconds::

   PASS  bench        12 of 12 items passed, 81 s
   PASS  coverage     3 of 3 items passed, 87 s
   PASS  mutants      2 of 2 items passed, 310 s
         note: survivor 3 (all): rtl/vbw_summary_cache.sv:129: u_summary_cache.g_entry[6].record_q[96] stuck at 1
         note: survivor 16 (all): bit 6 of a constant inverted in 'memwr_v2', in the logic of u_range_tree.p4_max
         note: survivor 99 (control): rtl/vbw_range_tree.sv:175: '!cover_b' stuck at 1 in '!cover_b || !first_less'

   PASS  bench        11 of 11 items passed, 157 s
   PASS  coverage     3 of 3 items passed, 170 s
   PASS  mutants      3 of 3 items passed, 388 s
         note: survivor 27 (all): rtl/vbw_read_split.sv:53: u_spine.memory[0].u_split.beat_row stuck at 1 in '~beat_row'

Both runs end SIGNOFF FAIL on lock alone. The locked copy that the check finds beside this
checkout predates the outline goals (``die_area_um2``) that commit dd14f8c added to both limits
files. Those files are unchanged on this branch and equal the current locked ones.

Results
=======

The before figures of mutants and coverage are those of the records of 2026-12-22. The before
cycles are the benches of dd14f8c, built and run today, and the cluster's simulation time is a
``--only design,bench`` run on dd14f8c on the same loaded machine.

=============================== ======================== ========================
Figure                          before                   after
=============================== ======================== ========================
slice mutants, all and control  93.3% (28 of 30), 95%    93.3% (28 of 30), 95%
slice survivors                 3, 16, 99                3, 16, 99
slice lines, branches           98.96%, 98.23%           98.96%, 98.23%
slice simulation, nine runs     559,495 cycles           565,545 cycles, 11.9 s
cluster mutants, all, control   96.7% (29 of 30), 95%    96.7% (29 of 30), 100%
cluster survivors               27, 98                   27
cluster lines, branches         97.3%, 96.3%             97.3%, 96.7%
cluster simulation, seven runs  34.0 s, 117,512 cycles   36.1 s, 124,112 cycles
=============================== ======================== ========================

The cluster's branch coverage rose because the error pair loads ERROR_ADDR from a write and the
slice read in the flush waits in the core registers for its launch. The coverage reports of the
earlier whole runs list both branches as not reached.

Not checked
===========

* A COMMAND taken within the few cycles after a command ends, while the north end still reports
  idle. The invalidate of the flush run is taken just after the flush, but coverage still lists
  the restart branches of the command sequencer (``vbw_command_seq.sv`` lines 59 and 65), and a
  scratch sequencer that drops such a start passed, so this seed lands after the window. Hitting
  it needs two more clean flushes to time the command, each a full sweep of every slice's 1,024
  records, in a cluster bench that is already near its time budget.
* An AXI4 error in the same core cycle as a clearing write of STATUS. The core edge at which the
  clearing write acts cannot be seen at the ports, so the bench cannot place an error on it.
* A core-domain access that is open when the fabric side sees a core reset. The reset run forks a
  COMMAND write against a reset and checks that no command runs afterwards, but not the response,
  and the wait branch of the slave for this case stays uncovered.
* Gate-level runs, the four-state simulations (their benches are separate and unchanged) and the
  Murphi models were not run.

Cluster mutant 111
==================

The cluster's mutation check, ``signoff run signoff/vbw_cluster.toml --only
bench,mutants -j 4`` on commit a3d7767, now passes with a second survivor beside 27::

   PASS  mutants      3 of 3 items passed, 464 s
         note: survivor 111 (control): rtl/vbw_read_split.sv:94: u_spine.memory[2].u_split.push stuck at 1 in 'push & write_pointer', in the logic of u_spine.memory[2].u_split.u_second_gate.enable

With the mutant, the second entry of slice 2's read splitter loads the R data in every cycle in
which the write pointer is 1, not only when a row beat is pushed. No port can show this, because
the pointer is 1 only while the second entry is free or is sending its upper half in that cycle.
A row read returns four beats (ARLEN 3) and a slice has at most one read outstanding, so each row
starts with an empty buffer and both pointers at 0. The first beat sends its low half straight
through, so the buffer holds one entry at most until the third beat. If the third beat fills it,
the second entry is the head and its low half has just gone out. Its upper half goes out in the
next cycle and the entry is freed at the edge where that cycle's extra load lands. The fourth
beat takes the pointer back to 0, and record beats pass an empty buffer. A core reset clears the
splitter, and the L2 side shares that reset, so no beat of an abandoned read arrives later. The
mutation check's proof leaves the AXI4 inputs free, and there a fifth beat of a row burst does
expose the mutant, which is why the check cannot prove it equivalent.

We enumerated the splitter's control states with the four row beats at any spacing and found no
cycle in which the extra load overwrites a waiting second entry. In a scratch copy of the RTL, a
shadow register loaded as the mutant loads the second entry was compared with the real entry in
each cycle in which the second entry drives the link. Over the seven runs the mutant's extra loads
came 385 times (43 in slice 2), the second entry drove the link in 571 cycles, and the two never
differed. A scratch copy with the mutant itself passed all seven runs. The bench is unchanged, and
mutant 111 stays a survivor. The check scores 96.7% (29 of 30) over all modules and 95% (19 of 20)
in the control draw, with two more proved equivalent by the check itself.
