=================================
Modillion-VBW ports and registers
=================================

This is what can be seen at the ports of ``vbw_cluster`` and ``vbw_slice``. The formats of quads,
records, rows and L2 addresses, and the outcome rules, are in *Modillion-VBW specification*,
sections Data formats and Outcome rules. All ports of both levels are registered next to their pins,
apart from the AXI4 size and burst outputs, which are tied.
There are two exceptions, both through gates while a reset pin is low: ``fabric_rst_n`` forces
``ahb_hreadyout`` to 1 and ``ahb_hresp`` to 0, and ``core_rst_n`` forces ``axi_awvalid``,
``axi_wvalid`` and ``axi_arvalid`` to 0. A transfer on a valid/ready pair happens at a rising edge of its clock where both
are 1, and the sender holds its payload until then.


Cluster ports
=============

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 1.41 GHz (10 ns in shift)
   * - ``fabric_clk``
     - 1
     - in
     -
     - fabric clock and HCLK, 500 MHz, asynchronous to core_clk (10 ns in shift)
   * - ``core_rst_n``
     - 1
     - in
     - asynchronous
     - core reset, active low, also ARESETn of the L2 side of the AXI4 port
   * - ``fabric_rst_n``
     - 1
     - in
     - asynchronous
     - fabric reset, active low (HRESETn)
   * - ``scan_en``
     - 1
     - in
     - static
     - scan shift enable (1 in shift, 0 in func) and test enable of the clock gates
   * - ``scan_in``
     - 37
     - in
     - see meaning
     - chain inputs: bits 4s to 4s+3 for slice s, 32 to 35 for the spine on core_clk, 36 for
       the spine on fabric_clk
   * - ``scan_out``
     - 37
     - out
     - see meaning
     - chain outputs, numbered as ``scan_in``

Both resets are synchronized inside the cluster and then act synchronously, so a reset pin must be
held low for at least four cycles of its own clock. Two of them pass the synchronizer, one resets
the registers, and one is margin. A shorter pulse at power-up leaves the registers as they came up.

Quad ports
----------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``quad_valid``
     - 8
     - in
     - core_clk
     - port p offers a quad
   * - ``quad_ready``
     - 8
     - out
     - core_clk
     - port p takes a quad
   * - ``quad_data``
     - 1408
     - in
     - core_clk
     - quad of port p at [176p+175:176p]

AXI4 port
---------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``axi_awvalid``, ``axi_awready``
     - 1, 1
     - out, in
     - core_clk
     - write address handshake
   * - ``axi_awid``
     - 4
     - out
     - core_clk
     - {slice, is_row}
   * - ``axi_awaddr``
     - 40
     - out
     - core_clk
     - byte address
   * - ``axi_awlen``, ``axi_awsize``, ``axi_awburst``
     - 8, 3, 2
     - out
     - core_clk
     - see AXI4 usage
   * - ``axi_wvalid``, ``axi_wready``
     - 1, 1
     - out, in
     - core_clk
     - write data handshake
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``
     - 256, 32, 1
     - out
     - core_clk
     - write data, byte strobes, last beat
   * - ``axi_bvalid``, ``axi_bready``
     - 1, 1
     - in, out
     - core_clk
     - write response handshake
   * - ``axi_bid``, ``axi_bresp``
     - 4, 2
     - in
     - core_clk
     - write response ID and status
   * - ``axi_arvalid``, ``axi_arready``
     - 1, 1
     - out, in
     - core_clk
     - read address handshake
   * - ``axi_arid``, ``axi_araddr``
     - 4, 40
     - out
     - core_clk
     - {slice, is_row}, byte address
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - 8, 3, 2
     - out
     - core_clk
     - see AXI4 usage
   * - ``axi_rvalid``, ``axi_rready``
     - 1, 1
     - in, out
     - core_clk
     - read data handshake
   * - ``axi_rid``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``
     - 4, 256, 2, 1
     - in
     - core_clk
     - read ID, data, status, last beat

