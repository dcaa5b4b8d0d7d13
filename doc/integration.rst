===============================
Modillion-VBW integration notes
===============================

Modillion-VBW is the visibility buffer writer cluster of the render backend, and a GPU carries
twelve of them. One cluster (``vbw_cluster``) is eight hardened slices (``vbw_slice``) in two
columns of four with the spine between them, built in ASAP7 at 1.41 GHz. It takes quads from the
raster stage on eight ports, writes its records and rows to L2 over one AXI4 port, is configured
over AHB-Lite, and passes the shader array's export bus down through each column. These notes give
what the chip team needs to place, clock, power and connect the twelve copies. The ports, protocols
and registers are specified in *Modillion-VBW ports and registers*, and the floorplan, budgets and
power are derived in *Modillion-VBW specification*.

Release 1.0 (commit 1bdf6b1, ``make signoff`` from a clean checkout) ended SIGNOFF PASS for the
slice and for the cluster, and the project's own checks passed. Its RTL had two faults that are
mended since: the summary write buffer now holds ten entries with two drains a cycle, and
``core_rst_n`` forces the AXI4 valids low. Both levels were laid out again from that RTL (slice-f16
and cluster-f13), and the README gives their sign-off state. Each figure below names the run that
made it; where a figure comes from an earlier run of the same layout, the release run read the same
value unless a row says otherwise. The interface and the floorplan are the same in the new
layouts. Figures that rest on the SRAM's typical-only model or on its power
estimates are marked as estimates.


Outline and pins
================

The die is 424.332 x 1080.540 um (458,508 um2 in the whole sign-off run of cluster-f6). The west
column holds ``u_slice0`` to ``u_slice3`` from north to south, placed R0, and the east column
``u_slice4`` to ``u_slice7``, placed MY, so every slice turns its spine-facing edge to the spine.
The channels between the rows are 10 um and hold no cells. The spine is 100 um wide, and a band of
rows 8.1 um tall at the north and south ends holds a buffer for every port that switches.

Signals use M1 to M6 and the cluster's power grid takes M7 to M9, so the abstract blocks every
metal layer of the kit and no chip signal can cross the cluster.

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 24

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``quad_valid``, ``quad_ready``, ``quad_data``
     - north
     - M3, M5
     - over the spine
   * - ``exp_in_valid``, ``exp_in_data``
     - north
     - M3, M5
     - right above the exp_in pins of ``u_slice0`` (column 0) and ``u_slice4`` (column 1), on the
       same track
   * - ``exp_out_valid``, ``exp_out_data``
     - south
     - M3, M5
     - right below the exp_out pins of ``u_slice3`` and ``u_slice7``, on the same track
   * - ``axi_*``, ``ahb_*``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - south
     - M3, M5
     - over the spine
   * - ``core_clk``
     - west
     - M6
     - y = 540.42 um, in the channel between the second and third rows of slices

Each column's export bus therefore runs straight from the north edge through the corridors of its
four slices to the south edge, in one bit order (column c carries bits [512c+511:512c]).

Inside the cluster, each slice has its quad, memory, register, clock, reset and scan pins on its
spine-facing edge on M4, at a 0.192 um pitch in groups centred on its height. Its clock pin stands
152.7 um above the slice's south edge. The export bus enters on the slice's north edge and leaves
on its south edge at the same x positions, on M3 and M5 in the corridor between the macro banks.


Core clock
==========

``core_clk`` runs at 1.41 GHz (0.709 ns at SS, 0.63 V, 100 C) and at 100 MHz in scan shift. It
enters on the west edge because that is the edge point nearest the middle of the eight slice clock
pins. A trunk of SLVT buffers carries it 686 um to every slice's clock pin and to four taps on the
spine, and the spine's taps are delayed to meet the slices' registers (*Modillion-VBW
specification*, section Clock distribution).

The insertion delay from the ``core_clk`` pin to the registers is given below. The figures are from
flat timing of cluster-f8 with slice-f13 (``make flat-timing``), over all 164,457 ``core_clk``
registers of the spine and the eight slices.

