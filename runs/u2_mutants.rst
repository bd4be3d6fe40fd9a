=========================================
U2: clock gate check and mutant survivors
=========================================

Run U1 left nine survivors over both levels. Three of them only held a unit clock gate open
(top 98, tile 108 and tile 16), which changes no output. The bench now checks the clock gating
rule of the specification (section 9.2). The bench keeps bounds on every frame decision from the
snapshot input (section 8.1), and counts the block as idle from 728 cycles after the latest
possible last decision, outside reset and the store clear, readouts, scan spells and a gating
change. The testbench's model of the clock gate cell (the kit cell ICGx1_ASAP7_75t_L) reports every
edge that a gate passes then. The idle spells of gated_reset must see the check run at least once,
and the ten runs together check 6,870 idle cycles.

The check was seen to fail on a bad input. A scratch copy of the RTL with the tile's unit enable
forced to 1 (not committed) fails gated_reset at the first idle cycle:

::

    BENCH FAIL: clock gate kitale_ice_tb.dut.u_tile_0.u_unit_gate.u_cell passes an edge while the block is idle
    BENCH FAIL: cycle 1486 (1398747): 8 clock edges passed by clock gates while the block was idle

The sign-off command's bench, coverage and mutants checks were run at both levels at commit
841a431, each with its own output folder and two processes. The bench now has ten runs (the new
k_in_flight among them) and takes 6.3 s. All three gate survivors are caught, each by both_resets,
whose log shows the check's own lines (mutant 98 at tile 5, mutants 16 and 108 at every tile).

===========  ==================  ==================  =================  =================
Level        Draw of 30 (U1)     Draw of 30 (U2)     Control 20 (U1)    Control 20 (U2)
===========  ==================  ==================  =================  =================
kitale_ice   28 caught, 2 left   28 caught, 2 left   18 caught, 2 left  19 caught, 1 left
kitale_tile  26 caught, 4 left   27 caught, 3 left   19 caught, 1 left  20 caught
===========  ==================  ==================  =================  =================

Coverage stays at 99.3% of lines and 99.0% of branches at the top, and 99.3% and 99.1% in the
tile. Both levels pass their bars.

Survivors
=========

Six survivors remain, and they stay listed. Every one is answered below with a proof or with the
reason that no port-level test can show it. The proofs are SBY runs (make mutant-proofs,
k-induction). store_return_kind and row_pair run on one module each (engine smtbmc z3), with the
module's own assertions taken as assumptions. Each was seen to fail when its premise was broken,
in a scratch copy: with kind 3 given to readout returns, store_return_kind fails its induction
step, and with a pair base of 7, row_pair fails its base case in step 3. The store-port proofs
run on the whole tile and are described in their own section below. The kind column of the table
below says when each mutant changes an output: in no cycle (none), only in the cycle of an output
change (timing), or only from a power-up state (start state).

==========  =====================================  =======  ==================================================
Mutant      Change                                 Kind     Proof or reason
==========  =====================================  =======  ==================================================
tile 25     bit 1 of return_kind_q[2] stuck at 0,  none     Proved (store_return_kind): no read return carries
            as read for merge_return                        kind 3. Kind 2 then reads as kind 0, and neither
                                                            is a merge, so merge_return never changes.
top 31      bit 3 of pair_q's next value stuck at  none     Proved (row_pair) for tile 1's backward row, which
            1, tile 1, backward row                         has two elements from pair 15: every rotation
                                                            issue carries the same pair. Between issues the
                                                            pair rides the rotation unit's tag with the valid
                                                            bit low, where nothing writes or sends it.
tile 30     flush_word_q == shared_word stuck at   timing   Every flush write becomes a read-modify-write.
            1                                               A word outside the shared word holds only the
                                                            row's own slots, so the same data is written,
                                                            three cycles later. Readout latency is not
                                                            specified to the cycle, so no check can see it.
                                                            A scratch copy passes all ten runs.
tile 20     pair_write_valid stuck at 1 for bank   start    Slot 8 of bank 1 takes a write out of turn only
            1, slot 8                              state    when a bubble in the rotation unit carries pair 4
                                                            of bank 1. Bubbles carry the backward row's tag,
                                                            whose pair wraps to 0 at the end of every frame
                                                            of that row, so only a power-up value of 4
                                                            (pair_q and bank_q have no reset) can do it. A
                                                            scratch copy fails switch or readout in 7 of 32
                                                            random starts and passes from the zero start
                                                            that every bench run uses.
