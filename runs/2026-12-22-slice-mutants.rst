==========================================
Surviving mutants of the slice (slice-f8)
==========================================

The whole sign-off run of slice-f8 passed its mutation check at 93.3% (95.0% of control mutants)
with three survivors. We looked for a test that kills each of them and found that none can exist,
because each one changes logic whose effect never reaches a port of the slice.

``signoff run signoff/vbw_slice.toml --only bench,coverage,mutants -j 4`` on commit 756ae2a
repeated the figures: 12 of 12 bench items, 98.96% of lines and 98.23% of branches, mutants 93.3%
(28 of 30 in the draw over all modules, one set aside by rule) and 95% in the control draw, in 6
minutes 22 seconds.

======= =============================================== ==============================================
Mutant  Change                                          Why no port can show it
======= =============================================== ==============================================
3       ``g_entry[6].record_q[96]`` of the summary      Bit 96 is ``state[0]`` of write buffer entry
        cache's write buffer stuck at 1                 6, which never receives a record
16      In ``p4_max[0]``, the 0 given when samples 0    The value only arises for a mask that is not
        and 1 are both uncovered becomes 64             full, and ``qmax`` is read only for a full mask
99      In ``p4_max[0]``, ``!cover_b`` stuck at 1, so   It differs only if sample 1 is strictly deeper
        pair 0 always takes sample 0                    than all 15 others, which a plane never gives
======= =============================================== ==============================================

Mutant 3. The write buffer has eight entries and the plan already states that at most six are
ever in use (the specification, section "Known weaknesses"). A cycle model of Q1 to Q5 with the reservations,
holds and drains was searched over every input sequence of record writers, rejects and row quads
on two banks (9.35 million states), and it never held more than six entries or wrote slot 6. A
probe bound into the RTL over all nine bench runs saw at most six entries in use, and slot 5 was
the highest written.

Mutant 16. ``qmax`` feeds the uniform rewrite and collapse tests and the new record's
``max_depth``, and each of them requires all 16 samples to be covered. A quad with no covered
sample is always rejected on ``qmin``.

Mutant 99. Sample 1 stands at (14, 6) in sixteenths of a pixel, strictly inside the other
samples' positions. On a plane some other sample is therefore always at least as deep, and the
clamp to 32 bits keeps that order. Ties give the same value. Two million random planes and a
grid of gradient directions found no exception.

A bench run with ties at the rewrite and collapse boundaries, masks with pair 0 uncovered, an
empty quad and 40 same-bank runs of record writers passed on the RTL and on all three mutants,
and failed on a mutant that the bench already catches. It kills nothing new, so it was not
added. The arguments above are not proofs run by a tool. The search model and the probe were
scratch work and are not kept in the project.