======  ==========  ==========  ==========  =========
Corner  Earliest    Mean        Latest      Spread
======  ==========  ==========  ==========  =========
SS      454.7 ps    487.5 ps    529.9 ps    75.2 ps
TT      346.5 ps    373.4 ps    409.9 ps    63.5 ps
FF      288.2 ps    312.8 ps    346.5 ps    58.3 ps
======  ==========  ==========  ==========  =========

Every port budget counts from the mean register arrival, so the cluster expects the registers on
the chip's side of each port to be clocked at the same moment as its own. The chip's tree must
therefore reach the ``core_clk`` pin of every cluster 487.5 ps at SS (373.4 ps at TT, 312.8 ps at
FF) before it reaches the chip's registers that talk to the quad, AXI4 and export ports. Any
difference at a corner moves every port window by that amount, which costs setup in one direction
and hold in the other. The hand-off SDC names the register that the budgets count from. The
twelve clusters are identical, so one target serves all of them.

The budgets assume a ``BUFx4_ASAP7_75t_L`` driver on every input, and the clock pin is no
exception. The pin's net runs 165 um on M6 to the trunk's entry buffer, because the channel has no
rows nearer the pin. With that driver the entry buffer's input sees 122.9 ps of slew at SS and
66.0 ps at FF, against a 60 ps limit on clock paths (cluster-c4, *Modillion-VBW design review*,
DR-23). A stronger driver on the chip's side would shorten that slew, but none has been timed.


Fabric clock and crossings
==========================

``fabric_clk`` runs at 500 MHz, asynchronous to ``core_clk``, and at 100 MHz in shift. It is HCLK
of the AHB-Lite port and clocks nothing else. It enters at the south end of the spine beside the
AHB-Lite slave and reaches its 136 registers 155.9 ps after its pin at SS and 101.9 ps at FF (flat
timing of cluster-f8).

Only the reset synchronizers and the four-phase register handshake cross between the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Signal
     - Direction
     - Scheme
   * - ``core_rst_n``, ``fabric_rst_n``
     - pin to own clock
     - two-flop synchronizer in the spine, then used synchronously
   * - request
     - fabric to core
     - two-flop synchronizer, reset to 1 by the core's own reset
   * - address, direction, write data
     - fabric to core
     - held by the fabric side while the request is up, taken on the synchronized request
   * - acknowledge, busy, core-in-reset flag
     - core to fabric
     - two-flop synchronizers, reset to 1 by the fabric reset
   * - read data, error
     - core to fabric
     - held by the core side while the acknowledge is up, taken on the synchronized acknowledge

The constraints bound every path between the clocks to one core period (709 ps) without clock
latency, in each direction, and check no hold on them. The sign-off's crossing check passed in the
whole runs of cluster-f5 and cluster-f6, and it was not run on cluster-f7.

The core-in-reset flag falls when *Modillion-VBW specification*, section Core reset, gives, 24
core cycles after the pin's synchronizer releases, which is 17.0 ns, or 8.5 fabric cycles at
500 MHz (derived). The handshake was simulated only at the
specified rates (1.41 GHz and 500 MHz).


Port budgets
============

Budgets are the outside share of the period, counted from the mean register arrival of the clock
named. For hold, every input may change from the clock edge on and every output holds until it
(0 ns each way). Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs load 5 fF. The time left
inside is derived from the period.

.. list-table::
   :header-rows: 1
   :widths: 28 12 26 14 20

   * - Ports
     - Clock
     - Mode func
     - Left inside
     - Mode shift
   * - ``quad_*``
     - core_clk
     - 40% in and out (283.6 ps)
     - 425.4 ps
     - 50% of 10 ns
   * - ``axi_*``
     - core_clk
     - 50% in and out (354.5 ps)
     - 354.5 ps
     - 50% of 10 ns
   * - ``exp_*``
     - core_clk
     - 45% in and out (319.1 ps)
     - 390.0 ps
     - 50% of 10 ns
   * - ``ahb_*``
     - fabric_clk
     - 50% in and out (1.0 ns)
     - 1.0 ns
     - 50% of 10 ns
   * - ``scan_in[35:0]``, ``scan_out[35:0]``, ``scan_en``
     - core_clk
     - not timed, ``scan_en`` held at 0
     -
     - 50% of 10 ns
   * - ``scan_in[36]``, ``scan_out[36]``
     - fabric_clk
     - not timed
     -
     - 50% of 10 ns
   * - ``core_rst_n``, ``fabric_rst_n``
     - none
     - at most 709 ps from the pin to its synchronizer
     -
     - at most 10 ns
   * - ``fabric_rst_n`` to ``ahb_hreadyout`` and ``ahb_hresp``
     - none
     - at most 2.0 ns less the AHB output delay (1.0 ns), through gates
     -
     - at most 10 ns
   * - ``core_rst_n`` to ``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid``
     - none
     - at most 709 ps less the AXI4 output delay (354.5 ps), through gates
     -
     - at most 10 ns

