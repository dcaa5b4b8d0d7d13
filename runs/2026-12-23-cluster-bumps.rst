====================================
Cluster bump grid offset, cluster-f5
====================================

After the wider upper straps of cluster-f4, the bump-to-slice drop still read 15.43 mV (2.20%) on
VDD in the grid-stage analysis, against the cluster's 2.04% (14.28 mV). The rest of it lay in the
sideways path from the bump columns to the slices (``2026-12-22-cluster-ir.rst``). This run moves
the bump grid so that the path is shorter, and builds the result through routing as cluster-f5.

Cause
-----

Sign-off draws each slice's current at the middle of its M6 supply pins, x = 82.07 um in the west
column and 342.31 um in the east column. The bump grid was centred on the die, 8 columns from x =
37.17 um, VDD first. Each net's columns stand 100 um apart, so a west slice's middle lay 45 um from
the nearest VDD column and an east slice's middle 45 um from the nearest VSS column. The two
columns' middles are 260.24 um apart, which is not a whole number of 100 um steps, so one offset
can't put a column of each net over both. The best offset brings the larger of the four distances
down to 30.12 um.

Fix
---

``flow/vbw_cluster/grid.tcl`` now finds the slices' middles by query and tries every offset of the
first column in 0.01 um steps, with either net first, keeping each column's 16 um pad on the die.
It takes the offset with the smallest largest distance. On this die 9 columns fit, from x = 12.19
um with VDD first:

============ ============================== ==============================
Net          columns (x, um)                 distance to the slices' middles
============ ============================== ==============================
VDD          12.19, 112.19, ..., 412.19      30.12 um (was 45 um)
VSS          62.19, 162.19, ..., 362.19      19.88 um (was 45 um)
============ ============================== ==============================

``flow/vbw_cluster/power_sources.py`` now reads the bump columns from the M9 straps of the grid
stage's DEF instead of placing them again, and stops if two columns are not of alternate nets 50 um
apart or a pad leaves the die. It wrote 9 x 21 bumps, 525 VDD and 420 VSS feed points, into
``signoff/vbw_cluster.toml``.

Figures
-------

The grid stage was analysed with the same scratch script in the open OpenROAD build that
reproduced the sign-off's figure on cluster-f3 (``2026-12-22-cluster-ir.rst``), now with each
slice at the 97.25 mW of slice-f10's whole sign-off run.

=================================== ===================== =====================
Grid stage, open build              VDD                   VSS
=================================== ===================== =====================
cluster-f4, slices at 96.67 mW      15.43 mV (2.20%)      15.18 mV (2.17%)
cluster-f5, slices at 97.25 mW      13.37 mV (1.91%)      10.87 mV (1.55%)
=================================== ===================== =====================

VDD is now the worse net, since its columns stand further from the middles. Its worst point is
u_slice0 at (82.07, 938.68) um.

The grid above M6 changes no signal layer, and ``make cluster`` (8 threads) rebuilt stages 4_scan
to 9_final from the new grid in 6 minutes:

============ ================== ================== =========== ========== ==========
Run          SS setup WNS (ps)  SS setup TNS (ps)  FF hold     overflow   router
                                                   WNS (ps)               violations
============ ================== ================== =========== ========== ==========
cluster-f4   -78.2              -55,660.6          +8.2        0          0
cluster-f5   -78.3              -55,722.1          +8.2        0          0
============ ================== ================== =========== ========== ==========

``make flat-timing`` on cluster-f5 reads setup -72.4 ps at SS in mode func (1,537 endpoints), and
hold +6.9 ps at FF, +11.9 ps at TT and +19.6 ps at SS, against -71.4 ps on cluster-f4. The whole
sign-off run of cluster-f5 is in ``2026-12-23-signoff.rst``.
