=====================================================
Whole sign-off runs of slice-f8 and cluster-f3
=====================================================

Both runs read the layouts of slice-f8 and cluster-f3, rebuilt by ``make slice`` and ``make
cluster`` at commit 930921a, whose netlists are the same as at 4e69a2e (the RTL changes between
them are checks that synthesis leaves out). ``signoff run signoff/vbw_slice.toml`` ran first, then
``signoff run signoff/vbw_cluster.toml``, whose check of levels reads the slice's run.

Slice
-----

::

    OPEN  electrical   15 of 19 items passed, 268 s
            fail slew/func/SS: 3 pins over; worst exp_out_data[12] 0.1694 ns (at most 0.15), ...
            fail slew/func/TT: 1 pins over; worst exp_out_data[12] 0.1526 ns (at most 0.15)
    OPEN  ir           0 of 2 items passed, 1198 s
            fail drop/VDD: 3.7819 % (at most 0.36), 26.5 mV at clkbuf_leaf_0__019731_ (80.838, 59.67)
            fail drop/VSS: 3.4544 % (at most 0.36), 24.2 mV at clkbuf_leaf_4__019731_ (80.946, 59.4)
    figures: ... power_mw=96.674 period_ns=0.709 setup_slack_ns=0.006884 hold_slack_ns=0.007261 ...
    SIGNOFF OPEN vbw_slice (not signed off): 26 passed; open: ir, electrical; not applicable: frozen,
    antenna, rebuilt, levels, goals, faults

The port-register skew, which failed on slice-f6 (42.75 ps), passed at 30.5 ps (at most 35.45)
once the export bus's first stage lost its clock gate, so its row left ``signoff/pending``. A run
on the same layout before that row was removed and before ``runs/signoff.csv`` was brought up to
date failed on those two bookkeeping items alone. Coverage was 99.0% of lines and 98.2% of
branches, and mutants 93.3% (95.0% of control mutants). The run's notes name three survivors
(``u_summary_cache.g_entry[6].record_q[96]`` stuck at 1 and two in ``u_range_tree.p4_max``), which
still need a sharper test.

SRAM power at the workload's worst window (1,697.7 to 1,879.2 ns), from ``power/instances.tsv``,
before the 0.4 mW per macro that ``power.macro_mw`` adds:

============================== ============ ==================================
Macros                         Each (mW)    With the idle 0.4 mW (mW)
============================== ============ ==================================
refinement, g_macro[0] to [7]  3.69 to 3.88 4.09 to 4.28, so no raise is needed
summary, g_bank[0] to [3]      1.61 to 1.66 2.01 to 2.06
============================== ============ ==================================

The refinement macros are accessed every cycle in that window and come out at or above the 4 mW
estimate, as the review's fix for the SRAM power asks. These figures rest on the SRAM's
typical-only abstract model and are estimates.

The static drop rose from 2.407% (slice-f6) to 3.782% on VDD. The worst point is still in the
export corridor at about y = 59 um, now at the leaf buffers of one gated clock branch. The IR maps
at 1.25 times peak are ``2026-12-22-slice-f8-ir-vdd.png`` and ``-vss.png`` (``make
slice-ir-map``): 33.09 mV (4.727%) on VDD and 30.23 mV (4.318%) on VSS, red at the largest drop.

Cluster
-------

The first whole run of the cluster (at commit 2b19b45, before the last bench and check
changes) failed gate-level simulation and crossings, and was stopped once those were understood:

* The slices' RTL checks fired at time 0 and 2 ns, because the spine's netlist powers up at random
  and the slices' reset pipeline carried random pulses. The checks now start after 8 cycles in
  reset (commit 23415ed; synthesis leaves them out and the netlists are unchanged).
