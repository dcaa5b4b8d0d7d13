================================
Surviving mutants of the cluster
================================

The cluster's mutation check passes but leaves two survivors in the spine. We looked for a test
that follows *Modillion-VBW ports and registers* and kills either one, and found none. Mutant 27
changes a flag that the slice never reads in the cycle it differs. Mutant 98 changes
``ahb_hrdata`` only in cycles where no AHB-Lite read data phase ends, and the interface gives the
pin no value there. So the testbench is unchanged.

``signoff run signoff/vbw_cluster.toml --only bench,coverage,mutants -j 4`` on commit ec22f81 gave
these figures in 5 minutes 46 seconds:

.. code-block:: text

   PASS  bench        11 of 11 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 143 s
   PASS  mutants      3 of 3 items passed, 344 s
         note: survivor 27 (all): rtl/vbw_read_split.sv:53: u_spine.memory[0].u_split.beat_row stuck at 1 in '~beat_row', ...
         note: survivor 98 (control): rtl/vbw_ahb_slave.sv:225: 'state == CORE_REQUEST' stuck at 1, in the logic of u_spine.u_ahb.hrdata

Lines were covered at 97.3% and branches at 96.3%. The seven bench runs took 29.6 seconds of
simulation together. Mutants scored 96.7% (29 of 30 over all modules) and 95% in the control draw
(19 of 20, two more proved equivalent by the check itself).

======= =============================================== ==============================================
Mutant  Change                                          Why no test of the interface can show it
======= =============================================== ==============================================
27      In slice 0's read splitter, a beat that passes  The slice reads ``mem_rsp_last`` only while
        straight through gets ``out_last`` 0, so a      it fills a row, and a record beat for slice 0
        record beat reaches slice 0 without its last    only arrives while it waits for a record
        flag
98      ``ahb_hrdata`` takes the core answer whenever   Every cycle in which a read data phase ends
        the synchronized acknowledge is high, not only  shows the same value as the real slave
        in CORE_REQUEST
======= =============================================== ==============================================

Mutant 27
=========

The splitter's bypass branch gives ``out_last = ~beat_row``. With the mutant it is 0 for every
beat. A row beat already has 0 there, so only a record beat changes. The link stages load the
flag only with a valid beat, and the slice passes it on to the miss unit alone, which reads it in
ROW_FILL and nowhere else. A record fill is taken in FILL_WAIT, where only the data is used.

The miss unit sends its record read in FILL_REQUEST and waits in FILL_WAIT until the beat comes.
The row read follows in FILL_TAKE, so while the slice is in ROW_FILL its only read outstanding has
ID 1 (``{slice, is_row}``), and an L2 that keeps the AXI4 ID rules returns nothing else for slice 0
then. A core reset resets the L2 side too (*Modillion-VBW ports and registers*, section Resets and
errors), so no old record beat can arrive later. The mutation check's own proof cuts the slice
instances out, so it sees the flag at slice 0's input pin and cannot follow it further.

A probe in a scratch copy of the bench counted, in all seven runs, the beats where the mutant
differs and the miss unit state in which slice 0 took each beat. All 259 record beats arrived in
FILL_WAIT, every row beat in ROW_FILL, and the last flag in ROW_FILL was set on beat 7 alone. The
core and fabric reset runs are included.

Mutant 27 does break the memory link's own rule that a record returns with ``mem_rsp_last`` on its
one beat. It could be caught by a check at the slice's memory-link input in the RTL, which is
frozen. A test that returns a record beat for slice 0 while its row read is outstanding would also
show it, but that violates the AXI4 ID rules, and the interface gives no outcome for it.

Mutant 98
=========

The slave loads ``hrdata`` in two places. A fabric-register read loads it in DECODE, and that
branch comes first in both versions. A core access loads the answer in CORE_REQUEST on the
synchronized acknowledge, which the mutant also does. The cycle in which a read data phase ends
(``ahb_hreadyout`` 1 and ``ahb_hresp`` 0) always follows one of these two loads, so it shows the
same value. The mutant's extra loads fall in other cycles, mostly while the acknowledge of a
finished core access is still high, and they last only until the next read's own load.

A property check compared the real slave with the mutated one, both from a start of zeros, with
the core's acknowledge, busy, core-in-reset flag and answer left free in every fabric cycle.
HREADY was the slave's own HREADYOUT in its data phase and in the first four cycles after a fabric
reset, and free at other times, and each reset pulse lasted at least four cycles as the interface
requires. HREADYOUT, HRESP and the request were equal in every cycle, the payload while the request
was up, and ``ahb_hrdata`` in every cycle in which a read data phase ends with OKAY. This was
proved at every depth, not to a bound. The same check failed
within 15 cycles on a version that inverts bit 0 of the core answer, and a cover trace showed that
the pin itself does differ.

In the cluster, we queued a core-register read and a fabric-register read back to back eight
times in a scratch run. In one of the eight, depending on the phase between the clocks, the
mutant's pin took the core answer one fabric cycle after the fabric read's data phase ended, and
held it for 29 cycles until the next read loaded its own value. All 28 sampled values matched the
real slave's. The seven bench runs never place a read in that window, and there both versions gave
the same pin in every cycle.

To kill mutant 98, the interface would first have to say what ``ahb_hrdata`` shows between read
data phases, for example that it holds the last read data.

Results
=======

No test was added, so the figures of the run above stand.

========================= =========================
Figure                    Run on commit ec22f81
========================= =========================
mutants, all modules      96.7% (29 of 30)
mutants, control          95% (19 of 20)
survivors                 27, 98
lines, branches           97.3%, 96.3%
bench simulation time     29.6 s for seven runs
========================= =========================

The arguments above rest on the AXI4 and AHB-Lite rules and on the probes, and only mutant 98's
is a proof run by a tool, for the slave alone. The probes, the property check and the scratch runs
are not kept in the project.
