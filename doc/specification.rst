============================================
Kitale-ICE interference covariance estimator
============================================

1 Design
========

Kitale-ICE keeps the upper-triangular Cholesky factor R of the 16-dimension beam-space
interference covariance for 64 PRB groups, two carriers of 32 groups each. Bit 5 of the group
tag selects the carrier. Each residual snapshot x of a group updates that group's factor as

    R' = QR([f R ; x^H]),   f = 1 - 2^-k,

so that R'^H R' = f^2 R^H R + x x^H. The exponent k (4 to 10) is set for each carrier through the
configuration ring. The update is a triangular array of complex Givens rotations in CORDIC form,
folded onto eight identical hardened tiles (kitale_tile). The top level (kitale_ice) holds the
snapshot feeder, the group sequencer, the readout control, the configuration ring and ten
fakeram_256x128 memories.

The block runs on one compute clock, core_clock, at 1.0625 GHz (941 ps) and accepts one snapshot
update every 21 cycles, which is 50.6 M updates/s against the 49.2 M/s that the SoC needs
(64 groups at 28,000 symbols a second, with 27 or 28 snapshots of each group a symbol).

2 Number formats
================

All values are two's complement integers. Three units are used, as listed in the table below.

=====================  =======  ============================================================
Quantity               Width    Unit
=====================  =======  ============================================================
Snapshot sample I, Q   16       1 snapshot LSB
Factor entry           16       1 factor LSB = 64 snapshot LSB
Internal word          22       1/16 factor LSB = 4 snapshot LSB
=====================  =======  ============================================================

The factor LSB is set by the steady-state diagonal. For a constant element of magnitude A the
diagonal settles at A / sqrt(1 - f^2), which is 22.63 A at k = 10. A full-scale element
(I = Q = -32768, A = 46,341 snapshot LSB) then gives 16,388 factor LSB, half of the 16-bit range.
A factor LSB of 32 snapshot LSB would reach 32,777 and saturate, so 64 is used.

The internal word carries 4 guard bits below the factor LSB. Its range is +-131,072 factor LSB,
which holds every intermediate value (section 3.5). The guard bits matter because the truncating
shifts add a bias of up to one internal LSB a micro-rotation, which the forgetting loop multiplies
by about 2^k. With 2 guard bits the reference model showed a relative error of 0.087 in R^H R at
k = 10, and 4 guard bits cut the bias fourfold. Diagonal entries are real and never negative.

3 Row update
============

3.1 Array input
---------------

Each snapshot element x_j = I_j + jQ_j (j = 0 to 15) enters row 0 as the internal element

    e_j.re = I_j >>> 2
    e_j.im = (-Q_j) >>> 2

where >>> is an arithmetic right shift (truncation toward minus infinity) and -Q_j is formed in
17 bits, so Q_j = -32768 gives +32768 before the shift. The negation feeds the array with x^H, as
the update equation requires (R^H R then holds x x^H, whose entry (0, 1) is x_0 conj(x_1)).

3.2 Operations of row i
-----------------------

Row i receives the elements e_i to e_15 of the snapshot as updated by rows 0 to i-1, and holds the
entries r_ii (real) and r_ij (complex, j > i). N = 16 micro-rotations, numbered s = 0 to 15, are
used in each CORDIC operation. The row computes the following, in this order.

1. Quadrant stage. If e_i.re < 0, e_i is negated (both parts) and the quadrant flag q is 1,
   else q is 0. Every e_j (j > i) of the row is negated when q is 1.
2. Phase vectoring of (X, Y) = (e_i.re, e_i.im), 16 micro-rotations, giving the phase
   directions d_0 to d_15 and the magnitude X_16 (times the CORDIC gain).
3. Magnitude compensation: m = comp22(X_16).
4. Phase rotation of every e_j (j > i) with the directions d_s: (U, V) = (e_j.re, e_j.im),
   giving (U_16, V_16), then u_j = comp22(U_16), v_j = comp22(V_16).
5. Forgetting scale of every entry of the row: a_ii = scale(r_ii, k), and
   a_ij.re = scale(r_ij.re, k), a_ij.im = scale(r_ij.im, k).
6. Theta vectoring of (X, Y) = (a_ii, m), 16 micro-rotations, giving the theta directions
   t_0 to t_15 and X_16.
7. New diagonal: r_ii' = comp16(X_16).
8. Theta rotation with the directions t_s of (U, V) = (a_ij.re, u_j) and, separately, of
   (U, V) = (a_ij.im, v_j), for every j > i. The new entries are
   r_ij'.re = comp16(U_16 of the first) and r_ij'.im = comp16(U_16 of the second). The
   elements passed to row i+1 are e_j'.re = compE(V_16 of the first) and
   e_j'.im = compE(V_16 of the second).

3.3 Micro-rotations
-------------------

Micro-rotation s takes (X_s, Y_s) to (X_s+1, Y_s+1). In vectoring, the direction is
d_s = 1 when Y_s >= 0, else 0. In rotation, the direction is taken from the vectoring of the same
row. With direction 1:

    X_s+1 = X_s + (Y_s >>> s)
    Y_s+1 = Y_s - (X_s >>> s)

and with direction 0:

    X_s+1 = X_s - (Y_s >>> s)
    Y_s+1 = Y_s + (X_s >>> s)

All values are 22-bit internal words. The shifts truncate, and no rounding is added. Section 3.5
shows that no sum leaves the 22-bit range.

3.4 Forgetting scale and gain compensation
------------------------------------------

Rounding is to nearest, ties to even (RNE). For an integer p and n >= 0, RNE(p / 2^n) is
q = floor(p / 2^n) plus 1 when the remainder p - q 2^n exceeds 2^(n-1), or equals 2^(n-1) and q is
odd. sat(v, lo, hi) clamps v into [lo, hi].

The forgetting scale maps a factor entry r (factor LSB) to an internal word:

    scale(r, k) = sat(16 r - RNE(r / 2^(k-4)), -2^21, 2^21 - 1)

which equals RNE(16 r (1 - 2^-k)). RNE(p / 2^0) is p, so at k = 4 the scale is exactly 15 r.
The saturation is never active but is part of the definition.

The gain compensation multiplies by C / 2^16 with C = 39,797, which is 2^16 / K rounded, where
K = 1.6467603 is the gain of 16 micro-rotations. C has the canonical signed-digit form
2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 2^0. Three forms are used:

    comp22(v) = sat(RNE(v C / 2^16), -2^21, 2^21 - 1)       internal word
    compE(v)  = sat(RNE(v C / 2^16), -2^19, 2^19 - 1)       element passed to the next row
    comp16(v) = sat(RNE(v C / 2^20), -2^15, 2^15 - 1)       factor entry

3.5 Ranges
----------

