=============================================================
Cell growth from synthesis to routing (slice-f11, cluster-f6)
=============================================================

The specification estimates about 304,000 cells as placed, 34,000 in each slice and 32,000 in the
spine. The routed slice-f11 has 87,401 cells and the routed spine of cluster-f6 has 122,887, so
the cluster as built holds 822,095, 2.7 times the estimate. Synthesis alone gives 1.5 times
(460,049). We counted both levels by kind at six stages to see where the rest comes from.

``make cell-count`` runs ``flow/check/cell_kinds.tcl`` on the synthesized netlist and on the
databases of stages 4_scan, 6_placed, 7_clock, 8_route and 9_final, at 4 threads. It read the
databases of slice-f11 and cluster-f6 as built (through links, without rebuilding them), took 13 s
for all twelve counts and peaked at 2.0 GB. The slices inside the cluster are its macros, so the
cluster's columns are the spine's own cells.

Rules
-----

Every cell gets the kind of the first rule that it meets, in this order:

================================ ==========================================================
Kind                             Rule
================================ ==========================================================
macros                           block master (SRAMs in the slice, slices in the cluster)
fill and decap                   CORE SPACER class, listed and left out of the totals
taps and end caps                WELLTAP class, end caps by their ``PHY_EDGE_ROW`` names
clock gates                      has a GCLK pin
scan flops, other sequential     sequential master with or without an SI pin
tie cells                        TIEHI or TIELO
clock buffers and inverters      buffer or inverter on the clock network, which is followed
                                 from every register and gate clock pin back to its root and
                                 then forward from the root, through buffers, inverters and
                                 gates (``clkbuf``, ``clock_split``, ``clock_delay``), or whose
                                 output net has the CLOCK type
port buffers                     ``port_buffer``, ``input`` and ``output`` names
hold buffers                     ``hold`` names
repair buffers and inverters     ``rebuffer``, ``load_slew``, ``max_length``, ``split`` and
                                 ``wire`` names
logic                            synthesis names (``_123_``), buffers and inverters among
                                 them, and gates that timing repair rebuilt (``remap``)
other                            anything else, listed by master
================================ ==========================================================

No cell fell under other at any stage. The totals without taps are those of the flow's stage
reports and of the run table (87,401 and 122,887), and the synthesis columns agree with the
synthesis reports (51,354 cells, and 49,225 for the cluster with its 8 slices).

Counts by kind
--------------

The stage columns are the databases that each stage writes. The 8_route column carries the repair
of the global route stage, since detailed routing adds no cell, and 9_final carries the ECO.

=============================== ======= ======= ======== ======= ======= =======
vbw_slice (slice-f11)           synth   4_scan  6_placed 7_clock 8_route 9_final
=============================== ======= ======= ======== ======= ======= =======
logic                           33,048  33,048  32,991   32,980  33,034  33,034
scan flops                      0       17,850  17,850   17,850  17,850  17,850
other sequential                17,850  0       0        0       0       0
clock buffers and inverters     0       0       0        1,565   1,565   1,565
clock gates                     454     454     454      454     454     454
port buffers                    0       0       6        6       6       6
hold buffers                    0       0       7        14,788  18,392  20,722
repair buffers and inverters    0       0       12,715   12,961  13,674  13,722
tie cells                       2       2       48       48      48      48
cells without taps              51,354  51,354  64,071   80,652  85,023  87,401
taps and end caps               0       7,886   7,886    7,886   7,886   7,886
=============================== ======= ======= ======== ======= ======= =======

