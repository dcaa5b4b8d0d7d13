=====================================
Clock trunk trials (cluster-t1 to t4)
=====================================

Four trials on the cluster's clock trunk, against the review findings DR-23 (the entry's slew),
DR-24 (slew at the slice taps) and DR-25 (the routed trunk's halves differ). Each is cluster-f9's scripts with one change,
built with ``make cluster-final`` at 8 threads in a worktree of its own, on slice-f13. None of them
is merged: the release run signs off cluster-f9, and a change to the trunk needs a whole sign-off
run of its own. The trials' scripts are not in the repository, so each section below gives its
change in enough detail to build it again. The figures are the flow's own reports (``reports/9_final.txt``, and the max-slew
violators of a timing session on ``9_final`` with its SPEF at SS and FF), not sign-off.

Cause of the asymmetry
----------------------

The trunk's wires carry a non-default rule (0.12 um on M4 and M5, 0.16 um on M6, double spacing),
but the rule keeps M2 and M3 at their least width and the routers may use them. On cluster-f8 the
south pair net, which runs from the south pair node at y 299 um to the row taps at y 432 and 166 um,
took 57 um of M3 in 11 jogs between y 166 and 231 um, where the south of the spine is crowded; the
north pair net took 1 um. Its extraction read 4,385 ohm against the north's 2,314 ohm (DR-25), and
the tap at the end of that stretch (row 3) read the worst slew, 94.1 ps at SS. Cluster-f9 repeats it
with 38 um of M3 on the same net (65.4 fF against the north's 56.5 fF).

Trials
------

cluster-t1
  The trunk's nets are held to M4 to M6 in both routers (``hook clock_trunk`` in
  ``flow/vbw_cluster/clock.tcl``, and the router's own per-net layer command in the tools'
  hook). The south pair net keeps 2 um of M3, and both halves extract alike. The taps' slews fall
  from 96.3 / 76.0 / 61.0 ps to 72.8 / 72.7 / 64.1 / 61.2 ps: even, but still over the SDC's
  60 ps on clock paths, since each pair node drives 266 um of trunk with four inputs at its ends.
  The port registers' spread at SS narrows from -355.4 / +28.5 to -355.8 / +18.3 ps about the
  mean.
cluster-t2
  t1 with a trunk segment of 100 um in place of 140, so each branch from a pair node to a row gets
  a repeater, and each half from the centre to a pair node gets two. Every tap's slew falls under
  60 ps; only the two entry pins stay over (DR-23). The trunk has 20 buffers in place of 14, and
  the mean register arrival at SS rises by 27.3 ps in the flow's report, with 1,644 more cells.
cluster-t3
  t1 with the trunk's rule at the third width of the layers' width tables (0.216 um on M4 and M5,
  0.288 um on M6), which would lower the wires' resistance without a stage more. Judged at global
  route and stopped there: the clock stage balances the taps on an estimate that does not see the
  width, and the wider wires move the slices' arrival against the spine's. After repair, setup
  read -19.4 ps at SS and hold -12.7 ps at FF with 52 ends, against +22.1 and +7.5 ps for
  cluster-f9 at the same stage.

cluster-t4
  t2 with the trunk's first buffer beside the pin (DR-23). Seven rows of 10.8 um stand at the
  middle channel's west end around the pin's height, 3.9 um or more from either slice. The
  slices' grid halo towards the middle channel goes from 5 to 1 um, as towards the port bands, so
  the spine's grid reaches the channel: two M6 strap pairs cross it, with M5 straps between them
  that feed the rows' rails. The port bands' one-track M5 columns also reach the channel then,
  where each would end on a strap's far edge (the V5.M5.EN.1 pattern that the band supply's M6 offset was chosen to avoid), so a step
  after the grid is built removes those 116 pieces and their 232 vias, and the grid check still
  finds every shape of VDD and VSS connected. A BUFx16f stands in the entry rows (at 3.08,
  540.54 um) and drives the old entry buffer over 161 um of M6 on the trunk's rule; the chip's
  driver now charges 2 um. The rows hold that buffer, 14 taps and fill, and nothing else.

