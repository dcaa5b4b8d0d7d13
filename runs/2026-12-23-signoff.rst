=====================================================================
Whole sign-off runs of slice-f10, cluster-f5 and slice-f11
=====================================================================

The runs read layouts that ``make slice`` and ``make cluster`` rebuild from this repository:
slice-f10 at commits 9fad7ba to 40ab515, cluster-f5 at commits 8d87f39 to 40ab515 (the bump grid
of ``2026-12-23-cluster-bumps.rst``), and slice-f11 from commit 709844c on. ``signoff run
signoff/vbw_slice.toml --record -j 8`` ran first, alone on the machine, then ``signoff run
signoff/vbw_cluster.toml --record -j 8``, whose check of levels reads the slice's run. The
cluster's DRC found a fault inside the slices, so slice-f11 carries an ECO for it and had a whole
run of its own. The figures of the last runs are in ``runs/signoff.csv``.

Slice-f10
---------

The run took 32 minutes and ended OPEN on two checks, both listed in ``signoff/pending``:

::

    OPEN  electrical   15 of 19 items passed, 398 s
            fail slew/func/SS: 6 pins over; worst exp_out_data[417] 0.211 ns (at most 0.15), ...
            fail slew/func/TT: 2 pins over; worst exp_out_data[417] 0.1676 ns (at most 0.15), ...
    PASS  slack        36 of 36 items passed, 405 s
    PASS  ir           2 of 2 items passed, 1208 s
    OPEN  clocks       7 of 10 items passed, 1900 s
            fail port_skew/func/SS/core_clk: 0.040089 ns (at most 0.03545),
            u_export_pipe.mid_data[396]$_DFF_P_/CLK at 0.3148, mean 0.2747; 159 of 1539 port registers over
    SIGNOFF OPEN vbw_slice (not signed off): 25 passed; open: clocks, electrical; not applicable:
    frozen, antenna, rebuilt, levels, goals, faults, record

Every other check passed: lock, size, placement, structure, design, grid, coverage, crossings,
equiv, bench, macros, rtl, lvs, parasitics, corners, routing, power, gatesim (18 of 18), drc,
mutants, exceptions, constrained and sdc. The figures against slice-f8's whole run:

=============================== ===================== =====================
Figure                          slice-f8              slice-f10
=============================== ===================== =====================
setup, worst at SS              +6.9 ps               +11.0 ps
hold, worst at FF               +7.3 ps               +6.2 ps
static IR drop, VDD / VSS       3.782% / 3.454%       0.296% / 0.257%
port-register skew at SS        30.5 ps               40.1 ps
export pins over 150 ps (SS)    3                     6
power at peak                   96.67 mW              97.25 mW
lines / branches covered        99.0% / 98.2%         99.0% / 98.2%
mutants caught (control)        93.3% (95.0%)         93.3% (95.0%)
=============================== ===================== =====================

The port-register skew comes from one branch of the tree. The late register,
u_export_pipe.mid_data[396], hangs seven buffers below the root (clkbuf_0, clkbuf_2_2__f,
clkbuf_leaf_9, clkbuf_4_8__f, clkbuf_leaf_109, clkbuf_6_10__f and clkbuf_leaf_148) and arrives at
about 315 ps at SS, while first-stage registers of the same stage under a faster last buffer
(mid_data[10], under clkbuf_6_14__f) arrive at about 281 ps, and the mean is 274.7 ps. A timing
view of the slice alone also shows the cost of the export inputs' extra 40 ps of hold: 7 hold
buffers (219 ps at SS) on exp_in_data[10].

The worst drop is at a clock leaf buffer at (136.30, 215.73) um, in the port logic by the
spine-facing edge, no longer in the export corridor. The IR maps at 1.25 times peak
(``make slice-ir-map``) read 2.59 mV (0.370%) on VDD and 2.25 mV (0.321%) on VSS, against the
slice's 0.45% share at that power (``2026-12-23-slice-f10-ir-vdd.png`` and ``-vss.png``).

SRAM power in the workload's worst window (1,697.7 to 1,879.2 ns), from ``power/instances.tsv``,
before the 0.4 mW a macro that ``power.macro_mw`` adds:

============================== ============ ==================================
Macros                         Each (mW)    With the idle 0.4 mW (mW)
============================== ============ ==================================
refinement, g_macro[0] to [7]  3.68 to 3.87 4.08 to 4.27, so no raise is needed
summary, g_bank[0] to [3]      1.60 to 1.66 2.00 to 2.06
============================== ============ ==================================

These rest on the SRAM's typical-only abstract model and are estimates.

Cluster-f5
----------

::

    PASS  lock, size, structure, design, bench, equiv, coverage, rtl, placement
    PASS  gatesim      14 of 14 items passed, 560 s
    PASS  mutants      3 of 3 items passed, 788 s
    PASS  crossings    8 of 8 items passed, 1369 s
    PASS  power        4 of 4 items passed, 2071 s
    PASS  grid         7 of 7 items passed, 3106 s
    PASS  lvs          7 of 7 items passed, 4108 s
    FAIL  drc          3 of 4 items passed, 4732 s
            fail rule/V5.M5.EN.1: 29 of 'Min. enclosure of V5 by M5 on at least two opposite
            sides : 11nm' at (342.45, 1063.57) in vbw_cluster, ... ; stock blocks have none
    PASS  macros       7 of 7 items passed, 4806 s
    OPEN  ir           0 of 2 items passed, 5416 s
            fail drop/VDD: 4.2029 % (at most 2.04), 29.4 mV at input498 (88.587, 1069.74)
            fail drop/VSS: 3.6857 % (at most 2.04), 25.8 mV at input511 (88.857, 1070.55)
    PASS  parasitics   3 of 3 items passed, 5972 s
    OPEN  electrical   7 of 19 items passed, 5972 s
            fail slew/func/SS: 1095 pins over; worst scan_out[4] 2.892 ns (at most 0.15), ...
            fail capacitance/func/SS: 1 pins over; worst u_slice4/scan_out[2] 50.91 fF (at most 46.08)
    OPEN  slack        35 of 36 items passed, 5976 s
            fail setup/func/SS: -0.084323 ns (at least 0), axi_rdata[184] to
            u_spine.u_mem_read.beat_data[184]$_DFF_P_/D; 1660 of 50468 endpoints miss, by 74.02 ns in all
    PASS  corners      11 of 11 items passed, 5976 s

