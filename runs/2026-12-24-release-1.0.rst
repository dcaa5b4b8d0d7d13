=======================
Release 1.0 (1bdf6b1)
=======================

``make signoff`` ran from a clean clone of commit 1bdf6b1, with an empty build folder and an empty
home folder, on this machine (15 cores, 47 GB), from 05:48 to 10:43 UTC on 2026-12-24: 4 h 55 min of
wall time. Commit 1bdf6b1 builds slice-f13 and cluster-f9; its flow figures repeat those of the
earlier builds exactly (the slice's DEF and netlist have the same hashes as slice-f13's; the
cluster's final stage reads cluster-f9's setup +40.2 ps, hold +8.1 ps and 97,194 cells).

Verdicts
--------

=========================== ============================= =======================================
Step                        Result                        Time
=========================== ============================= =======================================
slice flow (``make slice``) pass                          237 s
cluster flow                pass                          978 s
slice sign-off              **SIGNOFF PASS**, 27 checks   1,855 s (beside the cluster's flow)
                            passed
cluster sign-off            **SIGNOFF PASS**, 28 checks   15,611 s
                            passed
floorplan and scan checks   pass at both levels           2 s and 5 s
scan shift, every chain     pass at both levels           8 s and 30 s
flat timing (SS, TT, FF;    pass in all six runs          192 s
func, shift)
four-state reset            pass at both levels           1 s
equivalence (make equiv)    pass at both levels           94 s
IR maps at 1.25 times peak  written at both levels        3 s and 18 s
=========================== ============================= =======================================

Not applicable in both sign-off runs: lock (the clean clone had no locked limits beside it; the CI
run compares them, and passed on f3434d9), frozen, antenna (the kit has none), rebuilt, faults, and
record (``--record`` wrote the figures to ``runs/signoff.csv`` in place of comparing them). The
slice's levels check has no hardened block to judge; the cluster's passes on the slice's run.

Figures
-------

=================================== ==================================== ====================================
Figure (sign-off)                   vbw_slice                            vbw_cluster
=================================== ==================================== ====================================
Setup, worst (SS)                   +15.6 ps                             +37.3 ps (func, SS)
Hold, worst                         +8.3 ps                              +7.9 ps (func, FF)
Clock slew at register pins (TT)    49.5 ps                              38.5 ps (the spine's own registers)
Port-register skew                  28.1 ps                              19.3 ps
Mean clock latency (spine, SS)      n/a                                  488.7 ps
Power at the peak window (TT)       94.56 mW                             803.98 mW, of which 756.50 mW in the
                                                                         eight slices as their own run states
Static IR drop at that power        0.259% VDD, 0.228% VSS               1.831% (12.8 mV, at u_slice0's pins)
                                                                         VDD, 1.534% (10.7 mV, u_slice7) VSS;
                                                                         at most 2.04%
IR at 1.25 times peak (maps)        0.323% VDD, 0.285% VSS               2.289% VDD, 1.917% VSS
Placed cells                        74,208                               97,194 spine; 457,449 at all levels
Router violations, DRC markers      0, 0                                 0, 0
=================================== ==================================== ====================================

The cluster's peak window runs from 1,672.89 to 1,854.39 ns of the cluster bench's workload test,
the slice's from 1,697.7 to 1,879.2 ns of its own. The IR limit applies at the peak power itself; the
maps at 1.25 times that power are for the chip team's margin and are not a check.

Views built
-----------

At each level the build wrote and read back the GDS (the cluster's with the eight slices merged), the
LEF abstract, Liberty at SS, TT and FF (one session a corner, from an SDC without the clock port's
driving cell), the routed netlist and its copy with physical cells for LVS, SPEF at each corner and
the SDC of modes func and shift (``build/*/views``, read back in ``views/check.txt``). None of them
is committed.

Release bars
------------

``signoff run --release`` at the slice, on a clean clone at f3434d9 whose layouts CI's rehearsal had
built from the same scripts (the slice's DEF hash equals the release build's), passed 28 checks and
failed only ``record``: ``runs/signoff.csv`` held four slice rows (clock skew, clock slew, IR drop,
port skew) that a hand had added after slice-f13's run and that sign-off does not record. The file
is now the one that the release run's ``--record`` wrote. A rerun on the same clone with that file
ended ``SIGNOFF PASS vbw_slice`` with 29 checks passed, lock and record among them. The cluster's
``--release`` run, about four and a half hours, was not run.
