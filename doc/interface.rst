==========================
Kitale-ICE interface
==========================

1 Top-level ports
=================

Every port of kitale_ice is listed in the table below. Both 128-bit interfaces are timed on
core_clock and use valid/ready handshakes, in which a transfer completes at a rising edge of
core_clock where both valid and ready are high. The clock column names the clock that launches
or captures the port.

=====================  ===  =====  ==========  ==================================================
Port                   Dir  Width  Clock       Description
=====================  ===  =====  ==========  ==================================================
core_clock             in   1      n/a         compute clock, 941 ps
core_reset_n           in   1      none        compute reset, active low, asserted asynchronously
ring_clock             in   1      n/a         configuration ring clock, 10 ns
ring_reset_n           in   1      none        ring reset, active low, asserted asynchronously
snapshot_valid         in   1      core_clock  snapshot beat valid
snapshot_ready         out  1      core_clock  snapshot beat can be taken
snapshot_data          in   128    core_clock  element 4b+n in bits 32n+31 to 32n
snapshot_group         in   6      core_clock  group tag, sampled on beat 0
snapshot_last          in   1      core_clock  high on beat 3 of each snapshot
readout_request_valid  in   1      core_clock  readout request valid
readout_request_ready  out  1      core_clock  readout request can be taken
readout_request_group  in   6      core_clock  group to read
readout_valid          out  1      core_clock  readout word valid
readout_ready          in   1      core_clock  readout word taken
readout_data           out  128    core_clock  readout word
readout_last           out  1      core_clock  high on word 31 of a readout
ring_data_in           in   8      ring_clock  ring byte in
ring_valid_in          in   1      ring_clock  ring byte valid
ring_data_out          out  8      ring_clock  ring byte out
ring_valid_out         out  1      ring_clock  ring byte out valid
scan_enable            in   1      static      scan shift enable, low in the functional mode
test_mode              in   1      static      test mode, low in the functional mode
scan_in                in   16     core_clock  scan chain inputs, used in scan shift only
scan_out               out  16     core_clock  scan chain outputs, used in scan shift only
=====================  ===  =====  ==========  ==================================================

In the functional mode scan_enable and test_mode must be held low. The scan chains and the
scan shift mode are described in the specification (section 9.3) and the integration notes
(section 6).

2 Snapshot input
================

A snapshot is four beats. Beat b holds elements 4b to 4b+3, and element 4b+n lies in bits
32n+31 to 32n of snapshot_data with I in the low 16 bits and Q in the high 16 bits. The block
counts beats itself, and the beats of one snapshot need not be in consecutive cycles.
snapshot_group is sampled on beat 0 and ignored on beats 1 to 3. snapshot_last is expected on
beat 3. A beat whose snapshot_last disagrees with the beat count increments FRAMING_ERRORS and is
otherwise taken as if snapshot_last were correct.

A snapshot is accepted when its beat 3 is transferred. snapshot_valid may fall before a
transfer, and snapshot_data, snapshot_group and snapshot_last may change while a beat is not
transferred. snapshot_ready does not depend on snapshot_valid. It is low during a reset, until
the block is ready after a compute reset (section 5), and in the cases below.

- The filling buffer holds 64 snapshots, or a snapshot of another group waits for the reading
  side to finish its batch. Both last until the buffers swap. Two beats are held behind the port,
  so up to two beats of such a waiting snapshot are transferred before snapshot_ready falls.
- For up to 16 cycles at a time after the buffers swap, while the buffer that takes the beat is
  still read for row 0 (up to 14 cycles after beat 1). This can follow any beat, and it can recur
  in each frame that reads the new batch while a snapshot begun before the swap is incomplete.
- In a cycle in which readout_request_ready is high for a request that has waited 1,344 cycles
  while beat 3 of a snapshot of the requested group is the next beat, also if the request is
  withdrawn in that cycle (section 3).

Snapshots of one group are applied in the order in which they are accepted, and snapshots of
all groups are issued to the array in that order.

3 Factor readout
================