The scan ports carry data only in shift. In func the tester holds them, and the last flop of each
chain still drives ``scan_out``.

The slice ports inside the cluster are registered next to their pins and keep 50% each way. The
slice's export inputs take 20 ps of extra hold inside the slice, which covers the derates on the
deeper clock of the cluster's pins at FF, and every export pin of a slice has a buffer beside it.


Raster stage
============

The eight quad ports are 176-bit valid/ready ports on ``core_clk`` at the north end of the spine.
``quad_ready`` comes from a register and falls during a core reset and while a flush or invalidate
runs.

The raster stage must keep all quads of one tile (32x32 pixels) on one port. Quads of one port keep
their order, and the order among ports is free, so a tile split over two ports can give a
different, order-dependent answer at samples where two primitives meet. Tiles go to slices by
tx[2:0] XOR ty[2:0], which spreads raster order over all eight slices.

In the cluster testbench's workload run, the slowest slice took 998 quads per 1,000 cycles in the
sustained phase and 500 in the peak phase, against goals of 990 and 490 (test=workload, in the
whole sign-off run of cluster-f6).


AHB-Lite attachment
===================

The cluster is an AHB-Lite slave with a 4 KiB window (12 address bits), word accesses only. The
interconnect decodes ``ahb_hsel``. Every transfer takes at least one wait state, and core-domain
registers (bases, COMMAND, STATUS and the slice registers) take several more while the request
crosses into the core domain and back. The measured counts are in *Modillion-VBW ports and
registers*, section AHB-Lite usage.

After HRESETn rises, ``ahb_hreadyout`` is 0 until the cluster's synchronized reset has ended.
The interconnect must return the cluster's ``ahb_hreadyout`` as HREADY in those cycles (for
example, the cluster is the only slave of its segment, or the data-phase multiplexor starts on it
after reset). With a multiplexor that starts on another slave, a transfer to the cluster in the
first cycles after the release can be lost.

Core-domain accesses during a core reset end with ERROR, and FABRIC_STATUS bit 0 tells software
when the core domain is out of reset.


AXI4 attachment
===============

The cluster is an AXI4 master with 256-bit data, 40-bit addresses and 4-bit IDs ({slice, is_row}).
It issues single-beat record transfers (32-byte size at a 16-byte aligned address, with the record
in both halves of the data and its half selected by strobes) and four-beat INCR row transfers. The
L2 port must accept a start address that is 16-byte but not 32-byte aligned. Each ID has at most
one write outstanding and each slice at most one read, and each of AW, AR and W carries at most one
transfer every two cycles. ``axi_bready`` and ``axi_rready`` are 1 outside a core reset (the
edges are in *Modillion-VBW ports and registers*, section AXI4 usage), and read data of different
IDs may interleave. The cluster has no AxLOCK,
AxCACHE, AxPROT, AxQOS or AxREGION ports, so the attachment ties them to the values that the
system uses for ordinary, non-exclusive data. An error response is recorded in STATUS and
ERROR_ADDR, and the data is used as returned.


Export bus
==========

Each column passes the shader array's 512-bit export bus and its valid straight down through its
four slices, with exactly two register stages in each slice and none in the spine. The first stage
stands at the slice's north edge and takes the bus every cycle. The second stands at the south edge
and loads only with a valid beat, while the valid bit shifts every cycle. So a beat leaves
``exp_out`` 8 core cycles after it enters ``exp_in``, in the same bit order, and ``exp_out_data``
holds the last valid beat while ``exp_out_valid`` is 0. The color units below are timed to that
latency.

