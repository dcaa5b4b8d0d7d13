=======================
Release 1.1 (839380d)
=======================

Release 1.1 is the mended RTL of commits a275897 (the summary write buffer's ten entries and two
drains) and 3305d75 (the AXI4 valids held low in a core reset), laid out again as slice-f16 and
cluster-f13. ``make signoff`` ran from a clean clone of commit 839380d, with an empty build folder,
on this machine (15 cores, 47 GB), from 05:54 to 10:29 UTC on 2026-12-25: 4 h 35 min of wall time. The
slice's and the cluster's final DEFs have the same hashes as the builds of CI's rehearsal of 6d1537e
(slice-f16 and cluster-f13), so its figures belong to those layouts.

Verdicts
--------

=========================== ============================= =======================================
Step                        Result                        Time
=========================== ============================= =======================================
slice flow (``make slice``) pass                          212 s
cluster flow                pass                          1,032 s
slice sign-off              **SIGNOFF PASS**, 28 checks   1,742 s (beside the cluster's flow)
                            passed
cluster sign-off            **SIGNOFF PASS**, 29 checks
                            passed             14,528 s
floorplan and scan checks   pass at both levels           2 s and 5 s
scan shift, every chain     pass at both levels           9 s and 33 s
flat timing (SS, TT, FF;    pass in all six runs          234 s
func, shift)
four-state reset            pass at both levels           3 s
equivalence (make equiv)    pass at both levels           108 s
IR maps at 1.25 times peak  written at both levels        5 s and 19 s
=========================== ============================= =======================================

Not applicable in both sign-off runs: frozen, antenna (the kit has none), rebuilt, faults, and
record (``--record`` wrote the figures to ``runs/signoff.csv`` in place of comparing them). The
lock check ran and passed at both levels, since the clone had the locked limits beside it. The
slice's levels check has no hardened block to judge, and the cluster's reads the slice's run.

Figures
-------

=================================== ==================================== ====================================
Figure (sign-off)                   vbw_slice (slice-f16)                vbw_cluster (cluster-f13)
=================================== ==================================== ====================================
Setup, worst (SS)                   +18.1 ps                             +6.3 ps (func, SS)
Hold, worst                         +7.4 ps                              +8.4 ps (func, FF)
Clock slew at register pins (TT)    44.8 ps                              34.8 ps (the spine's own registers)
Port-register skew (SS)             30.2 ps                              26.4 ps, at most 35.45
Mean clock latency (SS)             254.0 ps                             511.2 ps (spine)
Power at the peak window (TT)       94.23 mW                             802.04 mW, of which 753.81 mW in the
                                                                         eight slices as their own run states
Static IR drop at that power        0.278% (1.9 mV), at most 0.36%       1.824% (12.8 mV, at u_slice0's pins)
                                                                         VDD, 1.528% (10.7 mV, u_slice7) VSS;
                                                                         at most 2.04%
IR at 1.25 times peak (maps)        0.293% VDD, 0.347% VSS               2.280% VDD, 1.910% VSS
Coverage, lines and branches        99.0%, 98.2%                         97.3%, 96.7%
Mutants killed (all, control)       96.7%, 95.0%                         96.7%, 95.0%
Placed cells                        76,980                               98,775 spine; 474,868 at all levels
Router violations, DRC markers      0, 0                                 0, 0
=================================== ==================================== ====================================

The cluster's peak window runs from 1,672.89 to 1,854.39 ns of the cluster bench's workload test,
the slice's from 1,697.7 to 1,879.2 ns of its own. The IR limit applies at the peak power itself, and
the maps at 1.25 times that power (``runs/2026-12-25-slice-f16-ir-*.png`` and
``runs/2026-12-25-cluster-f13-ir-*.png``) are for the chip team's margin, not a check. Timing,
power and IR rest on the SRAM macro's typical-only model and the requirements' SRAM power
estimates, so they are estimates. The cluster's setup slack is +6.3 ps against release 1.0's
+37.3 ps, and the flat timing of both netlists (``make flat-timing`` in this run) reads +8.8 ps at
SS and +7.6 ps of hold at FF.

Sign-off excerpts::

   SIGNOFF PASS vbw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 5164 s
   PASS  clocks       16 of 16 items passed, 11496 s
   PASS  ir           2 of 2 items passed, 4568 s
   PASS  drc          3 of 3 items passed, 3627 s
   PASS  routing      6 of 6 items passed, 14510 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS vbw_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   13 passed, 0 failed, 0 sign-off runs short of SIGNOFF PASS

Build fault found on the way
----------------------------

Right after ``make slice``, ``make cluster`` ran every stage of the slice again, synthesis included,
while the slice's sign-off run was already reading its layout. The tools repeat their results
exactly, and no content stamp of the slice changed, so the files that the run read were the same;
the slice's run passed. The cause was the Makefile's bare ``.SECONDARY:``, under which make takes
every target as intermediate and counts a stamp's phony prerequisite as a change. Commit fbfedce
makes every target not intermediate (``.NOTINTERMEDIATE:``). With it, ``make cluster`` after
``make slice`` leaves the slice's stages alone on a fresh clone, and CI's rehearsal of 3e0cd74
built each level once and the same DEFs as this run.

Release bars
------------

``signoff run --release`` at the slice, on the same clone after its slice run, with its own output
folder, ended ``SIGNOFF PASS vbw_slice`` with 29 checks passed, lock and record among them.

The cluster's ``--release`` run was made later on the same clone and build, at ``-j 12`` with its
own output folder, and read the slice's whole run of this release for its check of levels. It took
4 h 12 min and ended::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS vbw_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal those of the cluster's run above (setup +6.3 ps, hold +8.4 ps, 802.04 mW).

Later commits
-------------

The commits after 839380d change no stage input. They are the Makefile fix above, two slice bench
additions (a raster-order stream over banks 0 and 1 for review row DR-29, and run
``test=write_buffer`` for the pipeline model's write-buffer rules), and documents. At 3e0cd74 the
slice's bench, coverage and mutants passed in ``signoff run --only lock,design,bench,coverage,mutants``
(bench 13 of 13, survivors 16 and 99 as before), and CI's rehearsal passed 22 of 22 checks in
25 minutes beside this run.

After that, commits up to 42fe803 correct two statements of the documents, add a run record for the
row-stage wait of a no-entry eviction, and add the slice bench run ``test=status``. None of them
changes a stage input. CI's rehearsal of 42fe803 passed 22 of 22 checks in 32 minutes beside the
cluster's ``--release`` run (slice bench 14 of 14, survivors 16 and 99 at the slice and 27 and 111
at the cluster) and built the same DEFs as this release at both levels.