================================ ============ ============ ============ ============ ============
Figure (flow, final stage)       cluster-f9   cluster-t1   cluster-t2   cluster-t3   cluster-t4
================================ ============ ============ ============ ============ ============
Setup WNS at SS (ps)             +40.2        +31.8        +30.2        -19.4 (1)    +46.8
Hold WNS at FF (ps)              +8.1         +8.5         +8.0         -12.7 (1)    +7.0
Cells                            97,194       97,134       98,838       stopped      96,502
Slew violations (SDC, 60 ps on   8            10           2            15 (1)       0
clock paths)
Entry buffer input slew (ps)     119.9        121.7        123.1        not routed   44.0
Worst tap input slew (ps)        96.3         72.8         under 60     not routed   27.7
Mean register arrival at SS (ps) 508.6        508.0        535.9        not routed   501.5
Port registers about the mean    -355.4 /     -355.8 /     -384.0 /     not routed   -369.1 /
at SS (ps)                       +28.5        +18.3        +13.8                     +6.7
Trunk buffers                    14           14           20           14           21
Router violations, overflow      0, 0         0, 0         0, 0         not routed   0, 0
================================ ============ ============ ============ ============ ============

(1) at global route, after repair. Slews are the largest of the SS and FF sessions.

Cluster-t4 beyond the flow
--------------------------

In the same worktree, ``make cluster`` wrote and read back every view of cluster-t4 (LEF, GDS with
the slices merged, Liberty at each corner against the layout, netlists, SPEF, SDC), and ``make
cluster-check`` passes once the floorplan check lets cells stand in the entry rows, which the branch
also carries; its turned-slice case still fails as it should. ``make flat-timing`` passes at SS,
TT and FF in both modes:

=================================== ========================= =========================
Flat timing (func)                  cluster-f9 (release       cluster-t4
                                    build)
=================================== ========================= =========================
Setup at SS / hold at FF (ps)       +9.1 / +8.1               +9.1 / +7.0
Column ends, setup at SS (ps)       +39.8                     +44.1
Register arrival at SS: least,      442.9, 486.1, 529.8,      448.1, 482.8, 519.5,
mean, most, spread (ps)             86.9                      71.4
Register arrival spread at TT / FF  72.7 / 66.5               58.0 / 53.0
(ps)
=================================== ========================= =========================

The worst setup path at SS lies inside a slice in both, so it does not move.

The slice's corridor columns on their tracks (slice-t1, cluster-t5)
-------------------------------------------------------------------

The slice's one-track M5 columns in its export corridor stand 12 nm west of their tracks in
slice-f13 (each column's centre 36 nm past a track on the 48 nm pitch, read from ``3_grid``),
because the slice's grid script took half the column's width off the stripe offset, which already
counts to the stripe's centre. Cluster-t4's scripts carried that fix too, and the 52 columns then
stand on their tracks and the grid check finds every shape connected. Figures from the flow:

================================ ================= =================
Figure (flow, final stage)       slice-f13         slice-t1
================================ ================= =================
Setup WNS at SS / hold at FF     +9.1 / +8.6       +12.9 / +6.7
(ps)
Cells                            74,208            75,921
Slice insertion delay at SS,     221.0 (183.7 to   234.0 (188.9 to
earliest to latest register (ps) 258.3)            279.0)
Router violations, overflow      0, 0              0, 0
================================ ================= =================

The change moves no cell by design, but the placement and the tree that follow it differ, and the
slice's tree came out 13 ps deeper, with 1,713 more cells. Cluster-t5, which is cluster-t4 on
slice-t1, balances the spine to that deeper slice: the mean register arrival at SS is 526.6 ps in
the flow's report (cluster-t4: 501.5), setup +7.9 ps and hold +7.6 ps, 98,696 cells, no router
violation. The fix is right as geometry; its cost in this draw is the slice's tree, which the next
run should look at before both go in together.

Findings
--------

* The layer hold (t1) is the fix for DR-25's cause at no cost in insertion delay, and should go
  with whichever tap fix is taken.
* The shorter segment (t2) is the fix for DR-24, at two stages more and 27 ps of insertion at SS,
  which moves the mean register arrival further from the plan's aim of 500 ps.
* The wider rule (t3) needs the clock stage to balance on width-aware wire values before it can be
  judged; that goes with DR-26 (balancing on extracted arrivals).
* The entry buffer beside the pin (t4) removes the last two clock-path slews. Its input now rises
  in 18 ps where the old entry buffer's took 120, so that buffer's own delay falls by more than
  the new stage costs: the mean register arrival at SS is 7.1 ps below cluster-f9's with three
  stages more, setup gains 6.6 ps and the port registers' late spread falls from +28.5 to
  +6.7 ps. Hold loses 1.1 ps and 692 cells go.
* t4 is not signed off. Its grid change in the middle channel (the M6 straps 1 um from the slices,
  and the removed column pieces) needs sign-off's DRC, LVS, grid and IR checks, and the clock
  change its clocks, slack and electrical checks, in a whole run with the slices' run beside it.