The budget is 45% of the period outside at both ends. The column's first slice takes ``exp_in``
through a port buffer in the north band, and its last slice drives ``exp_out`` through one in the
south band. These column-end paths are the ones that miss today (see Known misses).

The pipe has no reset, so a core reset never stalls or drops export beats. After power-up,
``exp_out_valid`` is unknown until ``exp_in_valid`` has been driven for 8 cycles. The shader array
must drive it from power-up, and the color units ignore ``exp_out_valid`` until then.


L2 image and commands
=====================

L2 holds one 16-byte record per block at ``summary_base + 16n`` and one 128-byte row per block at
``refine_base + 128n``, with n = by*8192 + bx, where (bx, by) is the quad position in quads. The
rows are written by the cluster before they are ever read, so software writes only the records.
For a 3840x2160 screen (1920x1080 quads) the records span 135 MiB of address space, of which
1920 x 1080 x 16 bytes (31.6 MiB) are used, and the rows span 1.05 GiB.

Before a frame, software writes the cleared image for all blocks of the screen: state uniform,
min_depth and max_depth at the far value, cover_id at the background identifier. An all-zero
record region serves as the cleared image for a far value of 0xFFFF_FFFF and background identifier
0, because a record in state 0 is filled as that.

A frame then goes as follows.

#. With the cluster idle, write SUMMARY_BASE and REFINE_BASE and the cleared image.
#. Send the frame's quads.
#. Write COMMAND with the invalidate bit and poll STATUS until bit 0 is 0. Every quad accepted
   before the command is then in L2, and the slices hold no record, so the next frame's cleared
   image is read afresh.
#. Read STATUS bit 2. If it is set, ERROR_ADDR holds the first failing address, and writing 1 to
   bit 2 clears it.

A flush instead of an invalidate writes L2 back and keeps the records cached, which suits a
readback in the middle of a frame. A command on a cache that is full and dirty writes 8 x (1,024
records + 256 rows of 4 beats), 16,384 AXI4 beats, and at one W beat every two cycles that takes at
least 23.2 us. Each AXI4 ID has one write outstanding at a time, so each slice's 1,024 record
writes also take one L2 write round trip each. At 100 cycles a round trip that is about 73 us.
The row writes, each of which holds W for up to about 48 cycles, can lengthen it further. These
figures are derived, not measured.


Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted and released at any time,
each without the other. Both are synchronized inside and then act on clock edges, so each clock
must run while its reset is low, and each pin must stay low for at least 4 cycles of its own clock.
For the core reset that minimum also covers L2. The L2 side of the AXI4 port must be reset from the
same ``core_rst_n``, because the cluster drops its outstanding transactions on a core reset, and
since AXI4 asks for ARESETn to rise in step with the clock, L2 takes the pin through a reset
synchronizer of its own. The
spine's reset acts on the 3rd core edge after the pin falls, so with a shorter pulse L2 could leave
reset, take a waiting request and answer it after the spine has forgotten it. While the pin is
low it forces ``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid`` to 0 through gates, as AXI4
requires of a master in reset, so these three outputs follow the pin asynchronously.

A core reset alone does the following.

* ``quad_ready`` falls on the 7th core edge after ``core_rst_n`` falls. Quads taken until then are
  lost with the frame.
* Quads in flight, misses and write-backs are lost with the records held in the slices, so
  software treats that frame as lost and writes the L2 image again.
* Core-domain registers and counters return to their reset values, and each slice clears its
  records before it returns its credits.
* AHB accesses to core-domain registers that are open across the reset, or start while
  FABRIC_STATUS bit 0 is 1, end with ERROR. The fabric-domain registers keep working.
* The export bus keeps running with its 8-cycle latency.

A fabric reset alone resets the AHB-Lite slave and the fabric-domain registers and leaves the
core's configuration and traffic untouched. While ``fabric_rst_n`` is low it forces
``ahb_hreadyout`` to 1 and ``ahb_hresp`` to 0 through gates, without a register, so these two
outputs follow the pin asynchronously. A core-register access that was open at the fabric reset
finishes in the core, and its answer is dropped.