A request transfers readout_request_group, which must stay stable while readout_request_valid is
high. A request may be withdrawn before it is taken. readout_request_ready is decided one cycle
ahead from the request, so a request is never taken in its first valid cycle. The request is taken
only when the block is ready, no readout is open, and the last snapshot accepted at the snapshot
input is not of the requested group, or else once the request has waited 1,344 cycles (64 frames),
in its 1,345th valid cycle. Until the request has waited 1,344 cycles, ready is also low in a cycle
in which beat 3 of a snapshot of the requested group could be transferred. A request that has
waited that long is taken regardless. Where beat 3 of a snapshot of its group is then the next
beat, snapshot_ready is low in the cycle in which readout_request_ready is high for it, so that
beat follows the take. readout_request_ready is high in the cycle after every cycle in which the
request was valid and could be taken. The readout then returns the factor of that group after
exactly the snapshots of it that were accepted before the request was taken. A group that has
received no snapshot since the last compute reset reads as zero.

The readout returns 32 words. Word 4t + w (t = 0 to 7, w = 0 to 3) is word w of the group's record
in tile t's factor store, laid out as in the specification (section 6.1). Word 31 has
readout_last. readout_ready may be held low at any time. readout_valid does not wait for
readout_ready; once it is high, readout_valid, readout_data and readout_last hold until the word is
transferred. The next request can be taken at the first rising edge after word 31 is transferred.

4 Configuration ring
====================

4.1 Packets
-----------

Bytes move on ring_data_in with ring_valid_in. A packet is four bytes in four consecutive valid
cycles, and packets may follow one another without a gap. Every byte leaves on ring_data_out with
ring_valid_out one ring_clock after it arrived, handled as in a complete packet. A gap in
ring_valid_in ends the packet, and a write takes effect only when byte 3 arrives, so an
incomplete packet writes no register. While the ring logic is in reset no byte is passed on. The
first byte after a ring reset may arrive at the third rising edge of ring_clock after
ring_reset_n rises, because the ring logic leaves reset through a two-stage synchronizer. The
bytes are listed in the table below.

====  ==========  =====================================================================
Byte  Name        Content
====  ==========  =====================================================================
0     header      bit 7 write (1) or read (0), bits 6 to 0 hop count
1     address     register address
2     data        write data, or read data returned by the addressed block
3     response    bit 0 set by the addressed block, bit 1 set for a bad address or a
                  write to a read-only register
====  ==========  =====================================================================

A block that receives a hop count of 0 acts on the packet and sends it on with a hop count of
127, the read data in byte 2 and its bits ORed into byte 3. A write passes byte 2 unchanged, also
when it is refused. A bad address, or a write to a read-only register, sets response bits 1 and
0 and writes nothing, and a read of a bad address returns 0 in byte 2. A hop count of 127 passes
unchanged, and any other is sent on less one.

4.2 Register map
----------------

The registers are listed in the table below. Every address not listed is a bad address. The
reset values are those after a ring reset.

=======  ===================  ======  =======  ================================================
Address  Name                 Access  Reset    Content
=======  ===================  ======  =======  ================================================
0x00     ID                   RO      0x4B     block identifier
0x01     K0                   RW      0x08     forgetting exponent, carrier 0 (groups 0 to 31)
0x02     K1                   RW      0x08     forgetting exponent, carrier 1 (groups 32 to 63)
0x03     CONTROL              RW      0x01     clock gating enable
0x10     STATUS               RO      0x00     compute-domain state
0x11     APPLIED_K            RO      0x88     k in use by the compute domain
0x12     SNAPSHOTS_LOW        RO      0x00     accepted snapshots, bits 7 to 0
0x13     SNAPSHOTS_HIGH       RO      0x00     accepted snapshots, bits 15 to 8
0x14     READOUTS             RO      0x00     completed readouts
0x15     FRAMING_ERRORS       RO      0x00     framing errors
=======  ===================  ======  =======  ================================================

A write to K0, K1 or CONTROL sends all three to the compute domain. The new k applies from the
first frame decided after the compute side has taken the transfer, so a snapshot that is still
in the buffers when k is written can use either value. Every snapshot uses one value of f in all
rows, and the snapshots of a carrier that use the new value follow all that use the old one. The
cycles within which the order is free are given in section 8.1 of the specification. APPLIED_K
shows the value once it is applied.