Export bus
----------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``exp_in_valid``
     - 2
     - in
     - core_clk
     - beat valid, column c (0 west, 1 east)
   * - ``exp_in_data``
     - 1024
     - in
     - core_clk
     - beat of column c at [512c+511:512c]
   * - ``exp_out_valid``
     - 2
     - out
     - core_clk
     - ``exp_in_valid`` 8 cycles later
   * - ``exp_out_data``
     - 1024
     - out
     - core_clk
     - ``exp_in_data`` of the last valid beat, 8 cycles later

AHB-Lite port
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``ahb_hsel``
     - 1
     - in
     - fabric_clk
     - slave select
   * - ``ahb_haddr``
     - 12
     - in
     - fabric_clk
     - byte address in the cluster's 4 KiB window
   * - ``ahb_htrans``
     - 2
     - in
     - fabric_clk
     - transfer type
   * - ``ahb_hwrite``
     - 1
     - in
     - fabric_clk
     - 1 for a write
   * - ``ahb_hsize``
     - 3
     - in
     - fabric_clk
     - must be word (3'b010)
   * - ``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``
     - 3, 4, 1
     - in
     - fabric_clk
     - ignored
   * - ``ahb_hwdata``
     - 32
     - in
     - fabric_clk
     - write data
   * - ``ahb_hready``
     - 1
     - in
     - fabric_clk
     - HREADY of the bus
   * - ``ahb_hrdata``
     - 32
     - out
     - fabric_clk
     - read data
   * - ``ahb_hreadyout``
     - 1
     - out
     - fabric_clk
     - transfer done
   * - ``ahb_hresp``
     - 1
     - out
     - fabric_clk
     - 0 OKAY, 1 ERROR


Slice ports
===========

``vbw_slice`` has one parameter, ``LANES`` (16, and 8 also accepted). All its ports are on
``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Name
     - Width
     - Dir
     - Meaning
   * - ``core_clk``
     - 1
     - in
     - core clock
   * - ``core_rst_n``
     - 1
     - in
     - synchronous reset, active low, registered once at the pin
   * - ``scan_en``
     - 1
     - in
     - scan shift enable and clock gate test enable
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - scan chains (``scan_out`` is tied low in RTL and driven by the stitched chains)
   * - ``quad_valid``, ``quad_data``
     - 1, 176
     - in
     - one quad, one cycle
   * - ``quad_credit``
     - 1
     - out
     - one pulse per credit returned
   * - ``mem_req_valid``, ``mem_req_write``, ``mem_req_last``
     - 1, 1, 1
     - out
     - request beat, write (1) or read (0), last beat
   * - ``mem_req_addr``
     - 27
     - out
     - {is_row, by[12:0], bx[12:0]}
   * - ``mem_req_data``
     - 128
     - out
     - write data of the beat
   * - ``mem_req_credit``
     - 1
     - in
     - one pulse per request beat freed in the spine
   * - ``mem_rsp_valid``, ``mem_rsp_data``, ``mem_rsp_last``
     - 1, 128, 1
     - in
     - read data beat, last beat
   * - ``mem_rsp_wdone``
     - 1
     - in
     - one pulse per completed write (AXI4 write response)
   * - ``reg_req_valid``, ``reg_req_write``
     - 1, 1
     - in
     - register request (one cycle), write (1) or read (0)
   * - ``reg_req_addr``, ``reg_req_wdata``
     - 5, 32
     - in
     - word index, write data
   * - ``reg_rsp_valid``, ``reg_rsp_rdata``
     - 1, 32
     - out
     - register answer (one cycle), read data (0 for a write)
   * - ``exp_in_valid``, ``exp_in_data``
     - 1, 512
     - in
     - export beat from the north
   * - ``exp_out_valid``, ``exp_out_data``
     - 1, 512
     - out
     - the same beat two cycles later, to the south


Protocols
=========

Quad ports
----------

A quad is taken on port p at a core_clk edge where ``quad_valid[p]`` and ``quad_ready[p]`` are both
high. ``quad_ready`` comes from a register and never depends on ``quad_valid`` in the same cycle. It
can fall without a transfer. It falls on the 7th core_clk edge after ``core_rst_n`` falls, one cycle before
the skid buffers enter reset, and quads taken until then are lost. It stays 0 until all slices have returned their initial credits, about
300 core cycles after ``core_rst_n`` rises (*Modillion-VBW specification*, section Core reset). It
is also 0 while a command runs (see Cluster registers). Bits 15 to 13 of ``x`` and ``y`` are
ignored, and any mask value is legal, including zero. Quads of one port reach their slices in port
order, and the order among ports is free.

Quad link
---------

The spine sends a quad to a slice as one cycle of ``quad_valid`` with ``quad_data``, and only while
it holds a credit for that slice. Its credit counter for each slice resets to 0, rises by one for
each ``quad_credit`` pulse and falls by one for each quad sent. The slice's input FIFO has 16
entries (QUAD_CREDITS), and the slice returns a credit when a quad leaves the FIFO. After its
reset a slice first clears its summary banks (256 cycles) and then returns its 16 initial credits,
one a cycle. A slice that samples its ``core_rst_n`` high at core edge n drives its first credit
pulse so that it is sampled at edge n + 258 (measured in simulation). The link has r + 1
registers in each direction for a slice in row r, which adds latency and nothing else.

Memory link
-----------

A slice sends at most one request beat a cycle, and each beat uses one credit. The slice starts
with two credits after reset (MEM_CREDITS), and the spine returns one with a ``mem_req_credit``
pulse when a beat leaves its two-entry buffer for that slice.

.. list-table::
   :header-rows: 1

   * - Request
     - Beats
     - Content
   * - record write
     - 1
     - ``mem_req_write`` 1, ``mem_req_last`` 1, record in ``mem_req_data``
   * - row write
     - 8
     - ``mem_req_write`` 1, beat k carries row bits [128k+127:128k], ``mem_req_last`` on beat 7
   * - read
     - 1
     - ``mem_req_write`` 0, ``mem_req_last`` 1, data ignored

All beats of a write carry the same address, and the beats of one write follow each other without
another request between them (gaps are allowed while the slice waits for a credit). A slice has at
most one read outstanding, so read data returns in order. A record returns as one beat and a row as
eight, with ``mem_rsp_last`` on the final beat. ``mem_rsp_*`` has no backpressure. ``mem_rsp_wdone``
pulses once for each completed write and can pulse in the same cycle as ``mem_rsp_valid``. The slice
counts these pulses. AXI4 error responses are not passed to the slice, which uses the data as
returned.

Register link
-------------

The spine drives a separate ``reg_req_valid`` for each slice for one cycle per request, and
``reg_req_write``, ``reg_req_addr`` and ``reg_req_wdata`` are shared by all slices and valid in that
cycle. A slice has at most one request outstanding and answers it with one cycle of
``reg_rsp_valid``, with ``reg_rsp_rdata`` (0 for a write). A write of COMMAND is answered only when
the command has finished. The register link has 4 - r registers in each direction for a slice in
row r. A slice that samples a request at core edge n, other than a COMMAND write, drives its answer
so that it is sampled at edge n + 2.

AXI4 usage
----------

The cluster is an AXI4 master with a 256-bit data bus and 40-bit addresses. Its IDs are
{slice[2:0], is_row}, so the records and the rows of one slice each return in order.

.. list-table::
   :header-rows: 1

   * - Transaction
     - Address
     - AxLEN
     - AxSIZE
     - AxBURST
     - Data
   * - record write
     - summary_base + 16n
     - 0
     - 5 (32 bytes)
     - INCR
     - one beat with the record in both halves of wdata. WSTRB is 0x0000_FFFF when address bit 4
       is 0 and 0xFFFF_0000 when it is 1
   * - row write
     - refine_base + 128n
     - 3
     - 5
     - INCR
     - four beats, WSTRB all ones, beat j carries row bits [256j+255:256j]
   * - record read
     - summary_base + 16n
     - 0
     - 5
     - INCR
     - the record is the half of rdata that address bit 4 selects
   * - row read
     - refine_base + 128n
     - 3
     - 5
     - INCR
     - four beats, as for a row write

Here n = by*8192 + bx, and the sums are taken modulo 2^40. Each slice has at most one read
outstanding, and each ID at most one write, so at most 8 reads and 16 writes are outstanding. A
write waits for the write response of the one before it on the same ID. The memory arbiter grants a
whole request, all beats of a write included, to one slice at a time, round robin over the slices,
so the order among slices is free. A slice's writes keep their order on AW and its reads keep theirs
on AR, and the order between its AW and AR is free: while AW is held, a slice's fill read can
appear on AR before the victim write that the slice issued first. Read data of different IDs can
interleave.

A request appears on AW or AR 3 cycles after it reaches the head of its slice's buffer in the
spine. Each of AW, AR and W carries at most one transfer every two cycles, because its valid
drops for a cycle after each handshake. ``axi_bready`` and ``axi_rready`` fall on the 4th core edge
after ``core_rst_n`` falls and rise on the 20th core edge after it rises, and are 1 at all other
times.

A BRESP or RRESP other than OKAY sets STATUS.axi_error. An error that arrives while that bit is 0
loads ERROR_ADDR with the start address of its burst (see Resets and errors under Where requests
meet for two errors in one cycle). Read data is used as returned, and a write with an error response
counts as completed. The port has no AxLOCK, AxCACHE, AxPROT, AxQOS, AxREGION or user signals, so
EXOKAY never occurs.

AHB-Lite usage
--------------

A transfer starts when ``ahb_hsel`` is 1, ``ahb_htrans`` is NONSEQ or SEQ and ``ahb_hready`` is 1.
IDLE and BUSY transfers get OKAY with no wait state. Burst, protection and lock signals are
ignored, so a burst is taken as a run of single transfers. Only word transfers at word-aligned
addresses are accepted.

Each transfer takes at least one wait state, because the address phase is registered at the pins
and decoded in the next cycle. Core-domain registers, the slice registers included, are reached
through a four-phase handshake into the core domain, and ``ahb_hreadyout`` stays 0 until the core
has answered. The wait states below were measured in simulation. The core-domain figures move by a
cycle with the phase between the two clocks.

=========================================  =======================================
access                                     wait states (fabric cycles)
=========================================  =======================================
fabric-domain register                     1
spine core-domain register                 about 6 for a write, 7 for a read
slice register                             8 (row 3) to 10 (row 0)
ERROR response                             1, then the two ERROR cycles
=========================================  =======================================

An ERROR response is the usual two cycles, with ``ahb_hresp`` 1 in both and ``ahb_hreadyout`` 0 in
the first. A transfer ends with ERROR in these cases, and then no register changes:

* Its address is outside 0x000 to 0x008, 0x010 to 0x02C and 0x400 to 0x7FF.
* ``ahb_hsize`` is not word, or ``ahb_haddr[1:0]`` is not 0.
* It is a core-domain access while FABRIC_STATUS bit 0 is 1, or a core reset is seen while it is
  open.
* It writes the cluster COMMAND while a command runs.
* It writes a slice's COMMAND word through the slice window.

Writes to read-only registers are ignored and end with OKAY, and reads of COMMAND return 0. While
``fabric_rst_n`` is low, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0.

Transfers take effect in bus order, so a read returns the value of every write that completed before
it, the write just ahead of it on the bus included. ``ahb_hrdata`` carries the read data in the last
cycle of a read's data phase. It has no reset, and it changes only in the data phase of a transfer
to the cluster or while ``fabric_rst_n`` is low. Between transfers, and during transfers to other
slaves, it holds its last value.


Registers
=========

Cluster registers
-----------------

Addresses are byte addresses on ``ahb_haddr``, and all accesses are 32 bits wide. Fabric-domain
registers reset with ``fabric_rst_n`` and core-domain registers with ``core_rst_n``. Unused bits
read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 10 10 40

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - fabric
     - RO
     - 0x5642_5701
     - identifies the cluster
   * - 0x004
     - SCRATCH
     - fabric
     - RW
     - 0
     - free for software
   * - 0x008
     - FABRIC_STATUS
     - fabric
     - RO
     - live
     - bit 0: the core domain is in reset (the core-in-reset flag of *Modillion-VBW
       specification*, section Core reset, synchronized into the fabric domain)
   * - 0x010
     - SUMMARY_BASE_LO
     - core
     - RW
     - 0
     - summary_base bits [31:4] in bits [31:4]
   * - 0x014
     - SUMMARY_BASE_HI
     - core
     - RW
     - 0
     - summary_base bits [39:32] in bits [7:0]
   * - 0x018
     - REFINE_BASE_LO
     - core
     - RW
     - 0
     - refine_base bits [31:7] in bits [31:7]
   * - 0x01C
     - REFINE_BASE_HI
     - core
     - RW
     - 0
     - refine_base bits [39:32] in bits [7:0]
   * - 0x020
     - COMMAND
     - core
     - WO
     -
     - bit 0 flush, bit 1 invalidate (both set means invalidate, and a write with neither starts no
       command)
   * - 0x024
     - STATUS
     - core
     - RO, bit 2 W1C
     - bit 1 set
     - bit 0 a command runs, bit 1 the slices are clearing after reset, bit 2 axi_error
   * - 0x028
     - ERROR_ADDR_LO
     - core
     - RO
     - 0
     - first failing AXI4 address, bits [31:0]
   * - 0x02C
     - ERROR_ADDR_HI
     - core
     - RO
     - 0
     - first failing AXI4 address, bits [39:32] in bits [7:0]
   * - 0x400 + 0x80s + 4w
     - slice s, word w
     - core
     - as the slice
     - as the slice
     - slice registers of ``u_slice<s>`` over the register link

STATUS bit 0 rises on the core edge that takes a COMMAND write, and the AHB write completes after
that, so a STATUS read that follows sees the command running. ``quad_ready`` falls within 5 core
cycles of that edge, and quads taken in those cycles are written back by the command. Bit 0 falls
when all eight slices have answered, that is after the last AXI4 write response of the command, and
``quad_ready`` rises 5 core cycles later. A COMMAND taken within about 8 core cycles after the end
of a command waits until the north end reports idle and then runs as usual. A COMMAND write while
the slices are clearing after a reset is accepted, and the command starts when clearing ends. STATUS
bit 1 clears 4 core cycles after the crossbar has seen every initial credit. The bases are used for
all AXI4 requests formed after they are written, so software changes them only between frames, with
no quad and no command in flight.

Slice registers
---------------

Each slice has 32 words, addressed by word index on ``reg_req_addr`` and reached from AHB at 0x400 +
0x80s + 4w. Counters are 32 bits, wrap around, and reset to 0 with the core reset. Words 10 to 31
read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 68

   * - Word
     - Name
     - Access
     - Meaning
   * - 0
     - QUADS
     - RO
     - quads taken from the input FIFO (replays are not counted again)
   * - 1
     - REJECTS
     - RO
     - quads rejected at Q5
   * - 2
     - PER_SAMPLE
     - RO
     - quads that took the per-sample path, allocations not included
   * - 3
     - ALLOCATIONS
     - RO
     - allocations
   * - 4
     - COLLAPSES
     - RO
     - collapses
   * - 5
     - MISSES
     - RO
     - record fills (a miss for want of a free entry is not counted)
   * - 6
     - EVICTIONS
     - RO
     - dirty victims written back during either kind of miss (write-backs of a flush or an
       invalidate are not counted)
   * - 7
     - ENTRIES_USED
     - RO
     - refinement entries in use, 0 to 256
   * - 8
     - STATUS
     - RO
     - bit 0 clearing after reset, bit 1 a command runs, bit 2 busy (a quad in the FIFO, the P
       stages, Q1 to Q5, the replay buffer or the row stages, a record in the write buffer, or a
       miss being served)
   * - 9
     - COMMAND
     - WO
     - bit 0 flush, bit 1 invalidate (both set means invalidate), answered when done (at once for a
       write with neither bit)

Words 1 to 4 count a quad once when it leaves Q5, however often it was replayed. Once the slice is
idle, QUADS minus words 1 to 4 is the number of uniform rewrites. A slice starts a command only when
its FIFO and pipeline are empty and its clear after reset is done, and it pops nothing from the FIFO
while the command runs.
The spine's command sequence is the only writer of word 9 (an AHB write to it ends with ERROR, see
AHB-Lite usage).


