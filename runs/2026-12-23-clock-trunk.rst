==============================================================
Clock trunk, SLVT clock cells and scan order by leaf (cluster-f7)
==============================================================

The whole run on cluster-f6 missed setup by 69.0 ps at SS on 1,063 port paths. The spine's
registers were clocked about 815 ps deep on a 709 ps period: the tree builder's own tree from a
pin on the south edge reached the farthest slice pins at about 535 ps, and each slice added
258.5 ps from its pin to the middle of its registers. Port budgets count from the mean arrival,
and a port path's reference register shares no clock path with the other end, so the 5% derates
took about 80 ps of every port path at SS, and hold repair of the same window at FF put 150 to
300 ps of hold buffers on the input paths. The plan's section Clock distribution derives the
new structure. This record gives the runs that led to it.

All runs are ``make cluster`` in one build folder at 8 threads, each level redone from the stage
that changed. Figures are the flow's own reports (routed and extracted at 9_final), not sign-off's.

Steps
-----

slice-f12a
  SLVT clock buffers and ``ICGx2`` SLVT gates in the slice. The slow view's insertion delay falls
  from 258.5 to 195.0 ps (165.0 to the earliest register, 224.9 to the latest), and the flow's
  mean register arrival at the tree from 309.1 to 239.5 ps. Raising the tree's slew aim from 50
  to 65 ps instead gave 245.8 ps and port registers up to 40.5 ps late, so the aim stays at 50.

cluster-c1
  ``core_clk`` on the west edge in the middle channel, the H-tree of ``BUFx16f`` SLVT buffers,
  one tap a row for the slice pins and the spine's nearest registers. The router marked the M6
  pin of 0.064 um, because the M6 width table allows 0.032 or 0.16 um only. The same holds for the
  trunk rule of twice the width on every layer.

cluster-c2
  Trunk wires at the next widths that the tables allow (0.12 um on M4 and M5, 0.16 um on M6) at
  twice the spacing, and a pin of 0.16 um. Router clean. The slice pins arrive at about 285 ps
  routed; the tree builder delayed the spine's leaves below each shared tap to 537 ps, past the
  slices' registers, and the balancing step then delayed the slice pins by 20 ps to meet them.

cluster-c4
  Each row gets a slice tap and a spine tap side by side. The tree builder builds only the spine
  taps' trees, and each spine tap then takes the clock buffers in front of it that bring its
  registers nearest the slices' registers. Scan chains are ordered by clock leaf once the tree is
  built (below).

slice-f12b, cluster-c5 (not kept)
  A buffer at every export pin of the slice, in the stage regions. At the cluster the slews at the
  slices' exp_in pins rose to 325 ps against a new limit of 75 ps, and setup TNS from -1.4 to
  -14.2 ns, because the output buffers stood where global placement put them in a region 78 um
  tall, up to its far end from the pins, and each input buffer added its delay to the first stage's
  setup. The change was taken out; placing the buffers at their pins is the next attempt.

cluster-f7
  The spine's 309 gates take the slice's ``ICGx2`` SLVT cell, and each spine tap's delay buffer
  stands beside its tap rather than beside the pair node that drives the tap.

Scan order by clock leaf
------------------------

Chains are stitched by location after global placement, before the tree exists, so neighbours on
a chain hang on different leaves of the tree. Hold repair then padded nearly every such link: in
slice-f11, 10,395 hold buffers sat on 8,398 of 11,535 links between leaves, against 7 on the links
within one leaf (runs/2026-12-23-cell-growth.rst). The clock stage now walks each chain from
scan_in to scan_out and stitches it again leaf by leaf, keeping its flops, its last flop and each
synchronizer pair together. Links between leaves fall from 11,451 to 1,341 in the slice and from
13,611 to 1,891 in the spine.

A first version also moved the chain's way out to scan_out onto the new last flop. Where that way
ran through a repair buffer that also drives logic, the logic then took the wrong register: the
whole sign-off run of that slice failed equivalence on 3 registers (``u_miss_unit.visit_index[5]``,
``u_range_tree.p1_quad[15]``, ``u_range_tree.p5_quad[4]``) and gate simulation on every test. The
last flop now stays last, so the way out is never touched.

Figures
-------

Flow figures at 9_final, SS for setup and FF for hold, with the cell counts of ``make cell-count``
(taps left out). Run table rows: slice-f12 and cluster-f7.