4.3 Register fields
-------------------

The fields of every register are listed in the table below. Bits not listed read 0, and writes
to them are ignored.

===============  ====  ==============  =====================================================
Register         Bits  Field           Content
===============  ====  ==============  =====================================================
ID               7:0   id              0x4B
K0, K1           3:0   k               written value clamped to 4 to 10: a written byte of
                                       0 to 3 gives 4, and 11 to 255 gives 10
CONTROL          0     gating_enable   1 lets idle tiles gate their unit clocks, 0 keeps
                                       them running (context bank gates stay enabled)
STATUS           0     ready           the block is ready (section 5)
STATUS           1     readout_open    a readout request has been taken and its word 31
                                       is not yet transferred
APPLIED_K        3:0   k0              k applied for carrier 0
APPLIED_K        7:4   k1              k applied for carrier 1
SNAPSHOTS_LOW    7:0   count[7:0]      snapshots accepted since the compute reset, wraps
SNAPSHOTS_HIGH   7:0   count[15:8]     upper byte of the same 16-bit count
READOUTS         7:0   count           readouts whose word 31 was transferred, wraps
FRAMING_ERRORS   7:0   count           beats with a wrong snapshot_last, stops at 255
===============  ====  ==============  =====================================================

A write to K0, K1 or CONTROL sends all three registers to the compute domain through one
handshake, as the specification describes (section 8). CONTROL takes effect in the tiles two
cycles after the compute side applies it, and changes no output of the block.

The registers from 0x10 on are copies of compute-domain state, which a status handshake carries
across continuously, also while core_reset_n is low. With core_clock at 941 ps a handshake lands
every 6 ring_clock cycles, and a read returns a value that was current in the compute domain less
than 9 ring_clock cycles less 2 core_clock cycles (88.1 ns) before the ring_clock edge that takes
byte 2 of the read packet. Once core_reset_n has been low for 9 ring_clock cycles, STATUS reads 0x00,
APPLIED_K 0x88 and the counters 0. APPLIED_K shows 0x88 from a compute reset until the reload of
the configuration lands. A ring reset returns every status register to its reset value until the
first handshake after it lands, at most 9 ring_clock cycles after ring_reset_n rises, and that
handshake carries the compute-domain state from after the rise.

5 Resets at the ports
=====================

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own
domain. Its minimum length and its effect inside the block are given in the specification
(section 9.1). What the ports show is listed in the table below.

===========================  =================================================================
Event                        Ports
===========================  =================================================================
core_reset_n low             snapshot_ready, readout_request_ready and readout_valid low at
                             once, through logic, so no transfer completes at any edge while
                             it is low
core_reset_n high            snapshot_ready rises after the 264th rising edge of core_clock
                             that follows, and a request held valid can be taken at the
                             265th, if ring_reset_n is already high