=============================== ======= ======= ======== ======= ======= =======
vbw_cluster spine (cluster-f6)  synth   4_scan  6_placed 7_clock 8_route 9_final
=============================== ======= ======= ======== ======= ======= =======
logic                           27,113  27,113  26,671   26,671  26,699  26,699
scan flops                      0       21,793  21,793   21,793  21,793  21,793
other sequential                21,793  0       0        0       0       0
clock buffers and inverters     0       0       0        2,192   2,192   2,192
clock gates                     309     309     309      309     309     309
port buffers                    0       0       4,300    4,300   4,300   4,300
hold buffers                    0       0       0        23,715  33,216  36,700
repair buffers and inverters    0       0       30,278   30,016  30,862  30,862
tie cells                       2       2       32       32      32      32
cells without taps              49,217  49,217  83,383   109,028 119,403 122,887
taps and end caps               0       14,201  14,201   14,201  14,201  14,201
=============================== ======= ======= ======== ======= ======= =======

The whole cluster, eight slices and the spine, against the estimate:

=============================== ========= ========= ========= =========
Cluster                         synth     6_placed  8_route   9_final
=============================== ========= ========= ========= =========
cells without taps              460,049   595,951   799,587   822,095
with taps and end caps          460,049   673,240   876,876   899,384
against 304,000                 1.51      1.96      2.63      2.70
=============================== ========= ========= ========= =========

Fill adds 299,377 cells to each slice and 3,052,438 to the spine at 9_final, none of them counted
above.

Where the growth comes from
---------------------------

From synthesis to the final database the slice gains 36,047 cells: 20,722 hold buffers (57%),
13,722 repair buffers (38%), 1,565 clock buffers, 46 ties and 6 port buffers, while logic loses
14. The spine gains 73,670: 36,700 hold buffers (50%), 30,862 repair buffers (42%), 4,300 port
buffers, 2,192 clock buffers and 30 ties, and logic loses 414.

Hold buffers. Hold repair starts behind the clock tree, where the slice's report reads
``hold_wns -152.7 hold_tns -79839.2 hold_ends 940`` at SS and 3,129 failing ends at FF, and the
spine's ``hold_wns -108.9 hold_tns -202541.1 hold_ends 3805``. The clock stage adds 14,781 at the
slice and 23,715 at the spine, the global route stage 3,604 and 9,501, and the ECO 2,330 and
3,484. Counted by the first pin past buffers that they reach, at 9_final:

============================================ ========= =====================
Hold buffers in front of                     vbw_slice vbw_cluster spine
============================================ ========= =====================
scan inputs (SI)                             10,320    15,939
data pins (D)                                8,872     20,330
other pins and output ports                  1,530     431
============================================ ========= =====================

At the slice, 5,850 of the D-pin buffers stand in front of the first export stage
(``u_export_pipe.mid_data``), about 11 a bit. The slice's constraints give exp_in 40 ps of extra
hold for the cluster's deeper tree, and the first stage's clock is late. On ``exp_in_data[171]`` at
FF the port budget counts from a register clocked at 153.4 ps, the stage register's clock arrives at
209.5 ps, and 15 BUFx2 cells add 140 ps, which leaves +30.3 ps of slack. At the spine, 11,451 of
them stand in front of the quad skid buffers' ``first_data`` registers. On ``quad_data[111]`` the
reference register is clocked at 458.3 ps and the skid register at 518.0 ps, both at FF, and the
path ends with +44.9 ps after its hold buffers.