Export bus
==========

Each column carries the shader array's 512-bit export bus and its valid from ``exp_in`` through its
four slices to ``exp_out``, with exactly two register stages per slice and no spine register, so a
beat leaves 8 core cycles after it enters, in the same bit order. In each slice the first data
stage takes the bus every cycle and the second loads only with a valid beat (it is clock gated by
the registered valid), and the valid registers shift every cycle. So ``exp_out_data`` holds the
last valid beat while ``exp_out_valid`` is 0. The export pipe has no
reset, and a core reset leaves its latency and contents alone. After power-up, ``exp_out_valid`` is
unknown until ``exp_in_valid`` has been driven for 8 cycles.


Where requests meet
===================

Each case in which two requests can meet on one address or resource is listed here with its
outcome, or with the statement that the order is free.

Quads
-----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - two quads of one block on one port
     - Kept in order. The second reads the first's record, at most 7 cycles after the first's last
       bank read when nothing else holds the pipeline (*Modillion-VBW specification*, section
       Summary visibility), and its row after the first's row write.
   * - two quads of different blocks on one cache index
     - Kept in order. The second waits in Q1 while the first is in Q2 to Q4, and one of the two
       misses.
   * - two quads of one block on two ports
     - The order is free. The slice takes them in the crossbar's order and applies the outcome
       rules in that order. At a sample where both have the same depth the first one taken keeps
       it.
   * - several ports with quads for one slice in one cycle
     - Round robin over those ports. The others wait, and their ``quad_ready`` falls once their
       skid buffers are full.
   * - a quad offered while a command runs, or from the 7th core edge after ``core_rst_n`` falls
       until the slices have returned their credits
     - Not taken (``quad_ready`` is 0).
   * - a quad taken in the first 8 core edges after ``core_rst_n`` falls
     - Lost with the rest of the traffic.

