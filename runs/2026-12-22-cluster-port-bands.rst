===================================
Cluster port buffers and port bands
===================================

The whole sign-off run of cluster-f3 failed its electrical check on ports: 2,066 ports met logic
or a slice pin with no buffer between. The cluster had rows only in the spine, so the export ports,
which go straight from the die's edge into the end slices of each column, had nowhere to put one.

::

    FAIL  electrical   12 of 19 items passed, 4909 s
            fail port_buffers: 2066 ports meet logic with no buffer or pad between: ahb_haddr[0], ...

Fix
---

The cluster's core now has an 8.1 um band of rows above the north slices and below the south
slices, across the whole width (``flow/vbw_cluster/floorplan.tcl``). The global placement stage
puts a BUFx4 on every port that switches (4,300 of them) and keeps them from timing repair
(``flow/vbw_cluster/global.tcl``). The export ports' buffers land in the bands right over each
column's corridor. Two grid changes go with the bands (``flow/vbw_cluster/grid.tcl``):

* Within the bands no M5 strap crosses the export bus, which runs straight down on M3 and M5.
  The band rows over a corridor take their supply along the rails from the straps beside it.
* The end slices of each column keep a 1 um halo towards the band, since the grid builder
  refuses a halo over rows. The channels between slices keep their 5 um halos, so they stay
  free of spine straps.

The die grows from 1,064.34 to 1,080.54 um, and the bump feed points were written again for it.
The floorplan check now allows cells in the bands, and its bad-input case also moves one cell into
a channel, where the check reports ``FAIL keepouts``.

Results
-------

cluster-t4 is the bands on the slice-f8 layout, and cluster-t5 the bands on slice-f10, the slice
with the new corridor grid (``2026-12-22-slice-ir.rst``). Both routed with overflow 0 and no router
violation, and the flow gate passes on both with the slack listed.

============================ ============== ============== ==============
Flow figure (SS unless said)  cluster-f3     cluster-t4     cluster-t5
============================ ============== ============== ==============
setup WNS                    -47.1 ps       -78.8 ps       -94.0 ps
setup TNS                    -25,435 ps     -60,432 ps     -71,354 ps
hold WNS (FF)                +2.5 ps        +1.3 ps        +8.2 ps
cells                        128,054        119,072        115,816
slew violations (flow count) 644            628            1,047
============================ ============== ============== ==============

The worst paths are still the exp_in bits of the column tops. Each now passes its port buffer,
which takes 40 to 49 ps at SS, since it drives the slice's exp_in pin (up to 13.5 fF in
slice-f10's view). The spread between the early and late clock at the slices' pins, which is the
root of these misses, is unchanged, and ``vbw_cluster:slack`` in ``signoff/pending`` says so.

Not checked
-----------

Sign-off has not yet run on cluster-t4 or cluster-t5, so the port check's result on them is not
known, and the slew count above is the flow's own, over both loaded corners.
