======================================================
Cluster scan port buffers: a trial branch (cluster-p1)
======================================================

The whole run on cluster-f6 read 2.77 ns of slew at scan_out[4] and 25 scan ports over the limit.
Each scan port has a buffer from ``buffer_ports``, and global placement pulled it to the far end
of its net: output4295, which drives scan_out[4] at the die's south edge, stood at y = 688 um
beside u_slice1's scan_out[0] pin. The port buffers are kept from repair, since timing repair
removes buffers that it finds idle, so the 688 um net from the buffer to the port had no
repeater.

Branch ``cluster-ports`` (commit 4646ec0) moves each scan port's buffer to its port after the
last global placement. The long net then runs from the slice pin to the buffer, and repair
buffers it. A first version moved all 1,222 port buffers outside the export bands, which cost
13.8 ps of setup at SS (-84.9 ps, TNS -71.0 ns) on the AXI4, AHB-Lite and quad ports, whose
buffers global placement sets by timing, so only the 64 scan ports' buffers move.

Flow figures of the rebuilt cluster (cluster-p1, on slice-f11), from ``make cluster`` in its own
build folder:

=============================== ===================== =====================
Figure                          cluster-f6            cluster-p1
=============================== ===================== =====================
setup, worst at SS              -71.1 ps              -72.7 ps
setup TNS at SS                 -48.4 ns              -48.7 ns
hold, worst at FF               +9.3 ps               +8.9 ps
pins over the slew limit        1,019                 990
slew at scan_out[4] (SS)        2.77 ns (sign-off)    27.7 ps
router violations               0                     0
=============================== ===================== =====================

The scan_en tree kept its 26 levels. The slews left in the flow's count are the export pins
between slices and 6 AXI4 and AHB-Lite ports (worst axi_araddr[15], 170.2 ps). Sign-off has not
run on cluster-p1, and the branch is not merged, so that the layout that this repository builds
is the one whose whole run is recorded in ``2026-12-23-cluster-f6-signoff.rst``.