Elements entering a row lie within [-2^19, 2^19 - 1] on each part (the factor range), because compE
saturates there. At the array input they lie within [-8192, 8192]. The magnitude of e is then at
most 2^19.5, and every phase micro-rotation stays below 2^19.5 K = 2^20.2. The theta inputs are at
most 2^19 (scaled entry) and 2^19.5 (compensated element), so the theta values stay below
2^19 sqrt(3) K = 2^20.5. Both bounds are below 2^21, so the 22-bit internal word does not overflow.
The only saturations that can engage are comp16 on an entry above the factor range and compE on
an element above it.

3.6 Accuracy
------------

The reference model compares the bit-exact update with the exactly forgotten covariance
sum f^2 P + x x^H of the same integer snapshots, over 300 snapshots of a correlated source at
6,000 snapshot LSB rms a part, in four groups updated in turn. The figure is the largest relative
Frobenius error of R^H R over the run. Its test holds the bounds in the table below, which lie
about 25% above the worst of 14 seeds.

=====================================  ===========  ========
Case                                   Worst seed   Bound
=====================================  ===========  ========
R^H R, k = 4                           0.0126       0.016
R^H R, k = 10                          0.0224       0.028
R^H R at 1,000 LSB rms, k = 4          0.086        0.11
R^H R at 1,000 LSB rms, k = 10         0.127        0.16
Steady diagonal, full scale, k = 10    16,141       within 3% of 16,388
=====================================  ===========  ========

Two limits follow from 16-bit entries and truncating shifts. A diagonal entry stops decaying once
r 2^-k falls below half a factor LSB, so with no input it settles at about 760 factor LSB at
k = 10 (12 at k = 4). At low input level and k = 10 the truncation bias still grows with the
number of snapshots (0.40 after 2,000 snapshots at 1,000 LSB rms).

4 Array and frame schedule
==========================

4.1 Folding
-----------

Tile t (t = 0 to 7) holds row t (its forward row) and row 15 - t (its backward row), so every tile
holds 17 entries, one boundary unit and one rotation unit. A snapshot passes forward through
rows 0 to 7 in tiles 0 to 7, folds in tile 7, and passes back through rows 8 to 15 in tiles 7 to 0.

4.2 Frames
----------

The array runs on a fixed frame of 21 cycles. The group sequencer issues one frame header every
21 cycles, whether the frame carries a snapshot or is empty. Row i receives its frame header and
elements e_i to e_15 in 16 - i consecutive cycles, starting at its offset. Every row starts at most
one operation a frame.

4.3 Row latency
---------------

The row latency L is the number of cycles from e_i at the boundary input of row i to e_i+1' at the
boundary input of row i+1 in the next tile, through the output register of the tile and the input
register of the next tile. The pipeline of section 5 gives L = 38.

The backward input of every tile has an alignment delay D_b = (1 - 2L) mod 21 = 9 cycles, so that
row 15 - t starts exactly 15 - t cycles after row t of the same frame and the rotation unit is
then busy without a gap. The fold from row 7 to row 8 needs a total delay D_f = (8 - L) mod 21 = 12.
Tile 7's backward input already adds D_b, so the top puts F = (D_f - D_b) mod 21 = 3 registers on
tile 7's fold loop (forward output of tile 7 to backward input of tile 7).

4.4 Schedule table
------------------

The table below gives each row's start, as a cycle count from the start of row 0 of the same
frame, and the start modulo 21. Rows 0 to 7 start 38 cycles apart. Row 8 starts
L + F + D_b = 50 cycles after row 7, and each later row L + D_b = 47 cycles after the one before.

====  ====  =======  ============  ======================================
Row   Tile  Start    Start mod 21  Rotation unit cycles (mod 21)
====  ====  =======  ============  ======================================
0     0     0        0             1 to 15 (15 cycles)
1     1     38       17            18 to 10 (14 cycles)
2     2     76       13            14 to 5 (13 cycles)
3     3     114      9             10 to 0 (12 cycles)
4     4     152      5             6 to 16 (11 cycles)
5     5     190      1             2 to 11 (10 cycles)
6     6     228      18            19 to 6 (9 cycles)
7     7     266      14            15 to 1 (8 cycles)
8     7     316      1             2 to 8 (7 cycles)
9     6     363      6             7 to 12 (6 cycles)
10    5     410      11            12 to 16 (5 cycles)
11    4     457      16            17 to 20 (4 cycles)
12    3     504      0             1 to 3 (3 cycles)
13    2     551      5             6 to 7 (2 cycles)
14    1     598      10            11 (1 cycle)
15    0     645      15            none
====  ====  =======  ============  ======================================

In tile t the rotation unit serves row t for 15 - t cycles and row 15 - t for the t cycles that
follow, 15 cycles of every 21. Row 15's last diagonal write lands 36 cycles after its start, so a
snapshot has updated the whole factor 681 cycles (32.4 frames) after it entered row 0.

5 Tile pipeline
===============

5.1 Boundary unit
-----------------

The boundary unit takes e_i at cycle a (the cycle in which e_i stands at its input) and is fully
pipelined. Its stages, named by the cycle in which their register holds the result, are listed in
the table below.

======================  ============  ================================================
Stage                   Result at     Content
======================  ============  ================================================
Quadrant                a+1           e_i after the quadrant stage, flag q
Phase 0 to 15           a+2 to a+17   (X, Y) after micro-rotation s
Magnitude compensation  a+18          m
Diagonal read           a+17          r_ii, read from the bank in cycle a+16
Diagonal scale          a+18          a_ii
Theta 0 to 15           a+19 to a+34  (X, Y) after micro-rotation s
Diagonal compensation   a+35          r_ii'
Bank write              a+36          r_ii' stands in the bank
======================  ============  ================================================

The diagonal recursion, from the read of r_ii in cycle a+16 to its new value standing in the bank
in cycle a+36, is 20 cycles, the limit. The entry is read a cycle ahead of its scale and registered,
because the bank's read multiplexer and the scale do not fit in one cycle together. The same row
reads r_ii again 21 cycles later, in cycle a+37, one cycle after the new value stands.

5.2 Rotation unit
-----------------

Element e_j with j = i + m (m = 1 to 15 - i) arrives at the rotation unit in cycle a + m. Its
stages follow the boundary unit's one cycle later per element.

======================  ================  ================================================
Stage                   Result at         Content
======================  ================  ================================================
Quadrant                a+m+1             e_j negated when q is 1
Phase 0 to 15           a+m+2 to a+m+17   (U, V) after micro-rotation s
Phase compensation      a+m+18            u_j, v_j
Entry read              a+m+17            r_ij, read from the bank in cycle a+m+16
Entry scale             a+m+18            a_ij
Theta 0 to 15           a+m+19 to a+m+34  two rotators, (U, V) after micro-rotation s
Output compensation     a+m+35            r_ij' and e_j'
Bank write              a+m+36            r_ij' stands in the bank
Tile output register    a+m+36            e_j' on the forward or backward output
======================  ================  ================================================

