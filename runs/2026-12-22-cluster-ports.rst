=========================================================
Cluster port paths and flat timing, cluster-f2 and -f3
=========================================================

The first routed cluster (cluster-f1) missed setup at SS by 66.6 ps, only on paths from input
ports. This record covers the first flat timing runs on it, the RTL and constraint changes that
they called for, and the two rebuilds that followed. Every figure comes from ``make slice`` and
``make cluster`` at 8 threads from a build folder without layout stages, and from ``make
flat-timing`` on the result.

Flat timing on cluster-f1
-------------------------

The first run of ``make flat-timing`` (commit 62ed39f, TT and FF in mode func) failed on items of
the script itself as well as on the design. The timer words its black-box and link messages in
its own way, two AHB-Lite inputs are read by nothing, and the first flop of each of the 37 chains
is untimed in func because the SDC cuts the scan inputs. The script now takes the timer's wording
from ``tools/flat/link_notes.tcl`` and lists the last two cases as INFO lines, while any other
unconstrained endpoint still fails. The design's own misses were these:

========================= ================ ================ =================================
Check                     TT func          FF func          where
========================= ================ ================ =================================
hold                      -27.0 ps, 1,124  -27.9 ps, 1,317  exp_in_data into u_slice0 and
                          endpoints        endpoints        u_slice4, the column tops
clock slew (limit 60 ps   69.4 ps          61.9 ps          u_slice7/clockgate$_97/CLK
at TT)
========================= ================ ================ =================================

The slice closed its export inputs against its own mean clock arrival, 297 ps deep at SS. At the
cluster, the budget of exp_in counts from the cluster's mean arrival, which is about 580 ps deeper
at SS and 300 ps deeper at FF. The 5% early and late derates on that extra depth open 30 ps between
the edges, and the abstract view, which carries the slice's own derates only, does not show it.

Routed timing of cluster-f1 (SS) had three misses that were not OCV alone::

    axi_rvalid -> u_spine.u_mem_read.u_r_gate.u_icg/ENA       -61.2 ps  gate clock at 638 ps, setup 45 ps
    exp_in_valid[0] -> u_slice0 (gate enable inside)          -66.6 ps  setup 23.8 ps at the slice pin
    axi_rdata[9] -> u_spine.u_mem_read.beat_data[9]           -5.3 ps

In both of the first two, a port drove a clock gate's enable. The gate's clock leads its registers
by 100 to 240 ps, and the input budget counts from the registers' mean arrival, so the port path
loses that lead.

Changes
-------

* RTL (57a9df1): the AXI4 R pin registers take every cycle, and in each slice the export bus's
  first stage takes every cycle, its second stage gated by the registered valid. Outputs are
  unchanged, and both benches pass.
* The slice's SDC keeps 40 ps of extra hold on exp_in (``set_input_delay -min -40``).
* Raising a clock gate now stops when any clock pin on the net that it joins passes the slew aim.
* The stage reports leave fill and decap cells out of the cell count and SLVT share. At the filled
  cluster the share had read 30.1%, while the placed design's check read 13.9%.

cluster-f2
----------

Commit d52637e, build at the slice's new outline (160.110 x 255.960 um die), so the bump feed
points were regenerated for a 424.332 um wide cluster.

============================ ====================== ======================
Figure                       slice                  cluster
============================ ====================== ======================
SS setup WNS / TNS (9_final) +0.9 / 0               -38.6 / -3,642.7 ps
hold WNS SS / FF             +18.1 / +4.6 ps        +22.5 / +3.9 ps
port registers, SS           mean 296.2, -14.0 to   mean 839.7 (spine)
                             +18.4 ps
============================ ====================== ======================

The cluster's remaining misses are ``exp_in_data`` into the column tops (about 200 endpoints,
worst -32.2 ps), whose setup now pays for the slice's hold buffers (nine BUFx4 on one bit, 280 ps
at SS), and ``axi_bvalid`` into ``u_spine.u_mem_write.b_valid`` (-38.6 ps), which carries 95 ps of
hold buffers and the port-to-register wire. Flat timing on cluster-f2 passed hold at every corner
(worst +4.6 ps at FF) and setup at TT and FF, and missed setup at SS by 43.2 ps (650 endpoints)
on the same two groups, with slice-to-spine paths at -9.0 and -11.7 ps. The clock slew item now
failed at 113.5 ps (TT) on ``u_slice0/clockgate$_68/CLK``: the tree builder had put two clock gates
100 um from their leaf buffer, on a net with three more gates at the other end.

Clock slew trials
-----------------

``repair_clock_nets`` with its default wire length (152 um) changed nothing. With
``-max_wire_length 60`` it added 36 buffers, some in the trunks, and the slice's register
arrivals went from a mean of 304.2 ps (-19.7 to +20.7) to 381.9 ps (-64.2 to +102.0) at
7_clock, so it was dropped. The flow now gives each group of clock gates further than 60 um from
their tree buffer a buffer of its own (4 in the slice), which kept the mean at 304.8 ps and the
port registers within -19.4 to +26.9 ps at SS.

cluster-f3
----------

Commit 4e69a2e, the same RTL and die as cluster-f2, with the far clock gates buffered in both
blocks (none were found in the cluster).

============================ ====================== ======================
Figure                       slice (slice-f8)       cluster
============================ ====================== ======================
SS setup WNS / TNS (9_final) +0.8 / 0               -47.1 / -25,435.0 ps
hold WNS SS / FF             +20.4 / +7.6 ps        +18.2 / +2.5 ps
global route overflow        0                      0
router violations            0                      0
============================ ====================== ======================

The cluster's tree came out 23 ps deeper at the spine's registers than in cluster-f2 (the mean to
which the input budgets refer moved from 819.8 to 843.0 ps early), so every ``exp_in_data`` bit of
the column tops now misses, by up to 47.1 ps. ``make flat-timing`` on cluster-f3:

=========== ================= =================== ==================================
Corner      setup WNS (ps)    hold WNS (ps)       largest clock slew (ps)
=========== ================= =================== ==================================
SS func     -28.9 (670 ends)  +1.0                59.4
TT func     +91.8             -5.2 (1 end)        48.5 (limit 60)
FF func     +137.8            -6.7 (3 ends)       45.3
shift       met               as in func          as in func
=========== ================= =================== ==================================

The SS setup misses are the exp_in bits, and the hold misses are spine input ports
(``axi_rdata`` into ``beat_data``, ``quad_data`` into a port skid). Flat timing refers the input
budgets to the mean arrival of all 164,457 registers, slices included, which stands about 9 ps
earlier than the spine's mean that the cluster's own flow and the sign-off's abstract view use.

Cause and what is left
----------------------

Every remaining miss is a port path whose budget counts from a mean clock arrival of 770 to 850 ps
at SS (480 to 520 at FF), because the cluster's tree climbs from the south pin to the centre of a
1,064 um die before it reaches the slices, and the slices add their own 290 ps. The 5% derates on
that depth cost about 85 ps of setup and 50 ps of hold (FF) on every such path, and the hold
buffers cost twice their FF delay again at SS. The window for exp_in is then narrower than the
hold buffers' SS to FF spread. The next attempt is a shallower cluster tree (a trunk up the spine
on wide, widely spaced M5 and M6 wires), which these runs did not try.
