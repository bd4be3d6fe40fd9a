===============================
U1: mutants and their survivors
===============================

The sign-off command drew 50 mutants at each level from the RTL and ran the nine bench runs on
each. The first draw (commit 788755a) passed both bars with five survivors at each level. Each
survivor was worked through by reading what it changes and, where a port could show it, by a new
test. The second run (commit following 9be1773) gave the figures in the table below.

==========  ======  ======  ==========  ========  =====================================
Level       Caught  Proved  Survivors   Bars      Coverage
==========  ======  ======  ==========  ========  =====================================
kitale_ice  46      3       4           28 of 30  n/a
                                        18 of 20
kitale_tile 45      4       5           26 of 30  99.0% (saturation arms of the
                                        19 of 20  compensation not reached)
==========  ======  ======  ==========  ========  =====================================

One survivor got a better test. Stuck-at-0 on carry_4[5] of tile 2's diagonal compensation
changes the output for only four input values (15,743, 145,850, 437,550 and 772,619). The
quadrants run now steers group 12 at k = 8 until row 2's diagonal input takes one of them (at
snapshot 319) and reads the group out. The mutant then fails that run.

The survivors that remain are listed in the table below, with the reason that no port-level test
shows them. They stay listed.

=========  ==================================================  ======================================
Mutant     Change                                              Reason
=========  ==================================================  ======================================
top 30     row_control pair_q bit 3 stuck at 1 (tile 1)        the bit is already 1 in tile 1
tile 25    store_controller return_kind_q bit 1 stuck at 0     kind 2 becomes 0, still not a merge
tile 30    flush_word_q == shared_word stuck at 1              the recorded kind of a plain write is
                                                               never read
tile 20    context_bank pair_write_valid stuck at 1            extra writes only during reset or the
                                                               clear, and the next use of the bank
                                                               is a prefetch that rewrites it
top 98,    unit_enable stuck at 1                              power only: the gate closes after
tile 108                                                       every unit valid bit is 0
tile 16    unit_hold_q[0] stuck at 0                           power only: same effect as above
top 29     issue_last stuck at 1 in the prefetch phase         needs a prefetch cut by the other row
           (tile 4)                                            one cycle after its start, which the
                                                               store port's timing excludes
top 104    flush_by_exchange stuck at 0 (tile 6)               needs a writeback still running 21
                                                               cycles after its request, which the
                                                               switch rule excludes
=========  ==================================================  ======================================

For top 29 and top 104 monitors on all eight store controllers, in a copy of the bench outside
the repository, saw neither condition in the nine runs nor in 16 random stress cases of 300
operations. No proof of either exclusion was run. The power-only survivors are weaknesses of the
bench by nature: a clock gate held open changes no output.