The constraint audits of modes shift and func at SS then took 73 and 84 minutes
(single-threaded), and the checks behind them passed:

::

    PASS  exceptions   3 of 3 items passed, 14772 s
    PASS  clocks       16 of 16 items passed, 14772 s
    PASS  constrained  19 of 19 items passed, 14773 s
    PASS  sdc          23 of 23 items passed, 14776 s

When this record was written the routing check was tracing its tiles, so routing, levels and
record had no result, and the run has no verdict yet.

DRC. The 29 markers lie inside the slices, at the ends of the four export-corridor supply
columns that stop at an M6 strap (x = 79.92, 80.21, 94.32 and 94.61 um in the slice). A column is
an M5 wire of the layer's least width, 24 nm, and its V5 cuts are drawn as wide as the column and
as tall as the strap, so a cut at the column's end has no M5 beyond it on any side. The other 48
columns run to the core's edge and have M5 beyond their end cuts. The slice's own run drew 89 of
its 442 DRC windows and none of these, while the cluster's drew 938 of 4,687. Slice-f11 removes the
8 cuts by an ECO on the routed database (``flow/vbw_slice/eco.tcl``); each of those columns keeps
its other 57 cuts to the M6 straps of its net.

Static IR. The worst cells are the port buffers and fillers of the port bands over the export
corridors (29.4 mV at (88.59, 1069.74) um in the north band, 26.3 mV in the south band). The band
rows over a corridor take supply only along their M1 and M2 rails from the M5 straps on either side,
since the spine's M5 straps are kept off the bus there, and each band holds 512 port buffers that
switch with the bus. At the slices' supply pins the drop is 13.2 mV (1.89%), so the bump offset of
``2026-12-23-cluster-bumps.rst`` closed the bump-to-slice part, as its grid-stage analysis
(13.37 mV) foretold. The IR map at 1.25 times peak (``make cluster-ir-map``,
``2026-12-23-cluster-f5-ir-vdd.png``) reads 36.78 mV (5.25%) on VDD and 32.25 mV (4.61%) on VSS,
red at the largest drop, with the slices shown by their pin points.

Electrical. Of the 1,095 pins over their slew limit at SS, 648 are slice exp_in pins (worst
u_slice5/exp_in_data[415], 261 ps against the slice's 100.7 ps) and 307 are slice exp_out pins, on
nets between two slices or between a slice and its port buffer, which the cluster leaves as wired.
The worst are the scan ports (scan_out[4], 2.89 ns), whose nets run from a slice pin at any row to
a port buffer at the die's south edge and were kept as wired too. Cluster-f6 repairs those again.
The port_buffers item, which failed on cluster-f3 with 2,066 ports, passes.

Slack. Every one of the 1,660 failing endpoints is a port path: the AXI4 and quad inputs into the
spine, exp_in into the column tops and exp_out from the column ends. Hold passes at every corner.
The worst path shows the cause. Its capture register sits next to the clock port, and a chain of
about 20 clock buffers delays it to the tree's mean arrival of about 830 ps at SS. The port budget
counts from that mean, with no common-path credit between the budget's reference and the
register, so the 5% derates open a window of about 85 ps at SS. Hold repair at FF closes the same
window there (about 50 ps), and its buffers take 150 to 300 ps at SS on the input paths. In flat
timing the worst column-top input passes 13 hold buffers inside the slice (296 ps), and the worst
quad input 7 in the spine (183 ps).

Slice-f11
---------

Slice-f11 is slice-f10 with the ECO above. A check of its DEF finds 52 corridor columns with 3,060
V5 cuts and none at a column's end (slice-f10 had 8). Its whole run, at commit 3990068 in a build
of its own, repeated every figure of slice-f10's run (setup +11.0 ps, hold +6.2 ps, IR 0.296% and
0.257%, power 97.25 mW), with the same two open checks:

::

    OPEN  electrical   15 of 19 items passed, 293 s
    PASS  slack        36 of 36 items passed, 296 s
    PASS  ir           2 of 2 items passed, 1447 s
    PASS  drc          3 of 3 items passed, 1449 s
    OPEN  clocks       7 of 10 items passed, 1571 s
    SIGNOFF OPEN vbw_slice (not signed off): 25 passed; open: clocks, electrical; not applicable:
    frozen, antenna, rebuilt, levels, goals, faults, record

Its DRC again drew 89 windows, so it does not show by itself that the markers are gone. That is
left to the cluster's next run.

Not run
-------

Cluster-f6 (slice-f11 inside, and the scan ports' nets repaired again) had its whole run later, in
``2026-12-23-cluster-f6-signoff.rst``.
Its flow reads setup -71.1 ps at SS (TNS -48.4 ns), hold +9.3 ps at FF, 1,019 slew and no
capacitance misses in the flow's own count (cluster-f5: 1,126 and 1), overflow 0 and no router
violation, and ``make flat-timing`` reads setup -65.1 ps at SS (1,119 endpoints) with hold met at
every corner.
