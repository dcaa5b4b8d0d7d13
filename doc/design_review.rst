===========================
Modillion-VBW design review
===========================

The plan was reviewed before design work by readers who had no part in it and had only the
requirements and the plan. Each row gives the failing case that was worked through, its severity,
the fix as the RTL builds it (described in *Modillion-VBW specification*) and the run that covers
it. Rows DR-14 to DR-22 were found in the fixed plan afterwards, and rows DR-28 to DR-35 come from
the same kind of review of two later changes, the write buffer's drain and size and the AXI4 valids
in a core reset. Where the covering run comes later
in the flow, the row names that run, and runs that have not been made yet are marked as planned.

Some choices were made while the RTL was written and have not had a review of their own: the
ordering tracker's compare of the cache index over Q2 to Q4, the rotating eviction pointer, the
core reset stretched to 16 cycles and the registered fall of ``quad_ready`` 7 cycles after the reset
pin.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - Five or more record-writing quads in a row to one bank. The bank is read every cycle, so
       nothing drains, and a four-entry write buffer is full while four more writers are past Q1,
       so a record is lost. Holding Q1 on four entries would cap a slice near 0.8 quads a cycle.
     - high
     - Entries reserved when a quad leaves Q1 and given back at Q5 for a reject or a replaced
       record, or when a miss flushes the quad. Q1 waits for a free entry. A new record for a
       buffered index replaces that entry. Eight entries at first, ten since DR-28, which also
       drains two records a cycle.
     - slice bench, run test=same_bank, checked against the reference model, and the
       pipeline model (both pass)
   * - DR-02
     - A per-sample quad waits in Q4 for the even row slot. The quad behind it has read its bank in
       Q2, a buffered record drains into that bank during the hold, and the Q2 quad registers the
       other record and merges into the wrong block.
     - high
     - A quad held in Q2 repeats its bank read and buffer lookup in every hold cycle, and no drain
       takes that bank. A held Q3 keeps its own copy of the record.
     - pipeline model, and slice bench, run test=parity, per-sample quads at every phase of the
       row slot with same-bank traffic (both pass)
   * - DR-03
     - All 256 entries are in use and an allocation at Q5 finds none. The miss unit evicts a
       refined block whose per-sample quad is in Q4, which then merges into the new owner's row.
       A tag miss in Q4 in the same cycle deadlocks.
     - high
     - An allocation that would find no entry left after Q5's pick is found at Q4 and handled as a
       miss. Q1 to Q4 replay from a four-entry buffer, and Q1 holds while Q4 might miss, so no
       fifth quad needs a replay. The miss unit waits until Q5, the row stages and the write buffer
       are empty, evicts the entry at a rotating pointer and leaves its record invalid.
     - slice bench, run test=misses, entry exhaustion with more refined blocks than entries, and
       the pipeline model (both pass)
   * - DR-04
     - A per-sample quad that waits for the even slot makes its record visible 8 cycles after its
       read, not the 7 that the plan counted, and a tree after the merge would make it 10.
     - medium
     - Each new record is known at Q5 and enters the write buffer as the quad leaves. A quad of the
       same index waits in Q1 while the older one is in Q2 to Q4, so without contention the record
       is visible at most 7 cycles after the older quad's last bank read (5 at 16 lanes).
     - slice bench, run test=same_bank, same-block streams held to 8 cycles a quad (passes; 4 cycles a quad measured)
   * - DR-05
     - The input FIFO frees a credit only when Q4 passes the quad. A farthest-row slice with 12
       credits holds each for 16 to 17 cycles and takes about 0.71 to 0.75 quads a cycle, against
       the goal of 990 per 1,000 cycles.
     - high
     - A separate four-entry replay buffer holds Q1 to Q4. The FIFO returns a credit when a quad
       leaves it and is sized to the link loop alone (16 entries).
     - cluster bench, run test=workload, figure quads_per_kcycle as the least over the slices
       (998 per 1,000 cycles against a goal of 990)
   * - DR-06
     - A fabric reset pulse comes while the core's acknowledge is high. An AHB read in the first
       cycle after the reset sees the stale acknowledge through the synchronizer and ends with OKAY
       and the previous read's data.
     - high
     - The fabric side's acknowledge, busy and core-reset synchronizers reset to 1, so it leaves
       reset waiting for the acknowledge and busy to be low.
     - cluster bench, run test=fabric_reset, reset in mid-access and an access in the first cycle
       after it (passes)
   * - DR-07
     - A core reset comes while the request is still high after the core has run a flush command.
       After the reset the core sees the request rise again and runs the flush twice, and the
       fabric has already ended the access with OKAY.
     - high
     - The core's request synchronizer and previous-request register reset to 1, so it waits for
       the request to be low. The core-in-reset flag seen by the fabric lasts until 24 core cycles
       after the release (at least 8 fabric cycles), and an access open across the reset ends with
       ERROR.
     - cluster bench, run test=core_reset, reset during a COMMAND write and an access in the first
       cycle after it (passes)
   * - DR-08
     - At 8 lanes, which the requirements accept, the second merge pass ends at read + 4, an even
       cycle, in which the next quad's row read needs the same macros.
     - high
     - Half-row writes, macros 0 to 3 at read + 3 and macros 4 to 7 at read + 5 (completed by
       DR-19).
     - slice bench at LANES = 8 in a build of the project, in CI
   * - DR-09
     - At SS a 32-bit compare and select takes about 420 ps in LVT, against about 550 ps of logic a
       stage. Q7 (merge and two tree levels) needed about 1,260 ps, Q8 about 890 ps and Q4 about
       880 ps.
     - high
     - The range tree (P1 to P6) computes the quad's covered qmin and qmax before the lookup, and
       outcomes are four range compares. The per-sample path sets min_depth exactly from qmin and
       keeps max_depth as an upper bound, so no tree follows the merge.
     - placed timing of the slice at SS with scan, clock gates, OCV and uncertainty, within 5% of
       the period (met after placement repair), then sign-off slack after routing
   * - DR-10
     - A macro row needs about 50.5 um beside its 100.3 um of macros (the export corridor on M5
       alone is 35 um, plus three pin channels, port logic and halos) and has 48.7 um. The first
       sketch also put macro pins against the boundary and the corridor.
     - high
     - Export bus on M3 and M5 (about 14 um). Macro backs face the boundary, the corridor and the
       port logic. A written width budget is checked at the first placement.
     - first slice placement, congestion map and global route with no overflow, with its picture
       (no overflow at placement)
   * - DR-11
     - Under the slices the peak density is about 2.2 W/mm2, so the bump-to-slice drop comes to
       about 2.2 to 2.35% at 1.25 times peak against a cluster share of 2.25%, while the slice's
       own drop is only about 0.34%.
     - medium
     - Shares of 0.45% for the slice and 2.55% for the cluster, held as 0.36% and 2.04% at the
       workload's own peak power. The upper straps are sized from static IR runs of the
       cluster's grid stage with each slice at its own run's peak power.
     - signoff ir at both levels with the bumps as sources, after routing, and the grid-stage
       IR runs of the cluster in the run records
   * - DR-12
     - The synchronized core reset and the register link start at the spine's south end and reach
       the row-0 slices, 500 to 980 um away, in one cycle. That is about 380 to 450 ps against a
       354 ps slice input budget, and 712 ps to the north skid buffers.
     - high
     - Reset, register link and memory link get one register per row (4 - r for row r) and the
       quad link r + 1. The reset is stretched to at least 16 cycles, so a short pulse reaches every
       row, and ``quad_ready`` waits for the credits of every row.
     - cluster bench, run test=core_reset (passes), and flat timing at every corner after
       routing (planned)
   * - DR-13
     - The sign-off adds its per-macro power on top of Liberty's, and the SRAM's clock energy
       alone is about 3.8 mW at 1.41 GHz. So 4 mW of per-macro power on an ungated macro counts
       about 7.8 mW against the 4 mW estimate.
     - medium
     - SRAM clocks are gated by access. The per-macro power carries only the 0.4 mW idle part and
       is raised if an accessed macro comes out under 4 mW. Per-macro figures go into the run
       record.
     - signoff power at the slice, per-instance figures quoted in the run record (planned)
   * - DR-14
     - A core reset clears the free map but not the summary records in the SRAMs. A stale refined
       record that hits after the reset merges its quad into an entry that has since been handed
       out again.
     - high
     - After each core reset every slice writes zeros to all four banks (256 cycles, in parallel)
       before it returns its credits, and a command is held off until that is done.
     - slice bench, run test=reset, a dirty refined block lost at reset and then a new owner of
       its entry (passes)
   * - DR-15
     - A flush is not ordered against quads already accepted, so it can report done while their
       results are missing from L2.
     - high
     - The spine lowers ``quad_ready`` within 5 cycles of the COMMAND write, drains the skid
       buffers, links and slices, and reports done after the last AXI4 write response. Quads taken
       before ``quad_ready`` fell are written back too.
     - slice bench, run test=flush, commands sent while the pipeline is still busy, and cluster
       bench, run test=flush, flush in mid-traffic with the L2 image compared with the model (both
       pass)
   * - DR-16
     - Export beats are lost while the slices are in reset, because the bus has no ready.
     - high
     - The export pipe has no reset. Its latency is 8 cycles whatever ``core_rst_n`` does.
     - slice bench, run test=reset, export checked every cycle across resets in mid-traffic, and
       cluster bench, run test=core_reset (both pass)
   * - DR-17
     - The first AHB access after a fabric reset can be accepted by the bus and lost by the slave,
       which is still in reset.
     - high
     - ``ahb_hreadyout`` is 1 while the pin is low and 0 from the pin's release until the internal
       reset ends.
     - cluster bench, run test=fabric_reset, access in the first cycle after the release (passes)
   * - DR-18
     - A fabric reset can change the handshake's address and data while the core is taking the
       request.
     - high
     - The payload registers have no reset. The fabric side loads them again only after the
       synchronized core busy and acknowledge have both been low for 4 consecutive fabric cycles.
     - cluster bench, run test=fabric_reset, reset during a slice register write (passes),
       and the clock-domain crossing check in sign-off
   * - DR-19
     - At 8 lanes, the plan's single row read at t with writes at t + 3 and t + 5 lets a same-block
       successor read macros 4 to 7 at t + 4, before the write at t + 5.
     - high
     - Staggered half-row reads, macros 0 to 3 at t and macros 4 to 7 at t + 2, with the quad in Q5
       from t to t + 2. A same-block successor reads at t + 6 and t + 8 at the earliest, after both
       writes. Per-sample quads go one in four cycles at 8 lanes.
     - slice bench at LANES = 8 in a build of the project, runs test=parity and test=same_bank
       with back-to-back same-block per-sample quads, in CI
   * - DR-20
     - A LANES count between 8 and 16 (12, say) still needs two passes over the 16 samples, saves no
       cycle over 8, and splits the macros' lane pairs across the passes, so the half-row slots no
       longer line up.
     - medium
     - Only 8 and 16 are accepted. This narrows the requirements' range of 8 to 16, and that
       requirement stays open as written.
     - slice bench at LANES = 16 and, in a build of the project, at LANES = 8, and elaboration
       at any other value stopping with an error
   * - DR-21
     - L2 shares ``core_rst_n`` as ARESETn, but the spine's reset acts only on the 3rd core edge
       after the pin falls. With a 2-cycle pulse, L2 leaves reset, takes a read that waits on AR,
       and answers it after the spine's reset has forgotten it.
     - medium
     - ``core_rst_n`` must stay low for at least 4 core cycles, so the spine is in reset before L2
       leaves it.
     - cluster bench, run test=core_reset, the shortest allowed pulse with a read waiting on AR
       (passes)
   * - DR-22
     - A tag miss whose victim is uniform frees no refinement entry, yet the block being filled is
       refined in L2 and needs one. With every entry taken, the fill finds none (a counterexample
       of the pipeline model).
     - high
     - The miss unit evicts the entry at its rotating pointer, writing back its owner and leaving
       that record invalid, before it takes an entry for the fill.
     - pipeline model, and slice bench, run test=evictions, segment refined_fill_without_entry (passes)