The table gives the first cycle in which each port takes a transfer after each reset alone.

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - Port
     - After a core reset
     - After a fabric reset
   * - ``quad_*``
     - When ``quad_ready`` rises, once every slice has cleared its records and returned its 16
       initial credits, about 300 core cycles (213 ns) after ``core_rst_n`` rises (derived in
       *Modillion-VBW specification*, section Core reset). The raster stage simply waits.
     - unaffected
   * - ``axi_*``
     - ``axi_bready`` and ``axi_rready`` rise on the core edge that *Modillion-VBW ports and
       registers*, section AXI4 usage, gives. AW and AR stay idle until a quad or a command needs L2.
     - unaffected
   * - ``ahb_*``, fabric-domain registers
     - unaffected
     - ``ahb_hreadyout`` is 0 from the release until the slave's synchronized reset ends, so a
       transfer in the first cycle after the release is extended and then taken.
   * - ``ahb_*``, core-domain registers
     - ERROR until FABRIC_STATUS bit 0 reads 0, which lags the release by the core-in-reset flag
       (*Modillion-VBW specification*, section Core reset) and its synchronizer. Accesses are then answered, and STATUS bit 1 stays set while the slices
       clear.
     - As for fabric registers, and the first core-register access also waits until the core's
       busy and acknowledge have been low for 4 fabric cycles.
   * - ``exp_*``
     - every cycle, also during the reset
     - unaffected

The cluster testbench resets each domain alone in mid-traffic and accesses the ports in the first
cycle after the release (runs test=core_reset and test=fabric_reset, *Modillion-VBW design review*,
DR-06, DR-07, DR-16, DR-17 and DR-21).


Power
=====

The peak power comes from the workload run's own cycle-by-cycle activity in its worst window, in
which every slice reads or writes a full refinement row each cycle and the export bus toggles at
50%. The testbenches print that window, and sign-off takes power over it.

.. list-table::
   :header-rows: 1
   :widths: 26 22 22 30

   * - Level
     - Worst window
     - Peak power (estimate)
     - Run
   * - slice
     - 1,697.7 to 1,879.2 ns
     - 94.56 mW
     - whole sign-off run of slice-f13
   * - cluster, with its eight slices
     - 1,672.89 to 1,854.39 ns
     - 827.64 mW
     - whole sign-off run of cluster-f6 (slice-f11 inside)

These are estimates, because the SRAM part rests on the macro's typical-only model. Each SRAM's
clock is gated by its access, so Liberty's clock energy (about 3.8 mW for an access every cycle)
stands for the access power, and sign-off adds 0.4 mW of idle power a macro. In the worst window
of slice-f10 the refinement macros came out at 3.68 to 3.87 mW each and the summary macros at 1.60
to 1.66 mW, before the idle part (estimates). Before any run, *Modillion-VBW specification*
estimated 78 mW a slice and 664 mW for the cluster.

The IR limits are set at 1.25 times peak power, which is 1,034.6 mW for the cluster and 120.4 mW
for a slice (derived from the figures above). Sign-off takes power only over the worst window, so
no average over the whole workload run has been measured. Release 1.0 read 803.98 mW for the cluster
and 94.56 mW for a slice at their peak windows.


Power grid, bumps and IR drop
=============================

Bumps stand on a 50 um grid over the whole cluster, in 9 columns of 21, with the columns
alternating between VDD and VSS. The grid is not centred on the die. Its offset brings a column of
each net as near as it can to the middle of both slice columns, whose M6 pins carry the slices'
current (cluster-f5 onward, *Modillion-VBW specification*, section Power grid and IR drop).

=====  =======================================  =================================
Net    Bump columns (x, um)                     Bump rows (y, um)
=====  =======================================  =================================
VDD    12.19, 112.19, 212.19, 312.19, 412.19    40.27 to 1,040.27, every 50
VSS    62.19, 162.19, 262.19, 362.19            40.27 to 1,040.27, every 50
=====  =======================================  =================================

Each bump column lands on five 1.6 um M9 straps of its net, 3.8 um apart, which fill its 16 um pad
and run north to south over the whole cluster. These M9 straps are the cluster's supply pins in the
abstract, so the chip's bump map must put bumps of the right net over them. Sign-off feeds the grid
at every strap under a bump, at the rows above (525 VDD and 420 VSS points). Below M9 the cluster
has M8 straps of 2 um every 6 um for each net, M7 pairs of 0.544 um every 2.7 um that land on the
slices' pins, and M5 and M6 straps in the spine. A slice's supply pins are its M6 straps, 0.288 um
wide in VSS and VDD pairs every 4.32 um.

