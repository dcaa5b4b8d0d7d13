=====================================================
Hand-off views of slice-f11 and cluster-f6
=====================================================

These runs wrote and read back the hand-off views of both levels from copies of the routed
databases of slice-f11 and cluster-f6, with ``make THREADS=4 slice-views cluster-views``. Every
check in ``views/check.txt`` passed at both levels. The views and their contents are described in
*Modillion-VBW integration notes*, section Hand-off views.

Timing through the views
------------------------

The timer read each level's netlist with each corner's SPEF and each mode's SDC. The figures agree
with the flow's own final report (slice-f11 setup +0.1 ps, cluster-f6 setup -71.1 ps at SS).

======= ====== ===== ============ ============ ============
Level   Corner Mode  Setup WNS    Setup TNS    Hold WNS
======= ====== ===== ============ ============ ============
slice   SS     func  -2.8 ps      -2.8 ps      19.4 ps
slice   TT     func  84.5 ps      0            11.9 ps
slice   FF     func  129.0 ps     0            5.7 ps
cluster SS     func  -70.0 ps     -47,239.9 ps 24.6 ps
cluster TT     func  53.8 ps      0            15.2 ps
cluster FF     func  113.8 ps     0            9.3 ps
======= ====== ===== ============ ============ ============

In mode shift, setup has over 3.5 ns to spare at both levels and hold is the same as in func.

The first slice SDC counted its port budgets from a register that was chosen before the routed
parasitics were read, and it gave -8.8 ps (TNS -13.4 ps) at SS through the views. The mode
sessions now read the SPEF before the constraints, which gives -2.8 ps. With both corners loaded,
the written SDC named the SS library in its driving cells and could not be read at TT, so each
mode is written with the SS libraries alone.

Timing views against the layout
-------------------------------

Both sides count the port budgets from the clock edge at the clock pins, so only the gap matters.

======= ====== ============ =========== ======= =========== ========== ======
Level   Corner Setup layout Setup model Gap     Hold layout Hold model Gap
======= ====== ============ =========== ======= =========== ========== ======
slice   SS     -262.0 ps    -263.7 ps   -1.7    -232.3 ps   -234.3 ps  -2.0
slice   TT     -105.1 ps    -107.4 ps   -2.3    -171.9 ps   -172.4 ps  -0.5
slice   FF     -20.9 ps     -23.4 ps    -2.5    -140.4 ps   -141.1 ps  -0.7
cluster SS     -803.8 ps    -804.9 ps   -1.1    -680.6 ps   -681.2 ps  -0.6
cluster TT     -529.9 ps    -530.6 ps   -0.7    -532.1 ps   -532.7 ps  -0.6
cluster FF     -371.9 ps    -372.5 ps   -0.6    -448.4 ps   -448.9 ps  -0.5
======= ====== ============ =========== ======= =========== ========== ======

The constraints' 5% derates must be applied to the model too. Without them the slice's model read
setup 27 ps better than its layout at SS, so the models hold no derate of their own. The slice's
views are byte for byte the same as those that the cluster's layout and sign-off read.

Time and memory at the cluster
------------------------------

Each session ran with 4 threads. Times are wall clock, and memory is the peak resident size.

===================================== ========= ===========
Step                                  Time      Memory
===================================== ========= ===========
abstract, netlists and SPEF           5.0 s     2.1 GB
SDC, mode func                        3.9 s     2.1 GB
SDC, mode shift                       3.7 s     2.1 GB
Liberty, SS                           12.1 s    2.1 GB
Liberty, TT                           11.3 s    2.1 GB
Liberty, FF                           11.7 s    2.1 GB
read-back of abstract and LVS netlist 2.9 s     1.9 GB
read-back in the timer, each corner   1.9-2.3 s 0.7 GB
and mode
layout at the ports, each corner      2.3-2.5 s 0.7 GB
model in its wrapper, each corner     0.3-0.5 s 0.2 GB
GDS read-back                         27.5 s    2.5 GB
===================================== ========= ===========

The cluster's sessions took 102 s in all, checks included, and the slice's 41 s.

A rule that failed
------------------

One version of the make rules wrote the abstract, netlists and SPEF as one grouped target. From
the copied databases, make then redid both levels from synthesis, and only its own debug output
(an update for unknown reasons) showed the cause, which a dry run could not, since the content
stamps always look changed there. The rebuilt databases came out byte for byte the same
(``1_synth.v``, ``9_final.def``, ``9_final.spef`` and ``9_final.v`` at both levels), so nothing
else changed. The rules went back to one target with the other files behind it, and the SPEF
copies are written anew so that they are newer than the abstract. A copy of the databases with
every tool command set to fail then showed that make goes straight to the view sessions at both
levels.

From a clean checkout
---------------------

A clone of commit f10a939, with a build folder of its own, built both levels with ``make THREADS=4
slice cluster`` in 18 min 15 s at a peak of 4.9 GB, and ended with exit 0. Every view check passed
there, and the final DEFs, the cluster's abstract and both levels' SS timing views came out byte
for byte the same as those above.

Not checked
-----------

LVS itself was not run on the LVS netlists, which were only linked against the cells' LEF. The
views were read by the flow's own tools alone. Sign-off extracts its own parasitics, which were
not compared with the views' SPEF. The GDS was not checked for DRC here.
