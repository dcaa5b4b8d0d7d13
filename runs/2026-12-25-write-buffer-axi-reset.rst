====================================================================================
Write-buffer drains and AXI4 valids in reset, slices f14 to f16, clusters f10 to f13
====================================================================================

Two RTL faults were mended after release 1.0, and both levels were laid out again from the new
RTL. This record covers the faults, the tests that show them, the closure of the new layouts and
their sign-off.

Faults and tests
----------------

Record-writing quads in random block order fell below one a cycle. The summary write buffer
drained one record a cycle, and the reservations of Q2 to Q5 kept five of its eight entries counted
at one writer a cycle, so Q1 waited whenever three records waited on the bank being read. The
buffer now has ten entries and drains up to two records a cycle, one into banks 0 and 1 and one
into banks 2 and 3, each of a record whose bank Q2 is not reading (commit a275897).

``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid`` stayed high for the first three core edges of a
core reset, because their registers reset with the synchronized spine reset. The pin now forces
them low through gates, and the SDC bounds those paths to the core period (commit 3305d75).

Each fault has a test that fails on the released RTL (a565ffc) and passes on the new one, run with
Verilator on the RTL at seed 1:

==================================================  ======================  ==========
check                                               released RTL            new RTL
==================================================  ======================  ==========
slice bench, same_bank: random-order rewrites over  972, FAIL (goal 990)    1000, pass
four banks
cluster bench, workload: ``quads_per_kcycle``       971 (below the goal)    998
(least of the rotating and random-order phases)
cluster bench, core_reset: valids low while         FAIL, 4 errors          pass
``core_rst_n`` is low
==================================================  ======================  ==========

The cluster bench also prints the random-order rate over banks 0 and 2 (817 before, 883 now) and on
bank 0 (514 before, 522 now), which have no goal. At LANES = 8 every stream of the slice bench runs
at 500 with both RTLs.

Layout
------

The ten-entry buffer adds 285 um2 of synthesized cells (8,631 to 8,916 um2). The slice floorplan
derived its outline from that area, which would have grown the die past its goal of 41,000 um2, so
it now keeps the outline of RTL freeze and the starting utilization moves from 62.9% to 63.6%.

The new netlist drew a different clock tree. Its mean register arrival at the clock stage is
284.4 ps against 255.5 ps for the released RTL on the same scripts, and the first export stage's
leaves came out up to 44 ps after the mean, where the leaf moves could not bring them back. Hold
repair then put ten buffers on exp_in paths that had six. Three runs followed:

============  ===================================================  ============  ============
run           change                                               slice setup   cluster setup
                                                                   (flow, SS)    (flow, SS)
============  ===================================================  ============  ============
slice-f14,    new RTL; the ECO's setup repair at the block's 5 ps  +5.7 ps       -47.7 ps,
cluster-f10   margin (at 0 ps the slice read -0.1 ps)                            column ends
slice-f15,    the slice's ECO removes surplus hold buffers on      +8.3 ps       -0.5 ps
cluster-f11   exp_in (1,075 buffers, FF hold slack kept 5 ps
              above the margin)
slice-f15,    the cluster's ECO does the same on its column ends   +8.3 ps       +0.6 ps
cluster-f12   (938 buffers, taken out in the database)
============  ===================================================  ============  ============

The column-end miss of cluster-f10 (``u_slice4/exp_in_data[91]``) carried the slice's setup arc of
60.7 ps. After routing, its exp_in paths read 35 to 40 ps of hold slack at FF against a margin of
4 ps (``exp_in_data[438]``: +40.3 ps), because hold repair runs before routing. With the slice's
surplus buffers gone, the cluster's own hold repair had put a buffer before the port buffer of
``exp_in_data[199]``, whose path then read +52.2 ps of hold at FF. The resizer keeps a buffer that
an input port drives, so the cluster's ECO rewires them in the database.

A first version of that rewiring moved the port onto the buffer's output net instead, and left 760
exp_in ports unread and their port buffers undriven, while the flow's report read the same slack,
because it no longer timed those paths. The sign-off run started on it failed its structure check
and was stopped. The version kept moves the port buffer's input onto the port's net, lifting the
buffer's dont_touch for the move, and the flow gate then passes every item. cluster-f12 ends at
setup +0.6 ps at SS (``axi_bvalid`` into ``u_mem_write.b_resp[0]``), hold +8.4 ps at FF, 99,016
cells, no router violation, and 15 clock-path slews over the SDC's 60 ps in the flow's report.

Port-register skew
------------------

The whole sign-off run on slice-f15 ended SIGNOFF FAIL on clocks alone, with 27 checks passed (setup
+11.7 ps, hold +0.8 ps):

::

  FAIL  clocks       7 of 10 items passed, 1709 s
        fail port_skew/func/SS/core_clk: 0.061974 ns (at most 0.03545),
             u_export_pipe.mid_data[345]$_DFF_P_/CLK at 0.3175, mean 0.2555; 64 of 1535 port registers over