* The bench's startup fabric reset lasted 2.6 fabric cycles, and its mid-traffic core resets drew
  2 to 8 cycles, below the 4 cycles that the specification asks for. From a random start, the first
  left HREADYOUT at 1 in the first cycle after the reset, and a 3-cycle core reset during a W burst
  let the spine hold W for 2 cycles after L2 left reset. The bench now keeps to 4 cycles
  (commit 930921a), and all 14 gate-level runs pass.
* Crossings wanted the scan inputs listed in mode func, the request synchronizer's own reset under
  ``gated_by``, and no entry for mode shift, which is not searched (commit c0a9eb8).

The second whole run, on the same layout at commit 930921a, gave:

::

    PASS  gatesim      14 of 14 items passed, 760 s
    PASS  crossings    8 of 8 items passed, 1034 s
    PASS  lvs          7 of 7 items passed, 2896 s
    PASS  drc          3 of 3 items passed, 3380 s
    FAIL  electrical   12 of 19 items passed, 4909 s
            fail slew/func/SS: 622 pins over; worst u_slice2/exp_in_data[346] 0.261 ns (at most 0.1189)
            fail port_buffers: 2066 ports meet logic with no buffer or pad between: ahb_haddr[0], ...
    OPEN  slack        35 of 36 items passed, 4913 s
            fail setup/func/SS: -0.046715 ns (at least 0), exp_in_data[163] to u_slice0/exp_in_data[163];
            1190 of 50468 endpoints miss, by 26.24 ns in all

Hold passed at every corner (worst +1.9 ps at FF in mode func). The electrical misses were not in
``signoff/pending`` when the run started, so that check reads FAIL, and they now stand there with
their cause. The structure check failed on ten tied AXI4 burst outputs and the unread ``ahb_htrans[0]``,
which are now listed under ``[[allow]]`` with their reasons (``--only structure`` then passed 7 of
7). When this record was written, the run had ended these checks and was still in its timing
audit of mode shift, its routing trace and the IR analysis of VSS. Its VDD voltages were written,
and the project's IR map reads them as 29.96 mV (4.28%) at peak power and 37.45 mV (5.35%) at
1.25 times peak (``2026-12-22-cluster-f3-ir-vdd.png``), worst at a slice supply pin at (82.07,
930.56) um, against the cluster's 2.04%. The map covers the spine's own cells; the slices' cells
are not in the cluster's voltage file.


The third whole run (``signoff run signoff/vbw_cluster.toml --record``, patience 3) read the same
cluster-f3 layout at commit e55054e. The run before it had been stopped by the machine's
out-of-memory killer after its DRC, while trial builds shared the machine. The third run repeated
the second's figures on every check that it ended:

::

    PASS  lock, size, structure, design, bench, equiv, coverage, rtl, placement, mutants
    PASS  gatesim      14 of 14 items passed, 474 s
    PASS  lvs          7 of 7 items passed, 1411 s
    PASS  drc          3 of 3 items passed, 3569 s
    PASS  power        4 of 4 items passed, 4543 s
    PASS  crossings    8 of 8 items passed, 4597 s
    PASS  grid         7 of 7 items passed, 4926 s
    PASS  parasitics   3 of 3 items passed, 5622 s
    OPEN  electrical   12 of 19 items passed, 5622 s
            fail slew/func/SS: 622 pins over; worst u_slice2/exp_in_data[346] 0.261 ns (at most 0.1189)
            fail port_buffers: 2066 ports meet logic with no buffer or pad between: ahb_haddr[0], ...
    OPEN  slack        35 of 36 items passed, 5627 s
            fail setup/func/SS: -0.046715 ns (at least 0), exp_in_data[163] to u_slice0/exp_in_data[163]
    PASS  corners      11 of 11 items passed, 5627 s
    PASS  macros       7 of 7 items passed, 5628 s

Its VDD voltages read 29.96 mV (4.28%) again at the same slice pin. When this record was written,
the run had been in its timing audit of mode shift for over 70 minutes (single-threaded), so its
IR analysis of VSS, the clocks, routing and constraint checks, levels and record had not ended,
and the cluster has no verdict from a whole run yet.