ring_reset_n high after      snapshot_ready rises after the 5th rising edge of core_clock
the compute reset's clear    that follows the third rising edge of ring_clock after the rise
                             (the 6th where the crossing's synchronizer resolves late), and a
                             request held valid can be taken at the next edge, where
                             ring_reset_n fell more than 1 ring_clock cycle before
                             core_reset_n rose; a ring reset that begins 4 or more ring_clock
                             cycles after core_reset_n rose does not delay readiness, and one
                             that begins in between may or may not
ring_reset_n low             ring_valid_out low after the next ring_clock edge; the snapshot
                             and readout ports are not affected
ring_reset_n high            the first ring byte may arrive at the third rising edge of
                             ring_clock
===========================  =================================================================

The 264 cycles after a compute reset are made up of the synchronizer (2), the tiles' reset
register in the top and in each tile (2), the clear of the factor stores (256), the ready flag in
each tile, its combination in the top and the block's ready register (3), and the port's ready
register (1). The reload of the configuration after a compute reset is requested less than 4
ring_clock cycles after core_reset_n rises and lands within 4 core_clock cycles of the later of
the request and that rise, so it ends within the clear. If ring_reset_n falls early enough to
hold the request back, or to withdraw it before the compute side has taken it (always where it
fell more than 1 ring_clock cycle before core_reset_n rose, never where it fell 4 or more
ring_clock cycles after), the reload, and so the block's readiness, waits for the ring to leave
reset.

6 Tile ports
============

Every port of kitale_tile is listed in the table below. Every input is registered inside the tile
and every output comes from a register, so tile-to-tile links carry only wire.

=======================  ====  =====  ====================================================
Port                     Dir   Width  Description
=======================  ====  =====  ====================================================
core_clock               in    1      compute clock
core_reset_n             in    1      synchronous reset from the top's reset register
scan_enable              in    1      scan shift enable, clock gate test enable
test_mode                in    1      not used inside the tile
scan_in                  in    2      scan chain inputs
scan_out                 out   2      scan chain outputs
gate_enable              in    1      clock gating of the units allowed (CONTROL bit 0)
tile_index               in    3      tile number t, tied at the top
forward_in_start         in    1      a row's frame starts on the forward input
forward_in_header        in    25     frame header, valid with the start flag
forward_in_data          in    44     element, imaginary part in 43 to 22, real in 21 to 0
forward_out_start        out   1      as forward_in_start, to the next tile
forward_out_header       out   25     as forward_in_header, to the next tile
forward_out_data         out   44     as forward_in_data, to the next tile
backward_in_start        in    1      as forward_in_start, from the next tile
backward_in_header       in    25     as forward_in_header, from the next tile
backward_in_data         in    44     as forward_in_data, from the next tile
backward_out_start       out   1      to the previous tile
backward_out_header      out   25     to the previous tile
backward_out_data        out   44     to the previous tile
readout_in_valid         in    1      readout word from the next tile
readout_in_data          in    128    readout word from the next tile
readout_out_valid        out   1      readout word to the previous tile or the top
readout_out_data         out   128    readout word to the previous tile or the top
readout_fetch            in    1      one-cycle pulse: send the flushed group's four words
readout_flushed          out   1      both rows have written back the flushed group
tile_ready               out   1      store cleared after reset
store_chip_enable        out   1      factor store ce_in
store_write_enable       out   1      factor store we_in
store_address            out   8      factor store addr_in
store_write_data         out   128    factor store wd_in
store_read_data          in    128    factor store rd_out
=======================  ====  =====  ====================================================

The frame header fields are listed in the table below.

=======  =============  ========================================================
Bits     Field          Content
=======  =============  ========================================================
0        frame_valid    the frame carries a snapshot
6:1      group          the frame's group
7        next_valid     the next frame carries a snapshot
13:8     next_group     the next frame's group, 0 when next_valid is 0
17:14    k              forgetting exponent of the frame
18       flush          flush request
24:19    flush_group    group to flush
=======  =============  ========================================================

The cycle counts between tile ports are listed in the table below, counted in core_clock cycles
from the cycle in which the input stands at the tile's pin (for the reset, from the first rising
edge that samples core_reset_n high).

===============================  =======================  ============================
From                             To                       Cycles
===============================  =======================  ============================
forward_in_start                 forward row starts       1
forward_in_start                 forward_out_start        38 (the row latency L)
backward_in_start                backward row starts      10 (input register, D_b = 9)
backward_in_start                backward_out_start       47 (D_b + L)
readout_fetch pulse              readout_flushed low      2
readout_fetch pulse              first readout_out_valid  6 with no exchange pending, at
                                                          most 34 otherwise, then 3 more
                                                          in a row
readout_in_valid                 readout_out_valid        2 (input, output register)
edge sampling core_reset_n high  tile_ready high          257
===============================  =======================  ============================

The tile takes store_read_data at the rising edge that ends the cycle after a read, a cycle with
store_chip_enable high and store_write_enable low, and uses it only then. Data after a write cycle
or a cycle with store_chip_enable low is never used.

While its reset is low every start, valid and flag output of the tile is low. Row 15 in tile 0
sends nothing on backward_out. The top fetches one tile at a time, and only once every tile shows
readout_flushed, so the words of two tiles never meet on the readout link.

7 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is given in the tables
below, first at the block's ports and registers, then inside a tile.

