==================================
Cluster static IR drop, cluster-f4
==================================

The whole sign-off run of cluster-f3 read 29.96 mV (4.28%) on VDD at peak power, worst at a slice
supply pin at (82.07, 930.56) um, against the cluster's 2.04%. This record finds the cause, widens
the upper straps in three steps, and builds the best grid through routing as cluster-f4.

Models
------

Two short analyses, run as scratch scripts and not kept in the project, drove this work. One runs
the router's static analysis on a stage's database, and one runs the same steps in the open
OpenROAD build on the stage's DEF. Both take the bump feed points of ``signoff/vbw_cluster.toml``
as voltage sources and each slice at the 96.67 mW of its own sign-off run (slice-f8). Resistances
are the sign-off's: the platform's values up to M7, and 0.401 ohm a square on M8 and M9. At the
grid stage only the slices draw current. On cluster-f3's placed database the spine's cells, at an
input activity of 0.2, added 0.07 mV at the worst pin (25.54 against 25.61 mV).

The two tools model a slice's supply pin differently. The open build, which sign-off runs, draws a
slice's whole current at the centres of its 59 M6 pin straps, which are tied together at the
slice's own node. That puts each slice's 138 mA on one line, x = 82.07 um in the west column and
342.31 um in the east column. The router's analysis spreads the current over the pins' nodes, as a
slice's cells would draw it. So the open build reproduces the sign-off's figure, and the router's
analysis gives the drop that the slices' own cells would see if their current were spread evenly.

====================================== ============================ ============================
Model, cluster-f3 grid (3_grid)        VDD                          VSS
====================================== ============================ ============================
sign-off, routed (whole run)           29.96 mV, (82.07, 930.56)    not read
open build, grid stage                 29.94 mV, u_slice0 centre    29.70 mV, u_slice7 centre
router, grid stage                     25.54 mV, u_slice4 centre    24.00 mV, u_slice0 centre
====================================== ============================ ============================

Cause
-----

The bump columns alternate every 50 um, so each net's columns stand 100 um apart, at x = 37.2,
137.2, 237.2 and 337.2 um for VDD. The west slices' pin centres at x = 82.07 um lie 45 um and 55 um
from the two nearest VDD columns, and under a VSS column. The east slices' centres lie 5 um from a
VDD column and 45 um from the nearest VSS column. The current must cross that distance sideways,
and M8 is the only upper layer that runs that way. In cluster-f3 each net had one 1.6 um M8 strap
every 10.8 um, 15% of the layer, at 0.251 ohm/um a strap. The slices' own M6 pins (0.288 um every
4.32 um) carry the rest.

Each layer's share was found by setting its resistance to zero in the open build (VDD, grid stage):

========= ================== =====================
Layer     cluster-f3 grid    cluster-f4 grid
========= ================== =====================
none      29.94 mV           15.43 mV
M9        23.6 mV            12.6 mV
M8        9.45 mV            3.92 mV
M7        24.9 mV            13.3 mV
M6        6.28 mV            1.97 mV
========= ================== =====================

The vias are not the cause. Every crossing has its via array, and none is missing at the halos or
in the channels, where the spine has no M6 to land on:

============================ ============================== ===============================
Connection                   cluster-f3                     cluster-f4
============================ ============================== ===============================
bump to M9                   4 straps of 1.6 um, 4 um       5 straps of 1.6 um, 3.8 um
                             apart, 4 feed points a bump    apart, 5 feed points a bump
M9 to M8                     196 cuts at 0.114 um           238 cuts at 0.114 um
M8                           1.6 um every 10.8 um a net     2.0 um every 6.0 um a net
M8 to M7                     147 cuts at 0.078 um           182 cuts at 0.078 um
M7                           0.544 um every 5.4 um a net    0.544 um every 2.7 um a net
M7 to slice M6 pins          28 cuts at 0.078 um, 29 M7     28 cuts at 0.078 um, 59 M7
                             straps (west) or 30 (east) on  straps on each of the 59 pins
                             each of the 59 pins
============================ ============================== ===============================

Attempts
--------

Each step was judged on its grid stage in both models, and each keeps the one before.

======================================== ====================== ======================
Grid                                     open build, VDD / VSS  router, VDD / VSS
======================================== ====================== ======================
cluster-f3                               29.94 / 29.70 mV       25.54 / 24.00 mV
1: M8 at 2.0 um every 6.0 um             17.16 / 17.04 mV       14.64 / 13.97 mV
2: and M7 pairs every 2.7 um             16.21 / 15.79 mV       13.78 / 13.25 mV
3: and five M9 straps under each bump    15.43 / 15.18 mV       13.02 / 12.50 mV
======================================== ====================== ======================

M8's 2 um is the layer's widest wire, and 1 um is its wide-wire spacing, so M8 can't carry more.
M7's 0.544 um is the widest width of its table. The grid builder drops M9 straps of one net that
stand 2.0 um apart or less (five 2.0 um straps at 3.5 um came out as three), so the pad takes five
1.6 um straps at 3.8 um.

The best grid reads 15.43 mV (2.20%) on VDD in the sign-off's model, still over the 2.04% (14.28
mV). The rest lies in the sideways path that M8 and the slices' M6 pins share, because the
sign-off draws each slice's current at its pin centres, 45 um from the nearest bump column of one
net. With the current spread over the pins, the same grid reads 13.02 mV (1.86%).

Routed layout
-------------

This grid on the slice-f8 layout, without the port bands, built at 4 threads. Figures from
``build/vbw_cluster/reports``.

============ ================== ================== =========== ========== =========
Run          SS setup WNS (ps)  SS setup TNS (ps)  FF hold     overflow   router
                                                   WNS (ps)               violations
============ ================== ================== =========== ========== =========
cluster-f3   -47.1              -25,435.0          +2.5        0          0
cluster-f4   -49.2              -27,791.4          +2.3        0          0
============ ================== ================== =========== ========== =========

The worst paths are the same exp_in_data port paths into u_slice0 and u_slice4 as in
cluster-f3. The grid above M6 changes no signal layer, but global placement came out different
from its first step on (5_global at -67.1 ps against -101.5 ps), and the cells rose from 128,054 to
133,602 (SLVT 21.1%). ``make cluster-gate`` passes, with the setup miss listed in
``signoff/pending``. On the routed database the router's analysis reads 13.02 mV on VDD and 12.50
mV on VSS, with the spine's cells at 134 mW.

Next step
---------

The remaining drop comes from the distance between each net's bump columns and the line of the
slices' pin centres (45 um for VDD in the west column, 45 um for VSS in the east column). The
bump grid is centred on the die. Shifting it by 25 um in x would bring the worst of the two nets
to about 35 um from both lines. That has not been tried.

Not checked
-----------

``signoff run signoff/vbw_cluster.toml --only ir`` on cluster-f4 was stopped by the machine's
out-of-memory killer 15 minutes in, after its power step, so it gave no drop. That power step put
the spine's own cells at 49.7 mW in the workload's worst window (``power/instances.tsv``), less
than the 134 mW that an input activity of 0.2 gives in the router's analysis. The sign-off's figure
for cluster-f4, the open build's figure on the routed DEF, DRC and LVS of the new straps, and flat
timing were not run. The figures of this record are therefore the grid stage's, in a model that
reproduced the sign-off's figure on cluster-f3 to 0.02 mV.