top 104     flush_by_exchange stuck at 0, tile 6   none     Proved (store_flush_overlap, every tile): no
                                                            flush request meets an exchange still writing
                                                            back the flushed group, so the term is 0 at
                                                            every flush request.
top 30      issue_last stuck at 1 in the           timing   Proved (store_prefetch_cut, every tile): a
            prefetch phase, tile 4                          prefetch's last word issues by the cycle in
                                                            which its first word returns, so none is cut.
                                                            The mutant then closes the exchange up to 2
                                                            cycles early, and a waiting flush write or
                                                            readout read may take the port that much
                                                            sooner. That this leaves every output word
                                                            unchanged is not proved.
==========  =====================================  =======  ==================================================

For tile 20 no better test was found within the sign-off command's rules for the bench: the bench
may not reach inside dut, so it cannot give pair_q and bank_q a power-up value, and the mutants
check runs every mutant from the simulator's start state, in which both are 0. The sign-off's
gate-level check (gatesim) starts every bench run from three random states and from all ones,
but only on the netlists of the design as it is, not on mutants. Tile 20 therefore stays a listed
survivor.

The reasons that run U1 gave for tile 20 and tile 30 are replaced by those above. The gate-level
simulation of the sign-off command (gatesim), which starts from random states, was not run with
the new bench.

Store-port proofs
=================

Run U2 first listed top 30 and top 104 as needing store-port overlaps that the schedule excludes,
without a proof. Two proofs now cover every tile (``make mutant-proofs``, SBY tasks tile0 to
tile7, engine smtbmc yices, k-induction to depth 80). Each runs on the whole kitale_tile with
its tile index, driven by a real group sequencer for each row whose inputs from the feeder, the
readout control and the ring are left free, so every frame stream that the switch rule allows
reaches the tile. One row's sequencer is delayed by (6 - t) mod 21 cycles for tile t, the offset
of the two rows' header inputs, which a simulation of the whole block confirmed for every tile in
the switch and core_reset runs. The boundary and rotation units and the bank entries fall away,
since they reach no control signal, except in store_prefetch_cut, whose reads keep the units.
There the clock gate cell is replaced by a wire: the gate stays open for 56 cycles after a row's
start, longer than any element stays in a unit (50 cycles). The RTL's own assertions are removed,
not assumed. The only assumptions are a start in reset, a reset of at least 4 cycles
(specification section 9.1), and a fetch only after the tile shows readout_flushed, with the next
one after its four words (section 7.4). The invariants that carry the induction are asserted and
proved in the same run.

=========================  ===================================================================
Proof                      Property, proved in every tile
=========================  ===================================================================
store_flush_overlap        no flush request meets flush_by_exchange
store_prefetch_cut         a prefetch's last word issues no later than its first word returns;
                           every diagonal and entry read finds its bank loaded (the tile's own
                           read assertions)
=========================  ===================================================================

``make mutant-proofs``, run on the tree of the commit that adds the two store-port proofs, printed
"proved" for all 18 tasks (the two module proofs and eight tiles of each store-port proof) in 9.1
minutes. Each store-port task takes 19 to 45 s. A first form of store_prefetch_cut also claimed that no row starts
while its exchange is open. That claim is false in tiles 0 to 2: in the switch run, tile 0's row 0
starts its frame one cycle before its exchange completes, and reads the bank 16 cycles after its
start. The claim was replaced by the read assertions, which state what the design needs, and
specification section 6.3 and the interface notes were corrected (design review C19).

The proofs were seen to fail on broken premises, each in a scratch copy, with a bounded check from
reset (abc bmc3, depth 400 to 420), as listed in the table below.

=========================================  ==========  ==========================================
Broken premise                             Tile        Failing line
=========================================  ==========  ==========================================
Sequencer without the switch rule's wait   6           store_flush_overlap.sv:219 at step 342
Backward row ahead of the forward row at   4           store_prefetch_cut.sv:229 at step 376
the store port
load_done_valid held low for row 0         3           loaded_at_diagonal_read at step 316
Reset of one cycle                         0, 7        a clear invariant in the base case, step 4
=========================================  ==========  ==========================================

The first two ran on the earlier single-tile forms of the harnesses. The bounded check of the
load_done fault had one invariant block removed, since an invariant fails first at step 287. A
wrong row offset (tiles 0, 5 and 7), a fetch assumption without readout_flushed, and free flush
fields in the headers did not break either proof, so neither property rests on those premises.
A bounded check of the unchanged design from reset (tile 0, depth 400, through the 256-cycle store
clear and the first exchanges) found no failure.
