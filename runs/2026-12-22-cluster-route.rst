==========================================
Cluster clock tree and routing, cluster-f1
==========================================

``make cluster`` on commit b4a045d, 8 threads, from a clean build folder (the slice rebuilt first
with the figures of slice-f6). Figures from ``build/vbw_cluster/reports``.

Clock tree (7_clock): slice insertion delay 297.0 ps from the slice's slow view; spine registers
21,793, mean arrival 910.1 ps at SS; slice clock pins 587.2 to 603.2 ps, so the slices' registers
stand at 884.2 to 900.2 ps against spine registers beside them at 872.9 to 914.9 ps. The 8,208
export nets are left as wired (set_dont_touch), since hold buffers on them had been placed in the
spine and overflowed the 5 um margin above the north slices at global route in an earlier try.

============ ========================= ========================== =============
Stage        SS setup WNS / TNS (ps)   hold WNS (ps), SS / FF     other
============ ========================= ========================== =============
7_clock      -103.8 / -6,817.6         -9.2 / -19.4               113,447 cells
8_groute     -86.2 / -11,348.4         -7.8 / -5.1                overflow 0
8_route      -68.6 / -5,788.5          +2.7 / -2.2                0 violations
8_eco        -66.6 / -226.3            +4.5 / -2.0                128,875 cells,
                                                                  0 violations
============ ========================= ========================== =============

Every remaining setup miss starts at an input port: quad_data into the port skid registers
(1,849 endpoints, worst -68.6 ps at 8_route), exp_in_valid into u_slice0 and u_slice4, and the
AXI4 read inputs. The worst path's capture register is clocked at 747.3 ps against the 877.3 ps
to which the input budget refers, and carries eight hold buffers (about 250 ps at SS) that hold
repair placed for the 5% derates on the 900 ps tree. The row stands in ``signoff/pending``.

Not run on this layout: the whole sign-off run, flat timing, IR analysis.

Picture: ``2026-12-22-cluster-routed.png`` (the final DEF, a quarter of full size).