Slice resources
---------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - record read and write-buffer drain on one bank in one cycle
     - The read goes first and the drain waits for a cycle in which that bank is not read. The read
       returns the buffered record when the buffer holds its index, so the result is the same as if
       the drain had gone first.
   * - write buffer full
     - The next quad waits in Q1. No record is ever dropped.
   * - a new record for an index that the write buffer holds
     - It replaces the buffered record, unless that one drains in the same cycle.
   * - a quad held in Q2
     - It repeats its bank read in every hold cycle, and no drain goes to that bank meanwhile.
   * - row read and row write
     - Fixed slots: reads in even cycles, writes three cycles after the read (at 8 lanes, macros
       0 to 3 at read + 3 and 4 to 7 at read + 5, with their reads at t and t + 2). A per-sample
       quad that reaches Q5 in an odd cycle waits one cycle. So reads and writes do not meet.
   * - allocation with no free entry
     - Found at Q4, counting the pick made at Q5 in the same cycle but not a collapse at Q5, and
       handled as a miss. If an entry is free when the miss unit looks, nothing is evicted.
       Otherwise the refined block at the rotating eviction pointer is written back if dirty and
       its record is left invalid in the cache. The quad then replays and takes the entry.
   * - allocation and collapse
     - Both happen at Q5, which holds one quad, so they never fall in one cycle. An entry that a
       collapse frees can be picked by a later allocation.
   * - a miss whose victim or fill matches a write-back in flight
     - Cannot occur. A miss or command starts with no write-back outstanding, because each ends
       on its last write response, and no two slices share an address. Within one miss the victim
       and the filled block differ, and the order of the fill read and the victim's write
       response is free.
   * - memory requests of several slices
     - Round robin, one whole request at a time. The order among slices is free, and the order
       within one slice is kept.
   * - a COMMAND request that reaches a slice while quads are in its FIFO or pipeline
     - The command starts once the FIFO and pipeline are empty, so its write-back includes those
       quads.
   * - quads that reach a slice while it runs a command
     - They wait in the FIFO, and no credit is returned for them until the slice has answered the
       command. They are then processed in order.
   * - a record write and a row write of one victim
     - They have different IDs and addresses, so L2 may complete them in either order.