Repair buffers. At the slice, placement adds 12,715 of them before the tree. The largest groups
at 9_final feed logic (6,189), the second export stage across the slice (1,612 at
``u_export_pipe.out_data``), the macros' write data (1,844 at wd_in, the row that fans out to
every lane and back), exp_out (941) and mem_req_data (341), and 792 make up the scan_en tree
(at placement 1,097 buffers in 27 levels for 18,304 sinks). At the spine 30,278 arrive at
placement on the links between the spine and the slice rows. The largest groups feed the link
stage registers (4,074 at ``req_data_out``, 3,169 at the quad link's ``data_out``), the slices'
quad_data pins (6,649) and mem_rsp_data pins (3,416), and 895 make up the scan_en tree. Of the
spine's 9,184 ``load_slew`` buffers, 6,345 drive a single repair buffer at least 10 um away, so
they are repeaters on long wires.

Clock, port and physical cells. The slice's tree has 1,565 buffers for 17,862 register and macro
clock pins (11.4 pins a buffer), 1,324 of them driving clock pins directly. The spine's has 2,192
for 21,801 pins (9.9 a buffer), and it is deep because the spine is balanced to the slices'
insertion delay. The skid register above is clocked through 23 tree buffers and an ICG. The spine's
4,300 port buffers are the cluster's one buffer on every switching port. The slice's 7,886 taps and
end caps are 942 taps and 6,944 end caps, because the macro rows cut its 944 rows into 3,472
segments, each with two end caps.

Buffers that only serve a fault of the layout
---------------------------------------------

Scan links across clock leaves. The chains are stitched by location at global placement, before
the tree exists. We followed every SI pin back to the flop that drives it and compared the two
flops' clock nets at 9_final:

=================================== ====== ================== ============
Scan link (SI from the flop before) links  links with buffers hold buffers
=================================== ====== ================== ============
slice, flops on one clock net       6,311  2                  7
slice, flops on different nets      11,535 8,398              10,395
spine, flops on one clock net       8,494  3                  8
spine, flops on different nets      13,294 10,377             15,959
=================================== ====== ================== ============

Of the slice's buffered links, 8,139 join flops less than 5 um apart. For example
``u_allocator.g_owner[124].owner_q[5]`` feeds the SI of ``g_owner[123].owner_q[4]`` beside it,
through two hold buffers, and at FF the two clocks arrive at 144.6 and 170.6 ps through different
clock gates and leaves. These buffers serve the chain order alone. Links within one clock net
needed almost none, so chains ordered by clock net after the tree is built would avoid most of
them.

Hold buffers past their need. Hold is repaired three times, on placement estimates behind the tree,
on the global route and on extracted wires in the ECO, and the earlier estimates are the harsher
ones. On the slice's 8_eco database the placement estimates give -8.8 ps of hold at FF where its own
SPEF gives +6.9 ps. At 8_eco with its SPEF no endpoint with hold buffers straight in front of it has
less than 10 ps of slack, against the flow's 4 ps margin, and 5,497 slice and 10,873 spine endpoints
have 20 ps or more. As a check we removed, on a scratch copy of each 8_eco database, the buffers
beyond what each endpoint's slack needs at 12 ps a buffer (9,238 at the slice, 19,024 at the spine)
and timed the changed nets without wires, which is pessimistic for hold because their data then
arrive early:

=============================== ======================= =======================
After the removal               vbw_slice               vbw_cluster spine
=============================== ======================= =======================
hold buffers removed            9,238 of 20,722         19,024 of 36,700
hold at FF, worst               -4.3 ps (was +6.9)      -9.8 ps (was +9.3)
hold at SS, worst               -3.5 ps (was +19.6)     -7.0 ps (was +24.6)
FF endpoints under 4 ps         753                     1,201
SS endpoints under 4 ps         14                      18
=============================== ======================= =======================

Even if each of those endpoints took two buffers back, about 7,700 hold buffers at the slice and
16,600 at the spine would not be needed at the routed timing. Many of them are the scan links
above, so the two counts overlap.

Buffers in series. 128 repair buffers at the slice and 144 at the spine drive one other repair
buffer less than 2 um away. On ``exp_out_data[102]`` two BUFx2 cells in series drive 0.6 and
0.8 fF and add 35 ps, in a path that still has +47.1 ps at SS.

The port-register hold at the first export stage and at the quad skid buffers, and the spine's
deep tree, follow from the present clock plan and budgets rather than from a placement fault, so
they are not counted here. No flow script was changed.

Not checked
-----------

The removal was timed in the router's timer on the existing SPEF. It was not routed, extracted or
run through sign-off, and the removed counts are bounds from that one timing run, not a result of
the flow. The kinds rest on the flow's instance names, which a new stage or tool version may
change, and a cell of a new name would show under other. Areas are the masters' outlines.
