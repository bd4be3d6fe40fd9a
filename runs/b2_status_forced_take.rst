=====================================================================
B2: status crossing through a compute reset, forced readout take
=====================================================================

B2 is the top-level bench at commit bc00cfb, which repairs two defects at the ports of kitale_ice
and adds a test for each. kitale_tile is not changed.

Status crossing
===============

The status handshake of kitale_config_crossing cleared its request with the compute reset. During
a compute reset no handshake ran, so the ring side kept showing the state from before it (STATUS
0x01, SNAPSHOTS_LOW 3 through a 500-cycle reset). A short reset could also end a handshake that
the ring side was still sampling: the request fell while the ring's first synchronizer stage held
it, and status_data reloaded in the next cycle, inside the ring's sampling window.

The request now follows the synchronized acknowledge alone and has no reset. The handshake runs on
through a compute reset and carries the reset state. The ring side takes a word only from a request
that it has seen low since its own reset (status_armed), so a word loaded before a ring reset is
acknowledged and dropped. An assertion in the crossing checks at every take that the word equals
the one at the previous ring_clock edge.

The configuration direction was read for the same fault and left as it is. Its word changes only
when a transfer starts, which needs the request low and the acknowledge seen low, at least one
ring_clock cycle after the request fell. The compute side takes the word within three core_clock
cycles of seeing the request, so neither reset can change it while it is taken.

Forced readout take
===================

kitale_readout_control held readout_request_ready low whenever beat 3 of a snapshot of the
requested group was the next beat, also after the 1,344-cycle wait. A master that paused before
beat 3 and held a request for that group had its request taken only after beat 3, and a combiner
that completes a request before its next beat would stop both interfaces. At the wait limit ready
now rises regardless. In the cycle of such a take the feeder's ready is low (hold_snapshot, decided
a cycle ahead from the same terms), so the request goes first and the snapshot follows it.

Tests and results
=================

Two runs were added to the bench (12 in all). status_reset reads all six status registers during
500-cycle compute resets that fall at 8 phases against ring_clock, spread over 7 ring_clock cycles,
and expects the reset state once the reset is 9 ring_clock cycles old. It then sweeps 722
minimum-length compute resets over a status handshake in 97 ps steps. forced_take holds a request
for group 9 while the master pauses 3,000 cycles before beat 3 of a snapshot of group 9, and
expects the take in the request's 1,345th valid cycle with snapshot_ready low, and a readout
without that snapshot.

The runs on the RTL before the repair (commit b879ab1, with the same assertion added to the
crossing) and after it are listed in the table below.

==============  =====================================================  ======================
Run             RTL of b879ab1                                         RTL of bc00cfb
==============  =====================================================  ======================
status_reset    BENCH FAIL in 6 of 8 phases: "STATUS reads 01 during   BENCH PASS
                a compute reset that fell 8961 ps after a ring_clock
                edge, 00 expected", with APPLIED_K 95 and
                SNAPSHOTS_LOW 03; the sweep alone fired the assertion
                143 times
forced_take     BENCH FAIL: "request for group 9 not taken in valid    BENCH PASS
                cycle 1345", taken after 3,001 cycles, readout words
                differ from the model
core_reset      fails at its first compute reset on the assertion      BENCH PASS
other 9 runs    pass                                                   BENCH PASS
==============  =====================================================  ======================

The bench's request checker now holds the limit exactly. A take before 1,344 cycles with beat 3 of
the group due fails, a take at the limit with snapshot_ready high fails, and so does a request not
taken at the limit with no readout open. rtl_simulation_s rose from 10.2 to 10.6 s.

Not checked: the sweep is judged by the assertion alone, which synthesis removes, so the
gate-level runs of the sign-off command see only the ports forced low and the recovery. The case
generator takes the expected factor of a request raised during its own group's run only when a
snapshot of another group arrives, and so assumes that no such request reaches the wait limit
while its group still arrives; the bench would report a mismatch if one did.
