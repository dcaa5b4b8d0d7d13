=====================================
Whole sign-off run of cluster-f6
=====================================

Cluster-f6 is the layout that ``make cluster`` builds from commit 3990068 on, with slice-f11
inside. ``signoff run signoff/vbw_cluster.toml --record -j 8`` ran for 240 minutes on this machine and
ended every check, beside the flow runs of two trial branches and two sign-off runs of a trial
slice, which the kernel stopped for memory while this one went on. The whole run ended SIGNOFF
FAIL, on DRC bookkeeping alone, with ir, slack, electrical and levels open. Its figures are in
``runs/signoff.csv``.

Results
-------

=========== ========= ==============================================================
Check       Result    Note
=========== ========= ==============================================================
24 checks   PASS      lock, size, structure, design, bench, equiv, rtl, coverage,
                      gatesim (14 of 14), mutants, placement, crossings, lvs, grid,
                      power (827.64 mW), macros, parasitics, corners, exceptions,
                      clocks (16 of 16), constrained, sdc, routing and goals
drc         FAIL      no marker judged; the pending row of cluster-f5's markers
                      matched nothing
ir          OPEN      3.80% VDD, 3.83% VSS (at most 2.04%)
slack       OPEN      setup -69.0 ps at SS, hold met at every corner
electrical  OPEN      1,001 slews at SS, no capacitance miss
levels      OPEN      the slice's run (slice-f11) is OPEN
=========== ========= ==============================================================

The constraint audits (exceptions, clocks, constrained and sdc) ended at 12,919 s and the
routing check, which reroutes the die in strips, at 14,395 s.

DRC is clean. The check fails only on bookkeeping: the pending row that named the 29
V5.M5.EN.1 markers of cluster-f5 now matches nothing ("nothing fails under the pending row
vbw_cluster:drc: remove the row"), so the row is gone. The deck ran on 938 of the die's 4,687
windows, as before.

=============================== ===================== =====================
Figure                          cluster-f5            cluster-f6
=============================== ===================== =====================
setup, worst at SS              -84.3 ps              -69.0 ps
endpoints missing setup at SS   1,660 (-74.0 ns)      1,063 (-45.4 ns)
hold, worst at FF               met                   +3.5 ps
pins over the slew limit (SS)   1,095                 1,001
pins over capacitance           1                     0
static IR drop, VDD / VSS       4.20% / 3.69%         3.80% / 3.83%
DRC markers judged              29                    0
=============================== ===================== =====================

Port timing
-----------

The worst path is exp_in_data[305] into u_slice0. Its budget counts from a spine register at the
mean arrival (u_spine.u_mem_write.burst_addr[304], 831.6 ps at SS through 23 tree cells), and it
is captured at u_slice0's clock pin at 477.7 ps (the next edge's arrival less the period), whose
registers run about 258 ps further in. The
two clock paths share the tree down to clkbuf_5_0_0, yet the report credits 0 ps of common path,
so the 5% derates count on both whole paths. The depth itself comes from the slices: the tree
reaches the farthest slice pins at about 535 ps and the spine's registers must then wait for the
slice's own insertion delay (258.5 ps from the slow view), so they sit about 815 ps deep (clock
stage report). A tree that reaches the slice pins sooner shortens every port path's derated
stretch by the same amount on both sides.

Electrical
----------

Of the 1,001 pins over the slew limit at SS, 650 are slice exp_in pins (worst
u_slice6/exp_in_data[415], 260.6 ps against the slice view's 100.7 ps) and 311 slice exp_out
pins (worst u_slice5/exp_out_data[415], 260.2 ps). These nets run from slice to slice across the
10 um channel and stay as wired, so the slice's own export drivers set their slew, and those
drivers were sized for the slice's 150 ps limit with its own output load. Another 25 are scan
ports, worst scan_out[4] at 2.77 ns: global placement puts each scan port's buffer beside the
slice pin that feeds it (output4295 at y = 688 um for a port at the south edge), and the port
buffers are kept from repair, so the 688 um net from the buffer to the port has none. The rest
are 10 AXI4 and AHB-Lite ports (up to 179 ps) and 6 port buffers' pins.

Static IR drop
--------------

The worst cells are again in the port bands over the export corridors at both ends of the die,
input502 at (88.53, 1069.74) um on VDD and output3397 at (87.94, 8.91) um on VSS. The rows there
take supply only along their M1 and M2 rails. ``make cluster-ir-map`` draws the run's drop at 1.25
times peak power: 33.27 mV (4.753%) on VDD and 33.50 mV (4.785%) on VSS at the same cells
(``2026-12-23-cluster-f6-ir-vdd.png``, red at the largest drop).

Not run
-------

``make flat-timing`` was not run again after this run; its figures (-65.1 ps at SS,
hold met) come from the run recorded in ``2026-12-23-signoff.rst``. The IR maps' drop at the
slices' supply pins was not measured on this run.