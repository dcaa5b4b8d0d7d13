==========================================================
Slice port-register skew and export slews: a trial branch
==========================================================

The whole runs on slice-f10 and slice-f11 failed the clocks check on port-register skew (40.1 ps
at SS against 35.45) and electrical at six pins. The trial lives on branch ``slice-skew``. Its
fourth attempt (slice-s4, commit 135b8e0) has a whole sign-off run that ends SIGNOFF PASS. It is
not merged, since the cluster's latest whole run (cluster-f6) reads slice-f11 inside it.

Cause of the skew
-----------------

Sign-off measures each port register against the mean clock arrival of every register in the
block (274.7 ps at SS on slice-f11), not against the mean of the port registers (285.8 ps). Our own
report in the clock stage used the second, so it read slice-f11 at -23.7 to +32.3 ps and looked
clean. The 159 registers over the band are the first export stage's under five leaves
(clkbuf_leaf_142, 144, 146, 147 and 148), 38 to 40 ps late, while the rest of that branch sits 23
to 27 ps late. The trial changes the report to measure against the mean of every register, which
then agrees with sign-off.

Attempts
--------

Both attempts rebuild the slice from its placed database, with the same ECO stage: after the
router, each buffer or inverter that still drives a pin over its slew limit on the extracted wires
takes the next size up (BUFx6f, BUFx12f, BUFx16f), and the router mends its nets, for up to three
rounds.

1. Each leaf buffer whose port registers lag the mean by more than half the band takes its input
   one level up the tree, as long as the net that it joins keeps the tree's slew aim (50 ps).
   The nets up there already carry 55 to 63 ps in the placement estimate, so only 2 of 36 leaves
   moved, both in the second export stage. The port registers came out at -28.5 to +45.4 ps
   about the mean (flow report, SS), worse than before, and setup read -10.2 ps.
2. Nearest the root first, any tree buffer whose port registers lag the mean by more than half the
   band moves up, with the joined net's slew allowed to 75 ps. clkbuf_4_8__f moved one level
   (the whole first stage, 513 registers) and 12 second-stage leaves did too.

Sign-off's timing of attempt 2 (``signoff run signoff/vbw_slice.toml -j 4`` beside the cluster's
whole run; the memory guard stopped it after its timing step, so the other checks have no result):

=============================== ===================== =====================
Figure at SS                    slice-f11             attempt 2
=============================== ===================== =====================
port registers about the mean   up to +40.1 ps        -22.3 to +24.4 ps
port registers over 35.45 ps    159                   0
setup, worst                    +6.2 ps               -2.9 ps (3 endpoints)
hold, worst at FF               met                   +6.3 ps
pins over the slew limit        6                     2
=============================== ===================== =====================

The setup misses are exp_in_data into the first export stage (exp_in_data[293] to
u_export_pipe.mid_data[293] is the worst): that stage is now clocked 21 ps before the mean, and
the input still carries nine hold buffers (282 ps at SS) from the extra 40 ps of input hold. The
two slews left are exp_out_data[461] (171.4 ps) and exp_out_data[446] (154.0 ps). The first is
driven by a BUFx16f after the ECO, with 12 ps of slew at its output, so the wire alone is at
fault: the driver sits 20 um east of its pin at the south edge and the route climbs 41 um up the
corridor on M5 and back down (56.6 ps of wire delay).

3. Only leaf buffers move, as in the first attempt, with the joined net allowed 75 ps. They were
   taken in the order of the design's nets, so the leaves 140 to 144 moved first and filled the net
   above, and the latest leaves (146 to 148) could no longer move: the flow read the port
   registers up to +50.2 ps about the mean.
4. As the third, with the latest leaves first. Five first-stage leaves (142, 144, 146, 147 and
   148) moved one level and the rest stayed. One round of the driver ECO resized 4 drivers and
   left no slew miss in the flow.

Sign-off's timing of attempt 4 (``signoff run --only clocks,slack,electrical -j 2`` in its own
folder) passes all three checks; each failed only on bookkeeping, since the pending rows of the
slice's clocks and electrical misses then match nothing.

=============================== ===================== =====================
Figure                          slice-f11             slice-s4
=============================== ===================== =====================
port registers about the mean   -11.0 to +40.1 ps     -17.0 to +34.1 ps
  at SS (at most 35.45)
same at TT / FF                 38.8 / 39.4 ps        +30.1 / +31.6 ps
setup, worst at SS              +6.2 ps               +3.0 ps
hold, worst at FF               met                   +5.9 ps
pins over the slew limit        6                     0
cells placed and routed         87,401                84,733
=============================== ===================== =====================

The skew passes with 1.35 ps to spare, which is thin.

A whole run followed, ``signoff run signoff/vbw_slice.toml --record -j 8`` on the branch with the
slice's clocks and electrical rows taken out of its pending list, alone on the machine (an
earlier try at -j 2 beside the cluster's run was stopped by the kernel for memory). It took 27
minutes and ended **SIGNOFF PASS vbw_slice: 27 passed**, with gate-level simulation 18 of 18,
IR, DRC (sampled windows), LVS, mutants, coverage, power (97.34 mW) and every timing check among
them. Its figures are in the branch's ``runs/signoff.csv`` (commit 9368df9).

The branch is not merged. The cluster's latest whole run (cluster-f6) reads slice-f11, and the
branch's flow reports setup -0.7 ps at the final stage, which the flow gate in CI would fail
without a pending row that sign-off, reading +3.0 ps, would then call stale.

What follows
------------

The clock-stage estimate is the weak point. It read the second export stage 45 ps late, where
sign-off finds it 8 to 22 ps late, so a move sized from it can overshoot after routing, and the
skew margin of attempt 4 is thin. Moving late leaves in the ECO stage, with extracted wires, would
leave more. The export slews of attempt 2 had a wire at fault, which a stronger driver could not
mend; in attempt 4 the routes came out shorter and the upsizing was enough.