==============================================  ==================================================
Case                                            Outcome
==============================================  ==================================================
Readout request for g while g's run arrives     Not taken until the last accepted snapshot is of
at the snapshot input                           another group, or the request has waited 1,344
                                                cycles (section 3)
Readout request for g and beat 3 of a           Cannot meet: before the request has waited
snapshot of g in the same cycle                 1,344 cycles ready is low in that cycle, the
                                                snapshot is accepted and the request waits;
                                                after that snapshot_ready is low in the cycle
                                                of the take, and the snapshot follows it
Readout request for g and beat 3 of a           Both complete; that snapshot counts as accepted
snapshot of another group in the same cycle     before the request
Snapshots of g accepted after the request       Accepted at the input, and issued, with every
                                                snapshot accepted after them, only once all 32
                                                words have reached the readout buffer
readout_ready held low during a readout         The readout holds; once a snapshot of g reaches
                                                the head of the buffers the array input waits
                                                too, and snapshot_ready falls when the filling
                                                buffer holds 64 snapshots
Second request while a readout is open          Not taken before the edge after word 31
Readout of a group with no snapshot since       Returns 32 words of zero
the compute reset
Compute reset during a snapshot's beats         The incomplete snapshot is dropped; every factor
                                                is cleared, with the snapshots in the buffers
                                                and the array
Compute reset during a readout                  The readout ends without readout_last
Transfer in the first cycle after a compute     Not possible: the ports stay not ready for 264
reset ends                                      cycles (section 5)
Ring packet or transfer during a compute        The ring side goes on; a transfer started before
reset                                           or during the reset is taken after it and serves
                                                as the reload
Status read during a compute reset              The status handshakes go on and carry the reset
                                                state (section 4.3)
Ring reset during a packet                      The packet is dropped and no byte is passed on;
                                                the compute side keeps its applied configuration
Ring reset, then a write of one register        The transfer carries all three registers, the
                                                other two at their reset values (K0 = K1 = 8,
                                                gating enabled)
Ring reset during the reload after a compute    The registers from before the ring reset or
reset                                           their reset values are applied
Compute traffic during a ring reset             Not affected
Both resets together                            The reload waits for the ring and applies the
                                                reset values; the ports are ready at the later
                                                of the two times in section 5
Two writes to K0, K1 or CONTROL within one      Each transfer carries the values standing when it
transfer                                        starts; a write during a transfer starts another
                                                one, so the last written values are applied
K0 or K1 written while snapshots are in         See the specification, section 8 (Configuration
flight                                          ring)
Read of a register in the packet after a        Returns the new value (K0, K1, CONTROL), or the
write to it                                     old value until the next status handshake lands
                                                (APPLIED_K, STATUS)
Reads of SNAPSHOTS_LOW and SNAPSHOTS_HIGH       Not atomic: the two packets can see two status
                                                handshakes, so a read of the high byte, the low
                                                byte and the high byte again is needed while
                                                snapshots arrive
==============================================  ==================================================

Inside a tile the factor store port, the context banks and the readout link are shared. The
outcomes there are listed in the table below.

==============================================  ==================================================
Case                                            Outcome
==============================================  ==================================================
Store clear after reset against any access      The clear goes first; no row starts before
                                                tile_ready
Exchanges of both rows ready in one cycle       The forward row's goes first
Shared-word read-modify-write against the       Serialized; each read-modify-write completes
other row's access to that word                 before the next access to the store starts
Readout flush against an exchange writeback     The writeback of the exchange also serves the
of the same group                               flush, which waits for it
Flush writeback against an exchange on the      The exchange goes first
same row
Readout reads against exchanges                 The four reads of a fetch start only when no
                                                exchange is pending on either row, then run in
                                                four consecutive cycles ahead of any exchange
Own readout word against a word passing on      Cannot meet: the top fetches one tile at a time,
the readout link                                after the previous tile's words have arrived
A row's reads of a bank against the bank's      Cannot meet: the group switch rule (specification,
prefetch                                        section 7.3) leaves the exchange 29 cycles before
                                                the row's diagonal read. The exchange can still
                                                be open at the row's start in tiles 0 to 2.
==============================================  ==================================================
