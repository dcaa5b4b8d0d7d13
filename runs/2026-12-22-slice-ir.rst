=====================================
Slice static IR drop, slice-t4 to -f9
=====================================

The whole sign-off run of slice-f8 read a static drop of 3.782% (26.5 mV) on VDD at
``clkbuf_leaf_0__019731_`` (80.838, 59.67) and 3.454% (24.2 mV) on VSS at
``clkbuf_leaf_4__019731_`` (80.946, 59.4), against 0.36% (2.52 mV at 0.70 V). This record gives
the cause, found from that run's pin voltages (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``)
and per-instance power (``power/instances.tsv``), and the grid that replaced the corridor's and
the pin channels' straps. The builds are ``make slice`` at 4 threads on RTL c23148eeba20.

Cause
-----

Three things met in the export corridor's macro rows.

* Its rails were fed from one M5 pair at the corridor's centre (VDD at x = 87.50 um, VSS at
  87.31 um). The pairs at 79.03 and 96.24 um lie over the macros and reach only the rows of the
  middle band. A corridor row runs from 80.42 to 94.51 um, so a rail carried its cells' current
  up to 7.1 um along 18 nm of M1 and M2, about 28 ohm per um for the two together.
* Those rows draw 11.2 mW on about 2,370 um2, 4.7 uW/um2, twice the slice's logic average, since
  both export stages and the hold buffers of ``exp_in`` stand there.
* The export regions are fences, and the tree's buffers join no group, so legalization lined up
  each stage's clock buffers in the rows just outside its region. The second stage's branch
  (``clkbuf_0__019731_``, a BUFx12f at 51.1 uW, and nine of its leaves at 16.5 to 23.0 uW) stood
  at y = 59.40 to 59.94 um above the south region, and the first stage's leaves
  (``clkbuf_leaf_92`` to ``100_core_clk``, 19 to 26 uW) and two trunk buffers at y = 194.9 to
  196.0 um below the north region. So 215 to 270 uW met two rows at each end, up to 7 um from
  their rails' stack.

Even without those buffers the corridor's rows read 3 to 10 mV. In the pin channels the worst
point (4.64 mV on VDD at x = 58.0, y = 1.35 um) lies in the channel between the third and fourth
refinement macros, whose rows (57.70 to 61.70 um) met a VDD strap only at 59.59 um, since the
next one (61.75 um) ends 0.05 um past them. Two BUFx12f roots of SRAM gate branches (23 uW each)
stand at that channel's south end. Everywhere else a pair every 2.16 um kept the drop under
2.1 mV.

Estimates
---------

Grids were compared by rebuilding the grid on a copy of a layout and solving it with OpenROAD's
``analyze_power_grid``, with the M6 pins as sources, the kit's sheet resistances and the sign-off
run's per-instance power. On slice-f8 that reads 26.5 mV on VDD, as sign-off does, while the
router's own solver read 32.8 mV. With slice-f8's placement and power:

=================================================  ===================  ===================
Corridor grid                                      corridor, VDD / VSS  worst channel
=================================================  ===================  ===================
one pair at the centre (slice-f8)                  26.5 / 24.2 mV       4.64 / 3.14 mV
centre pair, M5 columns every 1.152 um             7.62 / 5.03 mV       4.64 / 3.14 mV
centre pair, M5 columns every 0.576 um             3.45 / 2.79 mV       4.64 / 3.14 mV
centre pair, M5 columns every 0.288 um             1.71 / 1.81 mV       4.64 / 3.14 mV
columns every 0.288 um, channel pairs (slice-t4)   1.99 / 1.85 mV       1.59 / 1.45 mV
=================================================  ===================  ===================

A column is a single M5 track (0.024 um), VSS and VDD in turn, so a rail is fed at twice the
column step.

Grid
----

The corridor's rails are now fed from narrow M5 columns every 0.288 um on the M5 tracks that an
M3 track lines up with, and each column meets every rail of its net with a single-cut stack
(VIA23, VIA34, VIA45) that takes one track of each layer. The centre pair and its 1 um keepout
are gone. Counted from a column, every fourth M3 track and every third M5 track carry no export
pin. The columns take half of those, and the rest are the router's. The export bus keeps 34.7
tracks per um, so the corridor came out 15.82 um wide (16.09 um before), and bit k still has one
x and layer at both edges. Each pin channel has a pair at both ends and at the middle of its rows
in place of the pairs at the 2.16 um pitch.

Attempts
--------

Each was judged at global route. Setup is the flow's figure at SS after repair, hold at FF.