The drops of the two levels add, because a slice's cells see the drop from the bumps to the
slice's M6 pins and then the drop inside the slice. So the specification's 3% per rail at 1.25
times peak power is shared out as 0.45% in the slice and 2.55% in the cluster. Static drop is
linear in power, so at the peak workload's own power, where sign-off measures it, the limits are
0.36% and 2.04%.

.. list-table::
   :header-rows: 1
   :widths: 30 16 30 24

   * - Where
     - Limit at peak
     - Drop at peak (estimate)
     - Run
   * - inside the slice
     - 0.36%
     - 0.259%
     - whole sign-off run of slice-f13
   * - cluster, worst cell (the slices' supply pins)
     - 2.04%
     - 12.8 mV (1.831%) on VDD at u_slice0, 10.7 mV (1.534%) on VSS at u_slice7
     - release 1.0, cluster sign-off (cluster-f9)
   * - cluster, port bands
     - 2.04%
     - below the slices' pins since the port-band supply (3.80% and 3.83% on cluster-f6)
     - release 1.0; cluster-f6

The IR maps at 1.25 times peak (``make cluster-ir-map``, ``runs/2026-12-24-cluster-f9-ir-vdd.png``
and ``-vss.png``) read 16.02 mV (2.289%) on VDD at (82.07, 938.68) um and 13.42 mV (1.917%) on VSS
at (342.31, 140.39) um, against the cluster's 2.55% at that power; the slice's read 0.323% and
0.285% against 0.45%. The peak window is 1,672.89 to 1,854.39 ns of the cluster bench's workload
test, at 803.98 mW (756.50 mW of it in the eight slices at their own run's 94.56 mW each). The drop
figures are estimates, because they rest on the SRAM power estimates.


Scan
====

Every flop is a scan flop, and the clock gates open while ``scan_en`` is 1, so gated clocks run
during shift. In shift ``scan_en`` is held at 1 and both clocks run at 100 MHz. Chain c runs from
``scan_in[c]`` to ``scan_out[c]``, and chains never mix the two clocks, so each clock can be
pulsed alone. Every scan port is at the south end of the spine, and the slices' chains run from
there to each slice's spine-facing pins and back.

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 22 24

   * - Chains
     - Content
     - Clock
     - Flops a chain
     - Run
   * - 0 to 31
     - slice s holds chains 4s to 4s+3
     - core_clk
     - 4,462 or 4,463
     - slice-p9
   * - 32 to 35
     - spine
     - core_clk
     - 5,414 or 5,415
     - cluster-p2
   * - 36
     - spine
     - fabric_clk
     - 136
     - cluster-p2

The chains were stitched by location in those runs and are ordered by clock leaf once the tree is
built, which keeps each chain's flops. The scan flop counts have not changed since (17,850 a slice
in slice-f13's sign-off, 21,793 in the spine of cluster-f6, 136 ``fabric_clk`` registers in the flat
timing of cluster-f7). Each link runs from a flop's QN output to the next scan input, and repair can
add inverters, so a chain's polarity depends on its netlist. The scan check (``make scan-slice`` and
``make scan-cluster``) traces every chain from its netlist, reports its length and polarity, and
shifts a random stream through it in gate-level simulation at 100 MHz. Both passed in the project's
CI run at commit 7b6ab69, which holds the scripts of slice-f13 and cluster-f9.

The simulation has no gate delays, so shift timing rests on sign-off. The slice's slack check passed
in both modes at every corner on slice-f13. The timing views of slice-f11 and cluster-f6 read setup
with more than 3.5 ns to spare in shift, and hold as in func. The shift-mode timing of cluster-f7
had no verdict when its run was recorded.


Hand-off views
==============

