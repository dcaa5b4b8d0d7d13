==========================================================
Slice port-register skew and export slews: a trial branch
==========================================================

The whole runs on slice-f10 and slice-f11 failed the clocks check on port-register skew (40.1 ps
at SS against 35.45) and electrical at six pins. The trial lives on branch ``slice-skew`` (commit
c867edd) and is not merged: its layout closes the skew in sign-off's own timing but misses setup by
2.9 ps at SS, and two export pins still miss the slew limit.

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

What follows
------------

The clock-stage estimate is the weak point. It read the second export stage 45 ps late, where
sign-off finds it 8 to 22 ps late, so any move that is sized from it overshoots after routing.
The next attempt moves late leaves in the ECO stage instead, with extracted wires, and aims the
first stage at the mean rather than past it. The export slews need the driver closer to its pin
or a route that stays out of the corridor, since a stronger driver no longer helps.