==========  ==================================  ========  ========  =======  ===================
Run         Change                              Overflow  Setup     Hold     Port registers, SS
==========  ==================================  ========  ========  =======  ===================
slice-f8    none (rebuilt)                      0         +17.8 ps  +6.3 ps  -19.4 to +26.9 ps
slice-t4    columns and channel pairs           0         0.0 ps    +6.3 ps  -36.6 to +28.4 ps
slice-t5    as t4, corridor held at 16.09 um    0         +1.7 ps   +4.5 ps  -26.2 to +29.5 ps
slice-t6    t4, with the export stages' clock   0         +0.4 ps   +4.0 ps  -18.2 to +23.9 ps
            buffers inside their regions
slice-t7    t6 with M3 columns                  none      none      none     none
==========  ==================================  ========  ========  =======  ===================

In every new build the worst setup path is an ``exp_in`` bit into the first stage. Hold repair
pads these paths for their 40 ps of extra hold at FF until setup at SS has no slack left, so the
figure rests on how the first stage's clock arrives at SS and FF against the mean of the port
registers. In slice-f8 those paths fell from +17.9 ps at global route to +0.8 ps after routing.
slice-t5 (a scratch build, not committed) kept the old corridor width and read within 2 ps of
slice-t4, so the width was not the cause.

slice-t6 places every clock buffer whose loads all lie in one export region inside that region,
from the leaves up (48 buffers). That spreads each branch over its region's rows, shortens its
leaf wires, and brought the port registers back within -18.2 and +23.9 ps of their mean.
slice-t6 was taken through routing as slice-f9.

slice-t7 tried narrow M3 columns, which meet the rails with single vias and need M4 and M5 only
where they cross the M6 pins, to give the router its corridor tracks back. Its estimate on the
placement of slice-f9 was 1.79 / 1.84 mV in the corridor. The build stopped at legalization
(DPL-0036): none of the 1,079 cells of the two export regions, whose rows then carried an M3
supply strap every 0.288 um, could be placed, where the M5 columns had left the same rows legal.
With single-cut stacks where the M3 columns meet the M6 pins, the estimate rose to 2.42 / 2.77
mV.

Sign-off of slice-f9
--------------------