``make slice`` and ``make cluster`` write every view of their level from the final routed database
(``9_final.odb``), and none of them is kept in the repository. The paths below are under
``build/vbw_slice/`` and ``build/vbw_cluster/``, and ``L`` stands for the level's name.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - View
     - File
     - Contents
   * - GDS
     - ``9_final.gds``
     - Routed layout with the standard cells' own layouts merged in. The cluster's GDS also holds
       the eight slices' layouts. The SRAM macros are empty cells, because the PDK's SRAM has an
       abstract only.
   * - LEF abstract
     - ``views/L.lef``
     - Outline, every signal pin, the supply pins (the slice's M6 straps, the cluster's M9 straps
       where the bumps land) and an obstruction on every layer in use.
   * - Liberty
     - ``views/L_slow.lib``, ``L_typical.lib``, ``L_fast.lib``
     - Timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), with the clock
       tree propagated and the routed parasitics. Each corner is written in a session of its own,
       and without port drivers, which the model would otherwise count into every arc.
   * - Netlist
     - ``views/L.v``
     - Routed Verilog with the scan chains stitched, without fill and tap cells. The slices are
       instances of ``vbw_slice`` in the cluster's netlist.
   * - LVS netlist
     - ``views/L_lvs.v``
     - The same netlist with the fill and tap cells and every cell's VDD and VSS connection.
   * - SPEF
     - ``views/L_slow.spef``, ``L_typical.spef``, ``L_fast.spef``
     - Parasitics of the final extraction. The platform's extraction rules hold one RC corner, so
       the three files are the same.
   * - SDC
     - ``views/L_func.sdc``, ``L_shift.sdc``
     - Constraints of each mode with the clocks propagated. The port budgets count from the
       register nearest the mean clock arrival at SS, which the file names.

The timing views of the slice are the ones that the cluster's own layout and sign-off read.
A timing view gives no arcs to an output that a tie cell drives, which at the cluster are the ten
fixed AXI4 burst and size outputs.

Read-back
---------

The build reads every view back and fails if one cannot be read. The LEF, the three Liberty files
and the LVS netlist go into the place-and-route tool, and the netlist, each corner's SPEF and each
mode's SDC go into the timer. KLayout reads the GDS and compares its outline with the abstract's.
``views/check.txt`` lists the results, with the timing of each corner and mode from the views.

Each timing view is also timed in a wrapper against its own routed netlist and SPEF at the same
corner. A model has no registers, so both sides count the port budgets from the clock edge at the
clock pins, which puts both slacks lower than the sign-off's by the clock tree's insertion delay.
The worst setup and hold slack at the ports must agree within 5 ps. The cluster's views from
cluster-f6, with slice-f11 inside, gave the following.

======= ============ =========== ====== =========== ========== ======
Corner  Setup layout Setup model Gap    Hold layout Hold model Gap
======= ============ =========== ====== =========== ========== ======
SS      -803.8 ps    -804.9 ps   -1.1   -680.6 ps   -681.2 ps  -0.6
TT      -529.9 ps    -530.6 ps   -0.7   -532.1 ps   -532.7 ps  -0.6
FF      -371.9 ps    -372.5 ps   -0.6   -448.4 ps   -448.9 ps  -0.5
======= ============ =========== ====== =========== ========== ======

At the slice (slice-f11) the gaps were 2.5 ps or less at every corner. LVS was not run on the LVS
netlists, and the views' SPEF was not compared with sign-off's own extraction.

The SRAM model in the PDK is typical only, so timing and power figures that rest on it are
estimates.


Known misses
============

The sign-off's pending list is empty. Release 1.0 signed off both levels with no open item, and the
layouts of the mended RTL are judged in the README, which lists what has not been run on them.

The clock trunk also has open findings that are not sign-off misses. The routed trunk's halves
differ, so the rows' slice pins spread over 31 ps at SS where the estimate reads them within
4.4 ps, and the balancing buffers are chosen on that estimate (*Modillion-VBW design review*,
DR-25 and DR-26).
In the flow's own timing of the signed-off cluster, 8 clock-path pins miss the SDC's 60 ps
clock-path limit (the clock port's wire to the entry buffer, 119.9 ps at SS, and the slice taps'
inputs, 61.0 to 96.3 ps); sign-off's slew limit of 150 ps holds there. The cause of the halves'
difference is a stretch of M3 on the south pair net; a trial layout that fixes these findings
(entry rows beside the pin, a shorter trunk segment, the trunk held to M4-M6) is not signed off yet.