Every rotator stage has its own direction register (the quadrant flag, d_s or t_s). The boundary
computes d_s in cycle a+1+s and t_s in cycle a+18+s, and the rotator stage loads it at the end of
that cycle, which is exactly when the first element of the row reaches the stage. The register
then holds the value while the row's elements pass and is reloaded for the next row. The element
e_i+1' of row i reaches the boundary input of row i+1 in cycle a+38, so L = 38.

5.3 Links
---------

Each tile has a forward and a backward link input and output of the same format. In every cycle
a link carries one element and a start flag. With the start flag it carries the frame header of
the row that begins in that cycle, and the element of that cycle is e_i of that row (undefined in
an empty frame, which carries no elements). The header fields are given in the interface
description. Rows 0 to 7 take their input from the forward input and rows 8 to 15 from the
backward input, after the alignment delay. Rows 0 to 7 send their elements and the header on the
forward output, rows 8 to 14 on the backward output, and row 15 sends nothing.

A row forwards the frame header of every frame, empty or not, 38 cycles after it received it
(at the next row's boundary input), so that every row learns each frame's group, next group and
flush request at its own start.

6 Factor store and context banks
================================

6.1 Record layout
-----------------

Each tile has one factor store of 256 words of 128 bits. Group g occupies words 4g to 4g+3. A
record holds 32 slots of 16 bits, slot s in bits 16(s mod 8) + 15 to 16(s mod 8) of word s / 8
(integer division). For tile t, with forward row t and backward row 15 - t, the slots are used as
listed in the table below.

==================================  ====================================================
Slots                               Content
==================================  ====================================================
2n and 2n+1, n = 0 to 14 - t        r_t,t+1+n real and imaginary part
30 - 2t                             r_tt (forward row diagonal)
31 - 2t                             r_15-t,15-t (backward row diagonal)
32 - 2t + 2n and 33 - 2t + 2n,      r_15-t,16-t+n real and imaginary part
n = 0 to t - 1
==================================  ====================================================

Both diagonals lie in one word, word 3 for tiles 0 to 3 and word 2 for tiles 4 to 7. That word is
the only one that holds slots of both rows (the shared word).

6.2 Context banks
-----------------

Each row holds CONTEXT_GROUPS register banks (2 in this design), each holding that row's entries
for one group, with a group tag and a valid bit. A frame of group g uses the bank that holds g.
Banks are per row because the two rows of one tile work on frames about 15 row latencies apart,
which are often of different groups.

6.3 Exchange
------------

A frame header carries the group of the next frame. When a row sees a header whose next group is
not held in one of its banks, the store controller chooses the least recently used bank that the
current frame does not use, writes it back to the store once the last update of its group has
landed (if it holds a valid group), and then loads the next group into it (prefetch). A row's
writeback of the shared word is a read-modify-write that changes only that row's slots. The
controller performs one read-modify-write at a time, so the two rows' writes of the shared word
never overlap. A prefetch of the shared word takes only the row's own slots.

The group sequencer guarantees the time for this exchange by the rule of section 7.3, so that the
bank that is to be loaded was last used at least three frames earlier. The last update of a row with
E elements lands 34 + E cycles after its start, so that update has landed at most E - 8 cycles after
the row's start of the previous frame, which is when the exchange is requested. For row 0 (E = 16)
it lands 13 cycles before the row's start of the frame that needs the group, and 29 cycles remain
until the row's diagonal read of the bank, 16 cycles after that start. The writeback can begin one
cycle after the landing. The read-modify-write of the shared word holds the port for 4 cycles,
until its read returns, so an exchange holds the port for 11 cycles in the forward row and 5 in the
backward row of tiles 0 to 3, and for 9 and 7 cycles in tiles 4 to 7. The worst port demand in that
window is the two rows' exchanges, 16 port cycles in every tile. An exchange can still be open
when its row starts the frame (in tiles 0 to 2), but its prefetch is complete before the row's first
read. Writebacks for a readout and readout reads start only when no exchange waits, and a readout
burst already running finishes its four reads first.

6.4 Clear
---------

After a compute reset, each store controller writes zero to all 256 words of its store, marks
every bank empty, and then asserts tile_ready.

7 Top-level units
=================

7.1 Snapshot feeder and buffers
-------------------------------

The feeder registers the input beats, writes them into the filling snapshot buffer (one word a
beat) and reads the other buffer. Each buffer holds 64 snapshots of 4 words. A batch is a run of
snapshots of one group in one buffer. The buffers swap when the sequencer takes the first snapshot
of the filling batch. A snapshot of another group, or one that finds the filling batch at 64
snapshots, waits at the input (snapshot_ready low) until the buffers swap. In the frame that carries a snapshot, the feeder sends its 16 elements to row 0 in cycles
0 to 15 of the frame.

7.2 Frame issue
---------------

The sequencer issues a frame header every 21 cycles. It decides the content of frame n+1 when it
issues frame n, so that frame n can carry the next group. Frame n+1 carries the next snapshot of
the reading buffer (or the first of the other buffer, which then closes and swaps), or is empty.
k is the value applied for the snapshot's carrier when frame n+1 is decided. A frame decided in
cycle d starts in row 0 (at the boundary input of tile 0) in cycle d + 23.

7.3 Group switch rule
---------------------

A frame of group h that follows a frame of group g != h is delayed by one empty frame unless the
frame before g was also a frame of g, or of h. An empty frame before g counts as a run of one
frame, so g, empty, h, e is issued as g, empty, h, empty, e. No row is then asked for an exchange
in two frames in a row, and the bank that an exchange loads was last used at least three frames
earlier. A group switch costs at most one snapshot interval (21 cycles), and runs of two or more
snapshots switch at no cost. Empty frames carry group 0 and k = 0 with the next-frame fields of
the decision.

7.4 Readout
-----------

A readout request for group g is accepted when no other readout is open, the block is ready, and
the last snapshot accepted at the snapshot input is not of group g. A request that waits longer
than 64 frames (1,344 cycles) is accepted regardless, and a snapshot of g whose last beat is due
then follows it. The readout returns the factor after exactly
those snapshots of g that were accepted at the input before the request was accepted.

Once a request is accepted, the sequencer puts a flush request for g in the header of the first
frame issued after every snapshot accepted before the request has been issued. It issues no later
snapshot of g until the readout has read all four words of every tile. Each row writes back the
bank holding g once g's last update in that row has landed. When both rows of a tile have done so,
the tile asserts readout_flushed. When all tiles show readout_flushed, the readout control
fetches the four words of tile 0, then of tile 1, and so on to tile 7, one tile at a time into a
four-word buffer, and presents them on readout_data. A readout returns 32 words, and readout_last
marks the last. Each tile's fetch strobe passes one register in the top, placed in the channel
between the tile rows beside that tile's pins, so a tile sees its fetch two cycles after the
readout control decides it. The readout control counts the returning words, so the added cycle
only delays each tile's words.

8 Configuration ring
====================

The ring is an 8-bit daisy chain on ring_clock. Every valid byte passes through the block with one
ring_clock of latency. A packet is four bytes in four consecutive valid cycles. The byte layout and
the registers are given in the interface description. A write to K0, K1 or CONTROL starts a
transfer of all three registers into the compute domain through one four-phase handshake (request
and acknowledge, each through a two-stage synchronizer). The compute side applies them when the
request is seen, and a new k applies from the first frame decided after that. Status crosses
back in the same way, repeated whenever the previous transfer has finished, also during a compute
reset.

8.1 Timing of a k change
------------------------

Every snapshot is updated with one k in all 16 rows, the value applied for its carrier in the
cycle in which its frame is decided. Frames are decided in the order in which their snapshots were
accepted, so of the snapshots of one carrier, those that take a new k follow every one that takes
the old k. A write of k therefore splits the snapshots of its carrier at one point in input order.

The split is bounded at the ports by the times listed in the table below. Cycle c_n is the cycle
in which the last beat of snapshot n is accepted, and d_n the cycle in which its frame is decided.

==========================================  ===========================================================
Event                                       Time
==========================================  ===========================================================
Transfer request rises                      2 ring_clock cycles after the ring_clock edge that takes
                                            the write's last byte, and no sooner than 6 ring_clock
                                            cycles after the previous transfer's request rose
New k applied in the compute domain         2 to 3 core_clock cycles after the request rises; a frame
                                            decided in a later cycle takes it
Frame decision of snapshot n, earliest      max(c_n + 1, d_n-1 + 21)
Frame decision of snapshot n, latest        max(c_n + 42, d_n-1) + 21, plus 21 when its group differs
                                            from that of snapshot n-1
Readout of group g in progress              a snapshot of g accepted after the request waits for the
                                            readout, which delays the latest decision of it and of
                                            every later snapshot by up to the readout's length
==========================================  ===========================================================

A snapshot whose latest decision comes before the new k is applied takes the old k, and one whose
earliest decision comes after it takes the new k. For the snapshots in between, the order of the
write and the snapshot is free. At the nominal clocks the new k is applied 23 to 25 core_clock
cycles after the edge that takes the last byte when no earlier transfer is in progress, so every
snapshot accepted 25 or more cycles after that edge takes the new k. A snapshot that waits in the
buffers can take either value while its decision bounds straddle those cycles, which in a run of
one group at the input rate spans four or five snapshots. Software that needs one k for a snapshot
writes k while no snapshot of that carrier is in the buffers, and waits until APPLIED_K shows it.

9 Resets, clock gating and scan
===============================

9.1 Resets
----------

core_reset_n and ring_reset_n are asserted asynchronously and released through a two-stage
synchronizer in their own domains. Other registers have synchronous resets, and datapath registers
have none. snapshot_ready, readout_request_ready and readout_valid are forced low
combinationally while core_reset_n is low, so that no transfer completes at the first edge of a
reset. Each reset must be held low for at least 4 cycles of its own clock, with that clock running.
The tiles take the synchronized compute reset through one more register in the top, placed at
the centre of the channel between the tile rows, and every tile registers its reset pin once
more, so the tiles' registers enter and leave reset two core_clock cycles after the top's own
registers. The gate enable of section 9.2 reaches the tiles through registers of the same kind.

A compute reset alone empties the array, drops any readout in flight (which then ends without
readout_last), clears the stores (256 cycles), and reloads the applied configuration from the ring
registers through the crossing. snapshot_ready and readout_request_ready stay low until both are
done. Where ring_reset_n fell more than 1 ring_clock cycle before core_reset_n rose, the reload
waits for the ring to leave reset; a ring reset that begins 4 or more ring_clock cycles after
core_reset_n rose does not delay it, and one that begins in between may or may not.

A ring reset alone clears the ring registers to their reset values and drops a packet in flight.
The compute side keeps its applied configuration until the next transfer.

9.2 Clock gating
----------------

Each tile gates the clock of its units and context banks when it has no frame, exchange or readout
work, and each bank is also gated by its own write enable. The link and readout input registers
and the wake-up logic stay on the ungated clock, so an arriving frame header opens the gate in
time. Every gate is an integrated clock gate behind a wrapper, with its test enable on
scan_enable, and its enable is forced on during reset. Each 16-bit slot of a bank has its own
gate, enabled by its write enable. Bit 0 of the CONTROL register can turn the gating of the units
off. The bank gates stay under their write enables, since an ungated bank would need a hold
multiplexer on every bit.

A unit gate opens when a row of a snapshot frame starts in its tile (an empty frame does not open
it) and stays open until that row's last element has left the pipeline. It closes at most 60
cycles after the last such row start, and stays closed until the next one. Its enable is also
forced on during a reset and the store clear that follows it, and while bit 0 of CONTROL is 0. A
slot gate is closed in every cycle without a write to its slot. Row 15 of a frame starts 645 cycles
after its row 0, so every gate of the block is closed from 728 cycles after the last frame
decision (section 7.2) until the next decision, outside reset, readouts and scan. The testbench
checks this in every cycle in which the decision bounds of section 8.1 place the block there.

9.3 Scan
--------

Scan is full. Flip-flops are swapped for scan flip-flops after placement by the project's own
script. The tile has two chains and the top 16. Top chain c enters at scan_in[c], runs through
chain c mod 2 of tile c / 2 first (the RTL wires the tile's scan inputs to the ports), then through
a share of the top's own core_clock registers and, on the chains that hold them, behind a lock-up
latch, a block of the ring_clock registers. A chain with ring_clock registers returns through a
second lock-up latch to core_clock registers, so every scan_out[c] is launched by core_clock.
ASAP7's scan flip-flop has only an inverted output, so chains invert. In scan_shift mode
(scan_enable = 1, test_mode = 1) test_mode bypasses the reset synchronizers so that resets are
controlled from the ports.

The top's registers are shared out evenly, and no chain holds more than one register above the
equal share rounded up. A hop is the wire from the output pin of one chain element (a tile's scan
output, a scan flip-flop or a lock-up latch) to the input pin of the next (a scan flip-flop's SI,
a latch's D or the scan_out port), measured as the Manhattan distance between the two pins.
Buffers on the wire do not count. No hop is longer than 230 um. The wire from scan_in[c] into its
tile follows the pin plan and is not a hop.

The hop limit follows from the floorplan. The top's registers stand in the west column, apart
from a few in the channels. The channel between the tile rows holds about one register for each
tile, the readout fetch register at the tile's scan pin edge. A tile of row 1 has its scan pins
117 um above that channel. Its two chains cannot both take the register below the pins, so one
of them must reach a channel register one tile pitch (112.3 um) along. The limit is
117 + 112.3 = 229.5 um, rounded up to 230 um. Each channel register serves one chain at most, so a
tighter limit would need more of the top's registers in the channel.

Each chain is ordered in three parts, as listed in the table below.

===================  ======================================================================
Part                 Order
===================  ======================================================================
Channel path         From the tile's scan output over channel registers to one of the 48
                     west column registers nearest the scan ports. The paths are a maximum
                     flow with one chain through each register, found at the shortest hop
                     at which all 16 chains still get through. Channel registers on no path
                     join a path where they add the least wire without a hop over the
                     limit, and any that no path can take join the column.
Ring block           The ring_clock registers in serpentine order by rows, cut into blocks
                     of at most half a share. The chains with the shortest channel paths
                     take one block each, inserted ahead of the core_clock register where
                     it adds the least wire.
West column lanes    The column's core_clock registers are cut by distance from the scan
                     ports into bands. Each chain takes two registers of the first band and
                     one or two of every later band in proportion to its room, and the
                     chains take their registers across each band in the same order. A
                     chain runs out along one lane and back along the other, so it ends
                     near its scan_out port. Lane registers then swap places, a
                     synchronizer only with another, wherever that shortens the wire and
                     keeps each hop within the limit.
===================  ======================================================================

Every chain keeps at least two registers of its share for the west column, so that both of its
lanes start in the first band. The scan stage measures every hop pin to pin before and after
legalization and stops with an error when one is over the limit, so that no such order reaches
the clock tree.

A register drives its functional loads from the same QN pin as the chain, so a hop longer than
40 um leaves the register through a buffer placed beside it.

10 Clocks and modes
===================

The clocks are listed in the table below.

===========  ===========  ===========  ==========  ===================================
Clock        Port         func         scan_shift  Note
===========  ===========  ===========  ==========  ===================================
core_clock   core_clock   941 ps       10 ns       array, feeder, stores, readout
ring_clock   ring_clock   10 ns        10 ns       asynchronous to core_clock
===========  ===========  ===========  ==========  ===================================

Timing is closed at the slow corner (SS, 0.63 V, 100 C) for setup and at the slow and fast (FF)
corners for hold, with 28 ps of setup and 8 ps of hold uncertainty and 5% OCV. A
register-to-register path has about 750 ps for logic after uncertainty, OCV, the scan flip-flop's
clock-to-output and setup.

10.1 Scan shift
---------------

In scan_shift mode both clocks run at 10 ns. A chain that passes from registers of one clock to
registers of the other contains a lock-up latch (DLLx1, transparent while its clock is low) at
every such change, clocked by the clock that launches into it. Each chain is ordered so that it
visits the ring_clock registers at most once and ends on a core_clock register. With the
lock-up latch a chain tolerates up to half a shift period (5 ns) of skew between core_clock and
ring_clock at the ports in either direction. The scan shift simulation runs with the two clocks
1 ns apart in each direction.

10.2 Clock distribution
-----------------------

core_clock enters on the west edge just above the snapshot buffers, 7 um above the channel
between the two tile rows. A trunk of BUFx16f repeaters, one every 60 um, runs from a root buffer
beside the port east along that channel. Each tile has its own leg from the spine node nearest
its clock pin, with BUFx12f repeaters every 60 um and a BUFx12 pin buffer beside the pin, which is
the driver that the tile's constraints assume. Delay buffers in front of each pin buffer bring
every tile pin to the latest one at the slow corner.

The balance of the tile pins, of the top's register root and of the SRAM taps is made three
times: on placement parasitics when the tree is built, on global routes, and on the routed top's
own extraction in the first step of the ECO, whose buffers are then routed incrementally. Any net
of the tree whose loads see more than 45 ps at the slow corner on placement parasitics, after
legalization, gets a second driver beside its own, which takes half of its loads.

The top's own registers hang on one clock tree whose root is fed from the leg of tile 0, behind
that tile's delay buffers, because the feeder and the readout exchange most of their data with
tile 0. Delay buffers at that root bring the mean of the top's registers to the mean of the tiles'
registers, which is the tile pin arrival plus the midpoint of the clock tree path in the tile's
timing view. The registers that stand in the channel between the tiles hang from the clock pin net
of the nearest tile, behind a tap buffer with its own delay buffers, and meet that tile's
registers.

Each SRAM is clocked at least 70 ps ahead of the registers that drive it, at the fast corner, less
5 ps of rounding to whole delay buffers. The lead covers the SRAM's 50 ps of input hold, 8 ps of
hold uncertainty and about 10 ps of on-chip variation on the clock paths that the two do not
share, so that no SRAM input needs hold buffers. It costs the same lead in setup on the paths into
the SRAM. A lead grows from the fast to the slow corner by the make-up of the two clock paths
(1.6 times for an SRAM tapped from the top's register tree, 1.35 to 1.45 times for one tapped
from a tile's pin net, on run R13), so the leads are equalized at both corners together, and may
stand above 70 ps at the fast corner for that. The drivers of a factor store are its tile's registers, and those of a snapshot buffer are feeder
registers.

The clock slew is at most 60 ps at every pin of both levels' trees (buffers, gates, latches and
register clock pins), at every corner and in both modes, and the trees are built to meet it at
the slow corner. The clock arrival targets are listed in the table below, with M the mean clock
arrival of the top's core_clock registers. A spread is the latest arrival in the group less the
earliest, and each target holds at every corner.

==========================================  =============================================
Group                                       Target
==========================================  =============================================
Tile clock pins                             spread at most 25 ps
Tiles' registers (pin plus view midpoint)   spread at most 25 ps, mean within 30 ps of M
Feeder, sequencer, readout (each)           spread at most 50 ps
Registers among the tiles                   spread at most 60 ps
Scan lock-up latches on core_clock          spread at most 20 ps
Registers on port paths                     every one within 45 ps of M
SRAM clock pins                             at least 65 ps ahead of their drivers at FF,
                                            leads spread at most 20 ps
==========================================  =============================================

The port-register figure lies under the 5% of the period (47 ps) that sign-off allows. The tile
pins are balanced in steps of one delay buffer (about 25 ps at SS), which sets their spread.

10.3 Slew at the tile pins
--------------------------

Every input pin of the tile but its clock sees at most 80 ps of transition at the slow corner, in
both modes, static pins (test_mode, scan_enable, tile_index) included. The tile is timed with an
80 ps edge at each such input, and its timing views carry 80 ps as the pin's max_transition, so
the top's repair holds every tile pin to it and the top's own timing and sign-off judge it. The
views give a tile's input constraints as scalars, timed at the edge that the tile's constraints
set, so a slower edge at a pin would be missed by every timing of the top except flat timing.
test_mode and scan_enable are constant within each mode but switch between the modes, so their
transition is measured without the case analysis that holds them. A pin tied by a tie cell never
switches and is not judged.

11 Floorplan
============

The block is a rectangle of 542.592 x 360.720 um (1.50:1), drawn below with south at the bottom.
The outline was fixed at RTL freeze from the measured tile, which its own floorplan script sizes
from the cell area at 58% starting utilization. Every size and position in this section is
computed by the floorplan scripts from the rules given here, and the figures are those of the
routed databases of record, run R23 (tile) and run R25 (top), both built by the closure run Z4.
The tile is the same layout as the earlier tiles R19 and R21, and the top's outline, macros and
pins are those of the earlier tops R20 and R22.

::

    +------+-------------------------------------------------------------+
    | ring | [T7|S7]  [T6|S6]  [T5|S5]  [T4|S4]                           |
    | clk  |                                                   | T3 <-> T4 |
    | SB1  |---------------- channel, 10 um or less -----------+-----------|
    | SB0  | [S0|T0]  [S1|T1]  [S2|T2]  [S3|T3]                           |
    | feed |                                                             |
    +------+--------- south band: interface registers, pins --------------+

Tile row 0 holds tiles 0 to 3 from west to east in R0, and tile row 1 holds tiles 7 to 4 from
west to east, mirrored (MY), so every forward link and every backward link joins neighbours. Each
factor store stands beside its tile with its pins facing the tile across a gap of about 4 um, and
the tile's store pins sit at the heights of the SRAM's pins. The forward, backward and readout
link pins sit on the tile's east and west edges above the SRAM, so that the links run straight
over the free part of each slot. Tile 7's forward output and backward input both face the west
column, where the three fold registers are placed, and the link from tile 3 to tile 4 runs north
in the corridor along the east edge.

The west column holds the two snapshot buffers (stacked, pins facing east), the feeder, the
sequencer, the readout control, the ring and the clock and reset entry. The registers that drive
or collect all eight tiles (tile_reset_n, tile_gate_enable, tiles_ready, tiles_flushed) stand at
the centre of the channel between the tile rows, and each tile's fetch stage stands in that
channel beside the tile's pins. Tiles route on M1 to M6, the top on M1 to M7, and M8 and M9 carry
power.

11.1 Tile outline
-----------------

The tile's floorplan script computes the outline from the cell area of the synthesized netlist
after the scan swap. Its steps are listed in the table below with the figures of run R23.

=====================  ===================  ======================================================
Quantity               Value                Derivation
=====================  ===================  ======================================================
Cell area              7,443.4 um2          56,459 synthesized cells after the scan swap
Core area              12,833.5 um2         cell area / 0.58
Core height            160.21 um            sqrt(2 x core area)
Least core height      113.26 um            SRAM 84.0 + 2 x 1.0 gap + 284 pins x 0.096 above it
Core width             80.10 um             core area / core height
Margin                 1.08 um              each side, between outline and core
Die width              82.512 um            80.10 + 2 x 1.08, rounded up to 0.432 um (191 steps)
Die height             164.160 um           160.21 + 2 x 1.08, rounded up to 2.16 um (76 steps)
Core as drawn          80.352 x 162.000 um  die less the margins
Starting utilization   57.2%                7,443.4 / 13,017.0
Die area               13,545.2 um2         held as the tile's die-area goal (13,546 um2)
=====================  ===================  ======================================================

The outline steps by 0.432 um across (8 placement sites, 9 M5 tracks) and by 2.16 um up (8 rows,
45 M4 tracks), so that every copy lands on the top's sites and tracks in either orientation and
every store pin keeps the track of the SRAM pin that it faces. The rounding leaves the starting
utilization at 57.2%, under the 58% target.

The core is drawn twice as tall as it is wide. A tile must be taller than its SRAM and the pin
stack above it (113.26 um of core), and two rows of such tiles beside the west column fill a 3:2
outline (section 11.3). A square tile of the same area would give an outline of about 2.4:1.

11.2 Tile pins
--------------

Every tile pin is on M4, on the west or the east edge. The pins are listed in the table below
from south to north, with their heights in the tile of run R23 in R0.

=====================================  ==========  ==================  ===================
Pins                                   Edge        y (um)              Rule
=====================================  ==========  ==================  ===================
store_read_data[0] to [127]            west        0.060 to 36.636     facing rd_out
store_write_data[0] to [127]           west        39.228 to 75.804    facing wd_in
store_address[0] to [7]                west        78.396 to 80.412    facing addr_in
store_write_enable, store_chip_enable  west        83.004, 83.292      facing we_in, ce_in
forward_in_*, forward_out_*            west, east  85.020 to 91.644    a pair a track
backward_out_*, backward_in_*          west, east  91.740 to 98.364    a pair a track
readout_out_*, readout_in_*            west, east  98.460 to 110.748   a pair a track
core_clock to scan_out (15 pins)       west        111.852 to 113.196  0.096 um apart
=====================================  ==========  ==================  ===================

Each store pin takes the height of the SRAM pin that it faces, read from the SRAM's abstract. Link
pins stand 0.096 um apart, and a link output and the input that it feeds in the neighbouring tile
share one height, in the order start flag, header bits and data bits, each by index. The link stack
begins 1.0 um above the SRAM's top edge, and the control stack 1.0 um above the links, in the order
core_clock, core_reset_n, gate_enable, tile_index[0] to [2], readout_fetch, readout_flushed,
tile_ready, scan_enable, test_mode, scan_in[0], scan_in[1], scan_out[0] and scan_out[1]. The supply
pins are the M6 straps of section 12.1.

11.3 Die outline and macro placement
------------------------------------

The top's floorplan script derives the outline from the tile and SRAM abstracts
(82.512 x 164.160 um and 16.720 x 84.000 um), as listed in the table below. Macro origins sit on
a 1.728 um grid across, common to the sites and the M1 to M7 tracks, and on a 2.16 um grid up.

=========================  ================  =======================================================
Quantity                   Value             Derivation
=========================  ================  =======================================================
Margin                     2.16 um           each side, between outline and core
South band                 17.28 um          interface registers below tile row 0
Store gap, row 0           4.016 um          tile origin at SRAM + 4.0 um, rounded up to 1.728 um
Store gap, row 1           4.320 um          SRAM origin at tile + 4.0 um, rounded up to 0.432 um
Slot width                 103.552 um        the wider of the two rows' slots (103.248, 103.552)
Column pitch               112.320 um        slot + 10 um, rounded down to 1.728 um
Channels between columns   9.072, 8.768 um   column pitch less each row's slot
Row pitch                  172.800 um        tile height + 10 um, rounded down to 2.16 um
Channel between rows       8.640 um          row pitch less the tile height
Tile rows (y)              19.440, 192.240   margin + south band, then one row pitch
Die height                 360.720 um        row 1 + tile height + 2 margins
Tile array width           449.152 um        3 pitches + slot + 6.48 um east corridor + margin
West column                89.768 um         1.5 x die height less the array and the margin
Array origin (x)           93.312 um         margin + west column, rounded up to 1.728 um
Die width                  542.592 um        array origin + array, rounded up to 1.728 um
Die area                   195,724 um2       held as the top's die-area goal
=========================  ================  =======================================================

Every channel between tiles stays under the 10 um limit, because each pitch is rounded down. The
west column never takes less than 43.2 um, with which the tile array would give an outline of only
1.38:1, so it takes the width that the 3:2 outline leaves.

The macros stand as listed in the table below, for column c = 0 to 3 (lower-left corner of each
placed outline, run R25). Every macro is fixed, and the gap between each store and its tile is a
placement blockage that carries only the store nets.

===============  ===============  =================  ========  ===========
Instance         Master           x (um)             y (um)    Orientation
===============  ===============  =================  ========  ===========
u_buffer_0       fakeram_256x128  2.160              19.440    MY
u_buffer_1       fakeram_256x128  2.160              112.320   MY
u_store_c        fakeram_256x128  93.312 + 112.32c   19.440    MY
u_tile_c         kitale_tile      114.048 + 112.32c  19.440    R0
u_tile_(7 - c)   kitale_tile      93.312 + 112.32c   192.240   MY
u_store_(7 - c)  fakeram_256x128  180.144 + 112.32c  192.240   R0
===============  ===============  =================  ========  ===========

The snapshot buffers stand 92.88 um apart (SRAM height + 8 um, rounded up to 2.16 um) against the
west edge, buffer 0 low beside the south interface.

11.4 Block pins
---------------

The signal pins are placed by the floorplan script in the order that the integration notes list
(section 2). The south edge carries both 128-bit interfaces and their control pins on M5, 276 pins
at a pitch of 0.384 um (8 M5 tracks) from x = 8.028 um to 113.628 um, with the data bits
interleaved from bit 0 at the west end. The pitch is tight so that snapshot_ready,
readout_request_ready and readout_valid, which core_reset_n forces low through logic, lie within
about 110 um of the reset pin. The west edge carries the clocks, the resets, the ring and the
test pins on M4 at a pitch of 0.96 um (20 M4 tracks). core_reset_n enters 4 um below the first
snapshot buffer, beside the feeder and the south interface. core_clock enters at y = 199.356 um,
3 um above the second snapshot buffer and 7 um above the channel between the tile rows, along
which its trunk runs (section 10.2). The ring and test pins enter from 4.36 um below the north edge
downward, beside the ring logic.

11.5 Slice placement
--------------------

Inside the tile, the boundary and rotation units are bit-sliced arrays. The placement script puts
every pipeline register of both units on a computed site, with slice columns in bit order along x
and pipeline stages along y, and each register stays within 1 um of its site after legalization
and in the routed tile. Direction nets run along a stage row across every slice, so their buffers
go in the same stage row. In the routed tile of run R23 the 3,843 scripted registers stand at most
0.000 um from their sites.

11.6 Cell counts
----------------

The plan sized the tile at 25,000 cells and the top's own logic at 14,000, about 214,000 cells in
the block. The counts as built are listed in the table below, from the synthesized and final
netlists of runs R23 and R25. They count standard cells only, without macros and without the
physical-only tap cells.

=======================  ========  ============  ========  ========
Level                    Plan      Synthesized   Routed    Run
=======================  ========  ============  ========  ========
kitale_tile              25,000    56,459        64,717    R23
kitale_ice, own cells    14,000    7,325         13,774    R25
Block, 8 tiles and top   214,000   459,003       531,510   R23, R25
=======================  ========  ============  ========  ========

The routed cells fall into the classes listed in the table below.

=============================  ==================  =================
Class                          kitale_tile (R23)   kitale_ice (R25)
=============================  ==================  =================
Flip-flops and latches         6,788               1,460
Clock gates                    65                  0
Hold buffers                   6,250               1,673
Other buffers and inverters    11,420              6,095
Tie cells                      0                   159
Logic                          40,194              4,387
Total                          64,717              13,774
=============================  ==================  =================

The tile is 2.3 times its estimate at synthesis, with no function cut and nothing added. The
estimate assumed about 5,000 flip-flops and 20,000 other cells. The tile holds 6,788 flip-flops:
4,193 in the boundary and rotation pipelines, 1,088 in the context banks, 369 in the store
controller and 1,138 in the link registers, the backward alignment delay and the row control. Its
CORDIC stages hold 160 add/subtract units of 22 bits (32 micro-rotation stages in the boundary
unit and 48 in the rotation unit, two each), which synthesis maps to prefix adders to meet the
period, and with the eight compensations and the bank multiplexers they make up the logic.
CONTEXT_GROUPS stays at 2, the low end of its range and the value nearest the estimate. Routing
added 8,258 cells to the synthesized tile. Of the 6,250 hold buffers, 3,963 sit on scan links
between neighbouring flip-flops (traced on the final netlist of R19, the same as R23's), and the
clock tree takes 1,701 cells.

The top's own logic holds 1,454 flip-flops (584 in the readout control, of which 512 form its
four-word output buffer, 419 in the feeder and 210 on the fold loop) and no arithmetic beyond
counters, so it came to about half its estimate. Routing added 6,449 cells: 1,673 hold buffers,
4,613 buffers and inverters of the clock tree, the long wires across the die and the ports, 157
tie cells (159 in all, 129 of them on tile 7's unused readout input) and the 6 lock-up latches of
the scan chains. The block as a whole holds 2.5 times the cells of the plan.

12 Power
========

Tiles use M1 to M6 for signals and power, with their supply pins on M6. The top routes signals on
M1 to M7 and carries power on M1, M2 and M5 to M9, down to the tiles' M6 pins, the SRAMs' M4
pins and its own rails. The SoC's upper grid lands on the block's M9 straps. Static IR drop is at
most 2% of the 0.7 V supply per rail, shared as 0.3% (2.1 mV) inside the tile and 1.7% (11.9 mV)
at the top, because the drops of the two levels add.

12.1 Tile grid
--------------

The tile's grid is listed in the table below. A pair is one VDD and one VSS strap, and the
spacing is the gap between them.

========  ========  ========  ========  ==============================================
Layer     Width     Spacing   Pitch     Placement
========  ========  ========  ========  ==============================================
M1, M2    0.018 um  n/a       0.54 um   rails along the cell rows
M5        0.120 um  0.072 um  2.7 um    vertical pairs, centred in the core (0.870 um)
M6        0.288 um  0.096 um  5.4 um    horizontal pairs, centred (2.364 um), the pins
========  ========  ========  ========  ==============================================

Well taps stand every 25 um in alternate rows. The first routed tile (run R3), with M5 pairs every
5.4 um set from one edge, read 0.349% on VDD and 0.369% on VSS at 28.0 mW. Its drop lay at the
right and top edges, where the rails ran 4.3 um beyond the last strap, and under the large clock
buffers, so in the M1 and M2 rails and the M5 straps. Halving the M5 pitch and centring both
strap sets halves both, and the tile of record reads 0.156% (section 12.3).

The tile's power in its sign-off run (28.35 mW on the sustained workload, run S32) is 2.8 times
the plan's estimate of 10 mW, which puts the tile array at 2.1 W/mm2 against 1.4 W/mm2.

12.2 Top grid
-------------

The top's grid is listed in the table below. Offsets count from the core's lower-left corner,
and those of the tile grid from each tile's own.

==============  ========  ========  ========  ========  ============================================
Layer           Width     Spacing   Pitch     Offset    Role
==============  ========  ========  ========  ========  ============================================
M1, M2          0.018 um  n/a       0.54 um   0         rails along the cell rows
M5              0.120 um  0.072 um  5.4 um    0.300 um  rails to straps, crossing the SRAMs' M4 pins
M6              0.288 um  0.096 um  5.4 um    0.513 um  local straps
M7              0.544 um  2.156 um  5.4 um    2.000 um  core mesh
M8              1.600 um  3.800 um  10.8 um   4.000 um  spreads current across the M9 straps
M9              1.600 um  23.40 um  50.0 um   10.00 um  the block's pins, to the die edge
M7 over tiles   0.544 um  0.112 um  5.4 um    3.128 um  tile grid, one pair on the centre line
==============  ========  ========  ========  ========  ============================================

M9 carries VSS at x = 12.16 + 50n um and VDD at x = 37.16 + 50n um (n = 0 to 10), the SoC's
landing pitch for each rail. The V6 and V8 via arrays are drawn at a cut pitch of 0.078 um and
0.114 um, because the kit's deck wants more space between those cuts than the default arrays
leave. Each SRAM's M4 supply stripes connect to the M5 straps that cross them, with a 2 um halo.

M7 takes no strap wider than 0.544 um, so its density is set by the pitch. Run R9, with M7 every
10.8 um and M8 every 21.6 um, read 2.41% on VDD and 2.50% on VSS, with its worst points at the
tiles' own pins. The analysis feeds a block's current into the middle of each of its pin shapes,
and a tile's VDD pins are M6 straps 82.5 um long whose middles lay up to 5 um from the next M7
strap. Repeated on R9's database with one change each, the analysis placed the drop in M6 to M8.
M7 and M8 were therefore made twice as dense, and the tile grid puts one VDD and one VSS M7 strap
0.328 um either side of each tile's centre line, which holds in both orientations. This grid read
1.21% over R9's routed database, and the top of record reads 1.31% (section 12.3).

12.3 Feed points and drop
-------------------------

The sign-off analysis feeds each rail at 385 points: eleven M9 straps, seven landings on each
(VDD centred at y = 25 + 50m um, VSS at y = 50 + 50m um, m = 0 to 6), and five points 2.5 um
apart along each 10 um landing. The drops at both levels are listed in the table below, from the
sign-off runs of the closure run Z4 (S32 on R23 and S33 on R25). The top's power counts every tile
at its own 28.35 mW and every SRAM at what its Liberty states (about 5.0 mW each on the
workload), whose Liberty is typical-only, so the top's figures and the sums are estimates.

=================  ======  ===================  ===================  ==================  ===========
Level              Limit   VDD                  VSS                  Power               Run
=================  ======  ===================  ===================  ==================  ===========
kitale_tile        0.3%    0.156% (1.09 mV)     0.136% (0.96 mV)     28.35 mW            S32 on R23
kitale_ice         1.7%    1.267% (8.87 mV)     1.313% (9.19 mV)     283.3 mW, estimate  S33 on R25
Sum of the levels  2.0%    1.42%, estimate      1.45%, estimate      n/a                 n/a
=================  ======  ===================  ===================  ==================  ===========

The top's worst points lie at tiles 5 and 3 (VDD at tile 5, VSS at tile 3). The tile's worst VDD
point lies beside a group of clock buffers near its centre.

13 Derived sizes and margins
============================

The main sizes and margins of the schedule and the number formats are listed in the table below.
The physical sizes are derived in sections 11 and 12.

=====================================  ==============  ========================================
Quantity                               Value           Derivation
=====================================  ==============  ========================================
Update rate                            50.6 M/s        1 / (21 x 941 ps)
Required rate                          49.2 M/s        64 groups x 28,000 symbols/s x 27.5
Rotation unit occupancy                15 of 21        15 - t cycles for row t, t for row 15 - t
Diagonal recursion                     20 cycles       read a+16, new value in the bank a+36
Recursion margin                       1 cycle         next read 21 cycles after the last
Row latency L                          38 cycles       2 N + 6 with N = 16 (section 5)
Backward alignment D_b                 9 cycles        (1 - 2L) mod 21
Fold registers F                       3               ((8 - L) - (1 - 2L)) mod 21
Snapshot crossing time                 681 cycles      row 15 start 645 + 36
Steady diagonal, full scale, k = 10    16,388 LSB      46,341 / 64 x 22.63
Factor headroom at that point          6.0 dB          32,767 / 16,388
Exchange window                        29 cycles       section 6.3
Worst exchange demand                  16 port cycles  11 + 5 in tiles 0 to 3, 9 + 7 in 4 to 7
Group switch cost                      21 cycles       one empty frame (section 7.3)
Readout wait for the last update       681 cycles      crossing time of the last snapshot
=====================================  ==============  ========================================

14 Verification plan
====================

The reference model (a bit-exact Python model of sections 2, 3 and 6.1) is checked against a
double-precision covariance update, and generates the testbench's stimulus and expected readouts.
The self-checking top-level testbench compares every readout word bit-exactly with the model. Its
runs are listed in the table below.

=================  ==================================================================
Run                Content
=================  ==================================================================
workload           64 groups in turn, runs of 27 or 28 snapshots back to back, one
                   readout every 14 runs, some requested in mid-run; throughput figures
switch             group runs of one snapshot; worst switch cost at most 21 cycles
quadrants          all four quadrants and full scale at k = 4 and k = 10, and a group
                   steered to the rare inputs of a compensation carry bit at k = 8
k_change           k of one carrier rewritten while the other carrier streams
k_in_flight        k of carrier 0 rewritten while a run of its snapshots waits in the
                   buffers; every readout matches one split that section 8.1 allows
readout            readouts in flight and resident, readout_ready held low at random,
                   a record written back twice with bits falling
core_reset         compute reset alone in mid-traffic at the minimum length, in each
                   cycle of a beat and of a readout, with an access right after it
ring_reset         ring reset alone during packets and crossing transfers
both_resets        both resets together at the minimum length, then traffic
gated_reset        compute reset while the tiles are gated, then traffic, and idle spells
                   in which every clock gate must stay closed
=================  ==================================================================

Assertions in the tile hold the diagonal recursion to 20 cycles, allow no two rows to issue into
one rotation unit in the same cycle, and require that a bank's prefetch is complete at every
diagonal and entry read of it. The testbench's model of the clock gate cell reports every clock edge that a gate
passes while the bench counts the block as idle (section 9.2). A short four-state simulation
(Icarus Verilog) checks that no control output is unknown after reset. The scan shift simulation
of section 10.1 and the flat timing across the hierarchy follow the first routed layout.

The sign-off command's mutants check inserts faults into the RTL of each level, and the bench must
catch at least 85% of a draw of 30 and 70% of a further 20 in control logic. A mutant that
survives gets a better test wherever a port-level test can show it. A survivor that changes no
output, changes only a latency that this specification leaves free, or shows only from a state
that the reset or the schedule excludes, stays listed as a known miss in signoff/pending with its
proof or reason. Such a survivor does not stop sign-off while both bars are met.