slice-f9 is what the committed scripts build (commit 1725f7a). ``signoff run
signoff/vbw_slice.toml --only ir,slack,electrical,drc`` took 24 minutes::

    OPEN  electrical   13 of 19 items passed, 444 s
            fail slew/func/SS: 20 pins over; worst _054489_/A 0.2358 ns (at most 0.15),
                 u_export_pipe.out_data[403]$_DFF_P_/SI 0.2231 ns (at most 0.15)
            fail slew/func/TT: 10 pins over; worst exp_out_data[473] 0.1871 ns (at most 0.15)
            fail slew/func/FF: 2 pins over; worst exp_out_data[473] 0.182 ns (at most 0.15)
    PASS  slack        36 of 36 items passed, 445 s
    FAIL  ir           2 of 3 items passed, 1028 s
            fail pending/*: nothing fails under the pending row vbw_slice:ir: remove the row
    PASS  drc          3 of 3 items passed, 1163 s

The shift mode's slew items read the same as func. The IR items read as follows, and the pending
row is now removed::

    drop/VDD: 0.29714 % (at most 0.36), 2.08 mV at clkbuf_leaf_9_core_clk (136.296, 215.73)
    drop/VSS: 0.25857 % (at most 0.36), 1.81 mV at clkbuf_leaf_9_core_clk (136.296, 216)

=======================================  ========================  ========================
Figure                                   slice-f8                  slice-f9
=======================================  ========================  ========================
static drop, VDD                         3.782% (26.5 mV)          0.297% (2.08 mV)
static drop, VSS                         3.454% (24.2 mV)          0.259% (1.81 mV)
worst in the corridor, VDD / VSS         26.5 / 24.2 mV            1.72 / 1.60 mV
worst in a pin channel, VDD / VSS        4.64 / 3.14 mV            1.30 / 1.28 mV
power at peak                            96.7 mW                   97.2 mW
setup at SS (worst)                      +6.9 ps                   +10.1 ps, exp_in_data[377]
hold (worst, FF)                         +7.3 ps                   +3.6 ps, scan path from
                                                                   out_data[508] to [435]
slew pins over 150 ps, SS / TT / FF      3 / 1 / 0                 20 / 10 / 2
DRC                                      pass                      pass
flow, final stage: setup SS, hold FF     +0.8 / +7.6 ps            +3.2 / +4.1 ps
flow, port registers at SS               -19.3 to +25.2 ps         -23.2 to +28.1 ps
=======================================  ========================  ========================

The worst point is now a BUFx12f clock leaf (32.4 uW) 0.3 um from the west end of the port
logic's rows, which stop at the summary macro's halo. The IR maps at 1.25 times peak are
``2026-12-22-slice-f9-ir-vdd.png`` and ``-vss.png`` (2.60 mV or 0.371%, and 2.26 mV or 0.323%,
red at the largest drop).

The slew misses grew. They are the scan enable and scan input pins of second-stage registers,
their output inverters and four export outputs, all at the corridor's south end. As in slice-f8,
the cells that drive them (``_054489_`` and slew buffers) stand in the pin channel 21 to 25 um
east, since the region keeps other cells out. Their routes now detour. The net from
``out_data[366]`` to ``_054489_`` is 86.2 um long (34.6 um in slice-f8), and one scan enable net
of ten registers is 122.0 um (32.9 um), since it climbs to y = 37 um over the summary macro and
comes back down the corridor on M3. At global route 15.5% of the die is over 100% (12.3% in
slice-f8), M4 has 7.7% fewer tracks and M5 3.5%, and the placement's crowding check now names
spots in the corridor. The columns take half of the corridor's spare vertical tracks, and each
stack puts a small M4 pad on every rail that it meets. The electrical row of ``signoff/pending``
carries these figures.

Port-register skew
------------------

A second run, ``signoff run signoff/vbw_slice.toml --only routing,clocks,grid,placement,lvs``
(28 minutes), passed placement, LVS, the grid and routing, whose trace of every wire found no
short or open on the new supply shapes. It failed the port-register skew::

    FAIL  clocks       9 of 10 items passed, 1519 s
            fail port_skew/func/SS/core_clk: 0.036155 ns (at most 0.03545),
                 u_export_pipe.mid_data[218]$_DFF_P_/CLK at 0.3117, mean 0.2756; 16 of 1539 port
                 registers over

==========================  ==========================  ==========================
Clock arrival at SS         slice-f8                    slice-f9
==========================  ==========================  ==========================
first export stage (513)    272.1 to 284.0, mean 277.8  295.5 to 311.7, mean 304.0
second export stage (513)   270.2 to 299.8, mean 290.6  274.5 to 296.6, mean 283.2
other registers (16,824)    254.8 to 298.3, mean 268.4  263.6 to 298.8, mean 274.5
==========================  ==========================  ==========================

The whole first stage arrives about 26 ps later than in slice-f8, while the flow's own estimate
after routing put the port registers within -23.2 and +28.1 ps of their mean. The tree is built
and balanced with the export stages' buffers outside the regions, and slice-t6 moves them in
afterwards without balancing the branches again. That is the likely cause, and no run has
confirmed it. The three attempts were spent, so the skew stands in ``signoff/pending`` with this
figure. Balancing the first stage's branch after the move, or moving only the second stage's
buffers, whose branch was the IR hot spot of slice-f8, are the next things to try. The estimate
on slice-f8's placement (1.99 mV) already had both stages' buffers outside their regions.

slice-f10
---------

slice-f10 tries the second of those: only the clock buffers of the second stage, whose branch was
the hot spot, join their region, and the first stage's stay where the tree put them (commit
471279c, built at the flow's 8 threads). ``signoff run signoff/vbw_slice.toml --only
clocks,ir,electrical,slack`` on it gave::

    OPEN  electrical   15 of 19 items passed, 328 s
            fail slew/func/SS: 6 pins over; worst exp_out_data[417] 0.211 ns (at most 0.15), ...
            fail slew/func/TT: 2 pins over; worst exp_out_data[417] 0.1676 ns (at most 0.15), ...
    PASS  slack        36 of 36 items passed, 329 s
    PASS  ir           2 of 2 items passed, 849 s
    OPEN  clocks       7 of 10 items passed, 1839 s
            fail port_skew/func/SS/core_clk: 0.040089 ns (at most 0.03545),
                 u_export_pipe.mid_data[396]$_DFF_P_/CLK at 0.3148, mean 0.2747; 159 of 1539 port
                 registers over

The static drop stays under the bar, 2.07 mV (0.296%) on VDD and 1.80 mV (0.257%) on VSS, and the
slew misses fall from 20 pins to 6. The first stage still arrives late, now 40.1 ps from the mean
at worst, so moving its buffers was not the cause of the skew. slice-t6 rebuilt at 8 threads gave
the same electrical figures as slice-f9, so the thread count did not move them either. slice-f10
is the slice that the cluster now builds on, and its skew stands in ``signoff/pending``.

Not checked
-----------

* The whole sign-off run. Of its checks, only those above were run on slice-f9.
* The cluster on slice-f9. The export pins moved (616 on M3 and 410 on M5, against 586 and 440 in
  slice-f8), so the cluster's views, routing, flat timing and IR must be rebuilt.