Clock distribution
==================

The move of ``core_clk`` to the west edge, the hand-built trunk and the SLVT clock cells of both
levels (*Modillion-VBW specification*, section Clock distribution) were reviewed by a reader who
had no part in them, with the requirements and the plan, on the routed cluster-f6 successor
(cluster-c4 in runs/2026-12-23-clock-trunk.rst). Timing figures are mean arrivals from a timing of
that layout's netlist and parasitics without derates.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-23
     - The clock port's specified ``BUFx4`` driver charges 165 um of M6 (33.0 fF extracted) to the
       entry buffer, because the plain channel has no row nearer the pin. The entry buffer's input
       sees 122.9 ps of slew at SS and 66.0 ps at FF, over the SDC's 60 ps limit on clock paths.
       That driver reaches about 75 um within 60 ps at SS.
     - high
     - Open in the signed-off layout. An entry buffer within about 70 um of the pin needs rows and
       a supply in the channel's west end, which the plain channel does not have. Trial
       cluster-t4 puts seven entry rows there, lets the grid into the
       middle channel through a 1 um halo and places a BUFx16f beside the pin: its input slew is
       18 ps and the old entry buffer's 44 ps. Not signed off. Sign-off's electrical check passes
       on cluster-f8; the 60 ps is the project's SDC limit on clock paths.
     - flow timing of cluster-t4 (runs/2026-12-24-clock-trunk-trials.rst); sign-off electrical
       at the cluster (cluster-f8, pass)
   * - DR-24
     - Each pair node drives 266 um of trunk and four inputs on one net, and the spine taps' delay
       buffers stood beside the pair node. Slice tap inputs read 67 to 113 ps of slew at SS, and the
       repeater inputs 62 ps.
     - medium
     - The delay buffer now stands beside its tap (cluster-f7). A trunk segment of 100 um (trial
       cluster-t2) brings every tap's input under 60 ps at two stages more; with the entry fix of
       DR-23 (cluster-t4) the taps read 23 to 28 ps and the mean register arrival at SS is 7 ps
       below cluster-f9's. Not signed off.
     - flow timing of cluster-t2 and t4 (runs/2026-12-24-clock-trunk-trials.rst)
   * - DR-25
     - Routed, the H-tree is not symmetric. The south pair net extracts at 57.0 fF and 4,385 ohm
       against 49.1 fF and 2,314 ohm in the north, so the slice pins arrive at 273.7 to 304.9 ps at
       SS over the four rows, while the clock stage's estimate, which prices the trunk as a narrow
       wire, reads them all within 4.4 ps. Row 3's export output registers then sit about 17 ps
       after the cluster's mean on top of their own offset in the slice.
     - high
     - Cause found: the trunk's rule keeps M2 and M3 at their least width, and the south pair
       net took 57 um of M3 through the crowded south of the spine (38 um on cluster-f9). Holding
       the trunk's nets to M4-M6 in both routers (trial cluster-t1) gives both halves the same
       wires and the taps even slews. Balancing on extracted arrivals is still not done. Not
       signed off.
     - flow timing of cluster-t1 (runs/2026-12-24-clock-trunk-trials.rst); sign-off clocks
       and flat timing at the cluster (cluster-f7)
   * - DR-26
     - The balancing buffers are chosen on the estimate, which puts the slice pins about 50 ps
       later than routing does. The buffers before each spine tap and each slice pin raise the
       routed mean at SS from about 461 to 483 ps.
     - medium
     - Partly fixed. The routed mean of cluster-f7 is 498.6 ps in the flow's report. Choosing the
       delays on extracted arrivals goes with DR-25.
     - cluster-f7 flow report; sign-off figure clock_latency_ns
   * - DR-27
     - Balancing is done at SS only. The spine stands 8.4 ps after the slices at SS and 9.6 ps
       before them at FF, partly because the spine kept LVT ``ICGx1`` gates (60.4 ps at SS) while
       the slices use SLVT ``ICGx2`` (33.1 ps).
     - low
     - The spine's gates are SLVT ``ICGx2`` too (cluster-f7). Balancing to the middle of the SS and
       FF offsets is not done.
     - sign-off clocks at the cluster (cluster-f7)
   * - DR-28
     - Uniform rewrites in random block order over a tile ran at 956 quads per 1,000 cycles at the
       cluster (least over the slices), because the buffer drained one record a cycle and the
       reservations of Q2 to Q5 held five of its eight entries.
     - high
     - Ten entries, and two drains a cycle, one for banks 0 and 1 and one for banks 2 and 3, each
       of a record whose bank Q2 is not reading.
     - slice bench, run test=same_bank (four-bank random-order check, 1000 against the goal of
       990; it failed at 972 before); cluster bench, test=workload (``quads_per_kcycle``)
   * - DR-29
     - A literal reading of the new drain rule (the lowest slot of a pair drains only if Q2 does
       not read its bank) lets a record of bank 0 in the lowest slot block every bank-1 record
       behind it. Raster order along a block row, banks 0, 1, 0, 1, then falls to 690 to 941 a
       thousand cycles in a cycle model.
     - high
     - The plan now says that each pair drains the lowest-slot record among those whose bank Q2 is
       not reading, which is what the RTL does. The reviewer's model gives 1,000 for block-row
       order with that rule.
     - slice bench, run test=same_bank (raster-order rewrites alternating banks 0 and 1, 1000
       against the goal of 990 at seed 1, and 793 on a copy of the RTL with the literal rule, which
       fails)
   * - DR-30
     - The plan's sizing argument said a record waits only while Q2 reads its bank, which is false
       when a lower slot of the same pair drains first, and it left the order of the rate phase
       open. With blocks drawn independently, the ordering tracker alone costs about 23 cycles a
       thousand quads (977).
     - medium
     - The sizing paragraph names both causes of a wait, and the specification defines the phase as
       a fresh shuffle of the tile's 256 blocks for every 256 quads, counted over 2,400 cycles.
     - cluster bench, test=workload
   * - DR-31
     - The plan gave a reservation back only for a reject or a flush, so a record that replaces a
       buffered entry would lose one entry for good and, repeated, stop Q1.
     - high as written
     - The plan now returns it at Q5, as the RTL's free count does.
     - both benches' rate checks on streams that revisit blocks (runs test=same_bank and
       test=write_buffer at the slice)
   * - DR-32
     - The plan said only a tag miss waits for an empty write buffer, so a command's sweep or a
       no-free-entry eviction could meet a drain on one bank, or see a buffered record drain over
       the record that it had just written.
     - medium
     - Every job of the miss unit waits until Q5, the row stages and the write buffer are empty,
       as the RTL does; the plan now says so for commands and no-free-entry evictions.
     - slice bench runs test=flush and test=evictions, and test=write_buffer for the
       no-free-entry eviction
   * - DR-33
     - The plan's Q1 hold named a differing tag but not an invalid record whose tag matches (tag 0
       after a clear), so Q1 could reserve in a miss cycle and the free count drift.
     - low
     - The hold covers an invalid record too, as in the RTL, and the plan says that Q2 to Q4 give
       their reservations back at a miss.
     - slice bench runs test=misses and test=reset
   * - DR-34
     - The pipeline model keeps one bank and three entries, so it cannot reach two drains in one
       cycle or a pair's pick.
     - low
     - The pipeline model now has three banks on two drains, the pair's pick, the replace rule
       and the free count, in two configurations that each run under five minutes; no
       configuration buffers records of all three banks at once.
     - ``make model`` (both configurations pass; each new property failed once on a broken rule)
   * - DR-35
     - Four statements about resets at the ports were loose: ``axi_bready`` and ``axi_rready``
       edges, the meaning of the reset-to-port bound, ``core_rst_n`` as ARESETn, whose AXI4 release
       must be synchronous to the clock, and the tied AXI4 size and burst outputs beside the ports
       that are registered at their pins. No protocol or timing fault was found in the forced valids.
     - low
     - The ports and registers give the ``axi_bready`` and ``axi_rready`` edges and name the tied
       outputs, and the integration notes give the bound less the output delay and ask L2 to
       synchronize the pin's release.
     - cluster bench, test=core_reset (valids low while the pin is low)
