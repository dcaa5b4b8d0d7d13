======================================================
Cluster clock and the export inputs, cluster-c1 to -c3
======================================================

cluster-f3 missed setup at SS by 47.1 ps, on ``exp_in_data`` into the column-top slices
``u_slice0`` and ``u_slice4``. This record takes that path apart, then covers three changes to the
cluster's clock and to the clock-tree stage that both levels share. Every figure comes from ``make
slice`` and ``make cluster`` in a build folder of its own, at the flow's 8 threads, and from ``make
flat-timing`` on the routed result. A stage report is named by its file, such as ``9_final``.

The worst path of cluster-f3
----------------------------

The input budget counts from a reference register, the spine register nearest the spine's mean
clock arrival (``u_spine.u_mem_write.burst_addr[144]``). For setup the timer launches from that
register's late arrival and captures at the slice pin's early arrival, and it gives no credit for
the 261 ps of trunk that the two clock paths share.

================================================ ========= ==================================
Item (SS, ``exp_in_data[163]`` to ``u_slice0``)  ps        note
================================================ ========= ==================================
reference, late arrival                          843.0     802.9 without derates
external delay (45% of 709 ps)                   319.1
port to slice pin                                10.5
slice clock pin, early arrival                   484.5     510.0 without derates, 552.4 late
clock uncertainty                                21.0
slice view's setup at ``exp_in``                 47.0      nine hold buffers, about 272 ps
slack                                            -47.1     +19.1 without derates
================================================ ========= ==================================

The 125 ps between the pin's early arrival (484.5 ps) and the 609.7 ps in ``7_clock.txt`` has two
parts. 57.3 ps is the clock-tree stage's placement estimate against the routed extraction (the
spine's mean moved by 62 ps the same way), and 67.9 ps is the spread between the pin's early and
late arrival under the 5% derates (484.5 and 552.4 ps after routing). The cluster's derates cost
the path 66 ps, 40.1 ps on the reference and 25.5 ps on the slice pin.

The slice view's setup of 47.0 ps is the slice's own path from its pin, 278 ps of data (nine hold
buffers behind the 40 ps of extra hold on ``exp_in``) against about 244 ps of early clock to the
first export stage, plus 12.9 ps of flop setup. The same bit had 41.7 ps of hold to spare at FF,
and no bit of the column tops had less than 22.6 ps. The hold repair at the slice's clock-tree
stage left the export inputs 12.8 to 29.2 ps of hold against its 4 ps margin, and routing then
moved their capture clocks earlier by a mean of 14 ps (up to 27 ps). The bits that moved most are
the worst setup bits (bit 163 went from 16.6 to 43.0 ps), so less extra hold on ``exp_in`` would
have taken buffers first from the bits that are shortest of hold.

The tree builder also counts a slice's clock pin with the latest register of its slow view
(``max_clock_tree_path``, 288.3 ps), where the middle of its registers lies about 35 ps earlier.
The slices' registers therefore stood 23 ps ahead of the spine's mean at SS, which cost the column
tops setup and made flat timing, which refers to all registers, differ from the flow's reports.

``axi_bvalid`` met setup in cluster-f3 (+6.3 ps into ``u_spine.u_mem_write.b_id[3]``). Its path
carries the port's fanout buffers (80 to 110 ps at SS) and one or two hold buffers, and it
captures at a B channel register clocked ahead of the spine's mean (by 21 ps in cluster-c1), so it
moves by some ps with every layout (-38.6 ps in cluster-f2, -4.7 ps in cluster-c1).

Changes
-------

============ ======================================= ===================================================
Run          Change (commit)                         Result
============ ======================================= ===================================================
cluster-c1   each slice pin gets the clock buffer    slices' registers within 7 ps of the spine's mean;
             that brings the middle of its           kept
             registers' arrivals onto the spine's
             mean (6309f92)
cluster-c2   stages behind the tree estimate from    setup -88.7 ps at global route, since that stage
             the extraction rules (not kept)         estimated the clock 75 ps later than extraction;
                                                     taken back                   
cluster-c3   hold repair behind the tree on a global setup -19.2 ps, but the slice's export outputs drove
             route with the extraction rules         more weakly and export-bus slew violations rose;
             (not kept)                              taken back                   
============ ======================================= ===================================================