Commands and registers
----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - flush or invalidate in mid-traffic
     - The spine drains first. All quads taken before ``quad_ready`` fell are processed and
       written back before STATUS bit 0 returns to 0, and no quad is taken until then.
   * - a COMMAND write while a command runs
     - ERROR, and nothing starts.
   * - a COMMAND write within about 8 core cycles after a command ends
     - OKAY. The command waits until the north end reports idle and then runs.
   * - a COMMAND write while the slices clear after reset
     - OKAY, and the command starts when clearing ends.
   * - a slice register access while a command runs
     - It waits until that slice has answered the command, which can take tens of microseconds
       (*Modillion-VBW integration notes*, section L2 image and commands). Software polls the
       cluster STATUS instead.
   * - a base register write with traffic in flight
     - Used by all AXI4 requests formed after it. Software changes the bases only between frames.
   * - a counter read in mid-traffic
     - The value when the slice answers, with no relation to any quad.
   * - an AHB read right behind a write of the same register
     - The read returns the written value.

Resets and errors
-----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - AHB access to a core-domain register that starts during a core reset, or is open when the
       fabric side sees one
     - ERROR. Fabric-domain registers answer normally throughout. An access that the core answered
       before the fabric side saw the reset ends with OKAY.
   * - AHB access in the first fabric cycle after ``core_rst_n`` rises
     - ERROR for a core-domain register, because FABRIC_STATUS bit 0 lags the pin by the
       synchronizer. Core-domain accesses are answered normally once FABRIC_STATUS bit 0 reads 0,
       and they see reset values with STATUS bit 1 set while the slices clear.
   * - AHB transfer while ``fabric_rst_n`` is low
     - Not taken. ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0.
   * - AHB access in the first fabric cycle after ``fabric_rst_n`` rises
     - ``ahb_hreadyout`` is 0 until the slave's synchronized reset ends, then the access is taken
       and completes normally.
   * - a core-register access open when a fabric reset starts
     - An access is open once the slave has raised its request to the core, at the end of the
       third cycle of its data phase (later while an earlier core access is still being answered).
       An open access completes in the core (a write takes effect) and its answer is dropped. The
       slave's reset acts on the third fabric edge after the pin falls, so a write whose data phase
       the pin cuts in its first cycle has no effect, and one cut later takes effect. The first
       core-register access after the reset waits until an open one is done.
   * - AXI4 traffic when a core reset starts
     - Abandoned (see AXI4 usage for the edges of ``axi_bready`` and ``axi_rready``). The L2 side
       shares the reset, and the cached records are lost with it.
   * - AXI4 error response
     - STATUS.axi_error is set and ERROR_ADDR keeps the first failing address. The data is used and
       the write counts as completed.
   * - a write error and a read error in one cycle, while STATUS.axi_error is 0
     - ERROR_ADDR takes the write's address.
   * - an AXI4 error and a clearing write of STATUS.axi_error in one core cycle
     - The error wins, and the bit stays 1.
   * - export beats during a core reset
     - Unaffected, 8 cycles as always.