=================================== ============== ============== ============== ==============
Figure                              slice-f11      slice-f12      cluster-f6     cluster-f7
=================================== ============== ============== ============== ==============
mean register arrival at SS         297.0 ps       233.3 ps       816.8 ps       491.4 ps
slice insertion (slow view, mean)   258.5 ps       195.5 ps
setup, worst                        +0.1 ps        +9.8 ps        -71.1 ps       -28.4 ps
setup, total                        0              0              -48.4 ns       -6.45 ns
hold, worst                         +6.9 ps        +8.2 ps        +9.3 ps        +8.4 ps
pins over a slew limit              0              2              1,019          753
cells                               87,401         75,319         122,887        95,158
hold buffers                        20,722         9,379          36,700         9,468
clock buffers                       1,565          1,030
router violations                   0              0              0              0
=================================== ============== ============== ============== ==============

The eight slices and the spine together hold 697,710 cells as routed, against 822,095 before and
the specification's estimate of about 304,000 (runs/2026-12-23-cell-growth.rst gives the kinds).
The intermediate cluster runs read, at 9_final: cluster-c1 -50.2 ps (TNS -14.5 ns, 1 router
marker), cluster-c2 -43.2 ps (TNS -9.1 ns, mean 524.0 ps), cluster-c4 -53.6 ps (TNS -1.4 ns,
mean 513.0 ps, worst on exp_out at the column ends) and cluster-c5 -53.2 ps (TNS -14.2 ns).

Sign-off
--------

``signoff run signoff/vbw_slice.toml --record -j 8`` on slice-f12 (the scripts of commit 2bf2bb9)
took 29 minutes:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 432 s
         fail slew/func/SS: 2 pins over; worst exp_out_data[381] 0.1666 ns (at most 0.15), exp_out_data[494] 0.1597 ns (at most 0.15)
   PASS  slack        36 of 36 items passed, 438 s
   PASS  ir           2 of 2 items passed, 1133 s
   PASS  gatesim      18 of 18 items passed, 1377 s
   FAIL  clocks       8 of 10 items passed, 1747 s
         fail slew/func/TT: 68.206 ps (at most 60), u_refine_cache.g_lane[15].u_lane.row_q[57]$_DFF_P_/CLK; 3 of 17850 pins over
   SIGNOFF FAIL vbw_slice (not signed off): 26 passed; failed: clocks, electrical

Its figures: setup +13.5 ps, hold +7.6 ps, clock latency 215.7 ps, port-register skew 20.3 ps
(at most 35.45; slice-f11 40.1 ps), IR drop 0.303%, power 96.35 mW.

``signoff run signoff/vbw_cluster.toml --only parasitics,slack,clocks,electrical,corners,equiv,rtl
-j 4`` on cluster-f7 passed equiv (the spine's reordered chains included), rtl, parasitics and
corners. Its timing reports of mode func read, at SS, setup -23.8 ps at exp_in_data[624] into
u_slice4 and slew over the limit at 728 pins (496 slice exp_in and 220 slice exp_out pins, 14
ahb_hrdata ports and axi_rready), and at FF hold -1.0 ps at axi_rdata[19]. Its shift-mode audit at
SS had run for over an hour when these records were written, so the run's verdict on slack,
clocks and electrical is not recorded here.

``make flat-timing`` on both (3.5 minutes) read setup -21.5 ps at SS in mode func on 351
column-end port paths (cluster-f6: -65.1 ps, 1,119), slice to slice +57.3 ps, hold met at every
corner (+8.2 ps at FF), a mean register arrival of 466.0 ps at SS (spine 462.9 ps), and clock
slew of 70.5 ps at TT at the slice pin that the slice's own run names.

Open
----

The review of the change (*Modillion-VBW design review*, DR-23 to DR-27) found that the clock
port's specified ``BUFx4`` driver cannot charge the 165 um from the pin to the first row within
the SDC's 60 ps clock-path limit, that the routed trunk is not symmetric (the south half extracts
at 4,385 ohm against 2,314 in the north, so the rows' slice pins spread over 31 ps at SS while the
estimate reads them within 4.4 ps), and that the balancing buffers are chosen on that estimate.
Those stay open with the cluster's clocks, electrical and slack rows.