The first export stage's leaves (``clkbuf_leaf_99`` to ``106``) sat 40 to 47 ps after the register
mean at the clock stage, and moving each one level up brought none of them closer. Four trials on
the same placement, judged on the flow's final report:

=============================================================  =======================
change to the clock stage                                      port registers about
                                                               the mean (SS, flow)
=============================================================  =======================
none (slice-f15)                                               -32.6 to +60.6 ps
late leaves take stronger buffers up their branch              -34.0 to +52.8 ps
and first try the net above them closest to the mean           -42.1 to +42.0 ps
and then take delay buffers while those bring them closer      -33.0 to +53.9 ps
but take the first net at or before the mean (slice-f16)       -32.6 to +20.1 ps
=============================================================  =======================

The third trial left one leaf on its own net, because the only nets that brought it closer put it
early, and the fourth lets delay buffers make that up. slice-f16 ends at setup +12.8 ps at SS,
hold +7.6 ps at FF and 76,980 cells in the flow.

Sign-off
--------

The whole run on slice-f16 ended SIGNOFF PASS with 28 checks, on a build of commit 6d1537e's scripts
(a clean clone of that commit built the same DEF in the CI rehearsal):

=====================================  ======================
figure (sign-off)                      slice-f16
=====================================  ======================
setup, worst (SS)                      +18.1 ps
hold, worst (FF)                       +7.4 ps
port-register skew                     30.2 ps
clock-pin slew (TT)                    44.8 ps
power at the peak window (TT)          94.23 mW
static IR drop                         0.278% VSS, 0.235% VDD
IR at 1.25 times peak (maps)           0.347% VSS, 0.293% VDD
gate-level simulation                  18 of 18
mutants                                pass (survivors 16, 99)
=====================================  ======================

cluster-f13, the cluster on slice-f16, has flow figures only: setup +4.6 ps at SS, hold +8.7 ps at
FF, 98,775 cells, 1,309 surplus column-end hold buffers removed, no router violation. Flat timing
of it with slice-f16 passes at every corner and mode (setup +8.8 ps at SS, hold +7.6 ps at FF,
column ends +25.1 ps).

Sign-off's slack check alone on cluster-f13 (``--only slack`` on the CI rehearsal's build) passed 36
of 36 items with setup +6.3 ps at SS and hold +8.4 ps at FF, and its electrical check alone passed
19 of 19. Those are partial runs and no sign-off.

cluster-f12, the cluster on slice-f15, had a whole sign-off run beside this work, to find what the
cluster's own checks read with the new RTL and ECO:

::

  PASS  structure    7 of 7 items passed, 90 s
  PASS  gatesim      14 of 14 items passed, 655 s
  PASS  mutants      3 of 3 items passed, 711 s
  PASS  power        4 of 4 items passed, 4450 s
        note: each vbw_slice counts with the 94.09 mW of its own run
  FAIL  slack        33 of 36 items passed, 5218 s
        fail setup/func/SS: -0.012323 ns (at least 0), axi_bvalid to u_spine.u_mem_write.b_resp[0]$_DFFE_PP_/D;
             7 of 50468 endpoints miss, by 0.05101 ns in all
        fail hold/func/FF: -0.003457 ns (at least 0), u_spine.link[4].u_link.link_row[1].u_stage.rsp_data_out[77]$_DFF_P_/QN
             to u_spine.link[4].u_link.link_row[0].u_stage.rsp_data_out[77]$_DFF_P_/D; 6 of 50466 endpoints miss
  PASS  drc          3 of 3 items passed, 5641 s
  PASS  ir           2 of 2 items passed, 9842 s

Equivalence, crossings (8 of 8), LVS and electrical passed too. The setup miss is an input-port
path: ``axi_bvalid`` passes five buffers (165 ps at SS) before the enable of ``b_resp`` and a 27 ps
hold buffer after it, into a register clocked 53 ps before the mean that the port budget counts
from. The flow's own report read that path at +0.6 ps and the link stage's hold at +8.4 ps, so
sign-off and flow part by about 12 ps on this layout, while on cluster-f13 they agree within 2 ps.
The run ended ``SIGNOFF FAIL vbw_cluster (not signed off): 26 passed; failed: routing, slack,
levels``. Levels failed on slice-f15's run. The routing check's DRC-rule router was killed (exit -9)
by the memory guard that this work ran beside it, so it has no verdict. Clocks passed 16 of 16
(port-register skew 18.1 ps, clock slew 34.7 ps), and IR passed at 1.822% on VDD (12.8 mV at
``u_slice0``) and 1.526% on VSS at 800.22 mW, with each slice at slice-f15's 94.09 mW.

Not run on the new layouts: a whole cluster sign-off, ``make signoff`` from a clean checkout, the
cluster's IR maps and ``signoff run --release`` at either level.
