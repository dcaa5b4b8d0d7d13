===============================
Modillion-VBW integration notes
===============================

These notes are for the chip team that places the twelve clusters. The ports, protocols and
registers are specified in *Modillion-VBW ports and registers*, and the floorplan, budgets and
power in *Modillion-VBW specification*.


Clocks and resets
=================

``core_clk`` runs at 1.41 GHz and ``fabric_clk`` at 500 MHz, and the two are asynchronous. In scan
shift both run at 100 MHz with ``scan_en`` at 1.

``core_clk`` enters on the west edge in the middle channel, on M6 at y = 540.42 um, between the
second and third rows of slices, and the chip's tree must bring it there. A trunk of SLVT buffers
then carries it 686 um to every slice's clock pin and to four taps on the spine. ``fabric_clk``
enters at the south end of the spine, beside the AHB-Lite slave. The insertion delay from the
``core_clk`` pin to the middle of the registers is given below for the latest layout, and the chip's
tree must meet the cluster pins of all twelve clusters within its own skew budget. Port budgets
count from that mean arrival, so a chip that clocks the cluster later or earlier moves every port
window with it.

The figures are from flat timing of cluster-f7 with slice-f12 (``make flat-timing``), from the
``core_clk`` pin to each register's clock pin, over all 164,457 registers of the spine and the
eight slices, as that script reports them.

======  ==========  ==========  ==========  =========
corner  earliest    mean        latest      spread
======  ==========  ==========  ==========  =========
SS      437.7 ps    466.0 ps    497.0 ps    59.3 ps
TT      332.6 ps    354.9 ps    382.1 ps    49.4 ps
FF      276.8 ps    295.6 ps    321.4 ps    44.6 ps
======  ==========  ==========  ==========  =========

``fabric_clk`` reaches its 136 registers 135.2 ps after its pin at SS (91.6 ps at FF).

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted and released at any time,
each without the other. Both are synchronized inside. The L2 side of the cluster's AXI4 port must
be reset from the same ``core_rst_n``, because the cluster drops its outstanding transactions on a
core reset, and ``core_rst_n`` must then stay low for at least 4 core cycles. The spine's reset
acts on the 3rd core edge after the pin falls, so with a shorter pulse L2 could leave reset, take a
waiting request and answer it after the spine has forgotten it. For those 3 cycles the AXI4 valid
outputs can still be high while L2 is in reset, which L2 ignores.
``fabric_rst_n`` is the HRESETn of the AHB-Lite segment. While it is low it forces
``ahb_hreadyout`` to 1 and ``ahb_hresp`` to 0 through logic, without a register, so these two
outputs follow the reset pin asynchronously.

A core reset in mid-frame loses the records held in the slices, so software treats that frame as
lost and writes the L2 image again. ``quad_ready`` falls 8 core cycles after ``core_rst_n`` falls,
and quads taken until then are lost with the frame. After the release, ``quad_ready`` stays low
for about 300 core cycles (a derived figure) while the slices clear their records, and the raster
stage simply waits. A fabric reset alone leaves the core's traffic and configuration running.


Raster stage
============

The eight quad ports are 176-bit valid/ready ports on ``core_clk`` at the north end of the spine,
with 40% of the period outside in each direction, since the raster stage abuts. ``quad_ready``
falls during a core reset and while a flush or invalidate runs.

The raster stage must keep all quads of one tile (32x32 pixels) on one port. Quads of one port keep
their order, and the order among ports is free, so a tile split over two ports can give a
different, order-dependent answer at samples where two primitives meet. Tiles go to slices by
tx[2:0] XOR ty[2:0], which spreads raster order over all eight slices.


AHB-Lite attachment
===================

The cluster is an AHB-Lite slave with a 4 KiB window (12 address bits), word accesses only. The
interconnect decodes ``ahb_hsel``. Fabric-domain registers answer after one wait state.
Core-domain registers (bases, COMMAND, STATUS and the slice registers) take about 6 to 12 wait
states while the request crosses into the core domain and back (*Modillion-VBW ports and
registers*, section AHB-Lite usage).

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
transfer every two cycles. ``axi_bready`` and ``axi_rready`` are 0 during a core reset and 1
otherwise, and read data of different IDs may interleave. The cluster has no AxLOCK,
AxCACHE, AxPROT, AxQOS or AxREGION ports, so the attachment ties them to the values that the
system uses for ordinary, non-exclusive data. An error response is recorded in STATUS and
ERROR_ADDR, and the data is used as returned.


Export bus
==========

Each column passes the shader array's 512-bit export bus and its valid straight down through its
four slices, with exactly two register stages per slice. A beat leaves ``exp_out`` 8 core cycles
after it enters ``exp_in``, in the same bit order, and the color units below are timed to that
latency. The budget is 45% of the period outside at both ends. The pipe has no reset, so a core
reset never stalls or drops export beats. After power-up, ``exp_out_valid`` is unknown until
``exp_in_valid`` has been driven for 8 cycles. The shader array must drive it from power-up, and
the color units ignore ``exp_out_valid`` until then.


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
#. Write COMMAND with the invalidate bit and poll STATUS until bit 0 is 0. All quads accepted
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


Scan
====

There are 37 chains, four in each slice (``scan_in`` bits 4s to 4s+3 for slice s), four on
``core_clk`` in the spine (bits 32 to 35) and one on ``fabric_clk`` (bit 36). Chains never mix the
two clocks, and the clock gates open while ``scan_en`` is 1.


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

At the slice (slice-f11) the gaps were 2.5 ps or less at every corner.

The SRAM model in the PDK is typical only, so timing and power figures that rest on it are
estimates.