=================================== ============= ============= ============= =============
Figure (cluster)                    cluster-f3    cluster-c1    cluster-c2    cluster-c3
=================================== ============= ============= ============= =============
SS setup WNS / TNS, 7_clock (ps)    -61.0 /       -38.8 /       -53.4 /       -98.7 /
                                    -40,499       -18,533       -35,852       -5,326
SS setup WNS / TNS, 8_groute (ps)   -54.5 /       -33.9 /       -88.7 /       -23.9 /
                                    -35,384       -15,460       -79,726       -301
SS setup WNS / TNS, 9_final (ps)    -47.1 /       -25.1 /       not routed    -19.2 /
                                    -25,435       -6,900                      -191
FF hold WNS, 9_final (ps)           +2.5          +3.8                        +3.1
spine mean, late, 9_final (ps)      842.5         839.1                       799.8
slew violations, 9_final            644           646                         1,067
overflow / router violations        0 / 0         0 / 0         0 / not run   0 / 0
flat timing SS setup (ps)           -28.9 (670)   -29.7 (836)                 -7.5 (74)
flat timing hold TT / FF (ps)       -5.2 / -6.7   +12.2 / +4.0                +11.3 / +5.4
=================================== ============= ============= ============= =============

The 7_clock figures of cluster-c3 come from global-route estimates, the others' from placement
estimates.

In cluster-c1 the column tops reach -23.2 and -25.1 ps with 7.8 and 13.2 ps of hold at FF, the
spine's inputs ``quad_data`` and ``axi_rdata`` miss by 15.7 ps and ``axi_bvalid`` by 4.7 ps. All
646 slew violations lie on the export bus, as in cluster-f3. Flat timing now meets hold at every
corner, and its mean of all registers at FF (504.6 ps) matches the spine's (504.3 ps).

In cluster-c3 the slice's export inputs carry less hold surplus (17.2 to 37.0 ps at FF, mean 24.6,
against 22.3 to 43.0, mean 34.3), the column tops reach -2.7 and -4.9 ps and the spine's inputs
miss by 2.1 ps at most (``axi_rdata``). The worst miss moves to the column ends' export outputs
(-19.2 ps), whose slice drivers came out weaker in that layout, with 7 slice outputs over 150 ps
(3 before) and 1,067 slew violations on the export bus at the cluster. A slice built with the
extraction rules at the global-route stage alone had 13 outputs over 150 ps, so the weaker drive
comes from that stage's electrical repair on the new estimates, not from the hold repair.

Directions measured and left
----------------------------

* Trunk wire values for the tree builder made no difference, since it prices trunks by their
  layers. Two 100 um trunk nets rerouted at 0.12 um on M5 extracted with the same resistance
  (1,919 and 1,697 ohm against 1,969 and 2,090) and 46% more capacitance, because the extraction
  rules hold one width a layer. A wider trunk only slows it.
* Useful skew on the column tops is bounded by their hold at FF (7.8 ps in cluster-c1) and by the
  slice-to-slice export setup (14.2 ps), about 12 ps for ``u_slice0``.
* Less extra hold on ``exp_in`` takes buffers from the bits that are short of hold first (see
  above). The cluster's hold view of the column top asks for 41 ps in the slice's frame, so the
  40 ps stands.
* A reference without the derates on its clock path would count from 802.9 ps instead of 843.0,
  but the sign-off reads the same constraints, so the budgets' reference is left as it is.

The column tops and the spine's inputs lose about 0.1 ps of setup at SS and 0.1 ps of hold at FF
for each ps of clock depth, which is 840 ps at SS here, and hold at FF costs about 2.2 ps of setup
at SS in buffers. Closing them needs the export inputs' hold padding sized on routed clocks, as in
cluster-c3, together with export outputs that hold their drive.

Not checked
-----------

No whole sign-off ran on these layouts. The sign-off command's slack check ran once, on
cluster-c1, and its session for mode func at SS was ended by the machine running out of memory, so
it gave no SS figure and stays open. Its other sessions met: func at FF with setup +410.6 ps and
hold +2.5 ps, func at TT with +324.1 and +9.4 ps, shift at SS and FF with hold +22.0 and +2.5 ps.
Flat timing of cluster-c2 did not run, since it was not routed.
