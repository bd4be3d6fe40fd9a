==============================
Kitale-ICE integration notes
==============================

1 Outline
=========

The block is a rectangle of 542.592 x 360.720 um (3:2) in the placed layout of the first floorplan.
The outline is fixed at RTL freeze from the measured tile area. Signals use M1 to M7 inside the
block, and M8 and M9 carry power. The uplink combiner abuts the south edge.

2 Pin map
=========

2.1 South edge
--------------

The snapshot and readout interfaces sit on the south edge on M5, in the combiner's order from the
west. The first pin is at x = 8.028 um and the pitch is 0.384 um. The order is listed in the table
below.

=========  ==============================================================
Position   Pins
=========  ==============================================================
0 to 255   snapshot_data[0], readout_data[0], snapshot_data[1],
           readout_data[1], and so on to readout_data[127]
256        snapshot_valid
257        snapshot_ready
258 to 263 snapshot_group[0] to snapshot_group[5]
264        snapshot_last
265        readout_request_valid
266        readout_request_ready
267 to 272 readout_request_group[0] to readout_request_group[5]
273        readout_valid
274        readout_ready
275        readout_last (x = 113.628 um)
=========  ==============================================================

The pitch is tight on purpose. snapshot_ready, readout_request_ready and readout_valid are forced
low combinationally by core_reset_n, which enters at the south end of the west edge, so these
pins must lie close to it.

2.2 West edge
-------------

The clocks, resets, the configuration ring and the test ports enter on the west edge on M4 at a
pitch of 0.96 um. core_reset_n (y = 15.42 um) and core_clock sit at the south end, below the
snapshot buffers. From y = 356.364 um downward follow ring_clock, ring_reset_n, ring_valid_in,
ring_data_in[0] to [7], ring_valid_out, ring_data_out[0] to [7], test_mode, scan_enable, and
scan_in and scan_out interleaved by chain.

3 Timing at the ports
=====================

The budgets that the block is signed off with are listed in the table below. Delays count from
the mean arrival of the clock at the block's registers.

=============================  ========================  =====================================
Ports                          Budget outside the block  Driver and load
=============================  ========================  =====================================
snapshot_*, readout_*          330 ps in, 330 ps out     BUFx2_ASAP7_75t_L, 2 fF
ring_*                         4 ns in, 4 ns out         BUFx2_ASAP7_75t_L, 4 fF
core_reset_n, test, scan       40% of the clock period   BUFx2_ASAP7_75t_L, 4 fF
core_clock, ring_clock         n/a                       BUFx4_ASAP7_75t_L
=============================  ========================  =====================================

In the functional mode, paths from scan_in take two clock periods for setup. Each scan input
feeds the first stage of a tile's chain, up to 450 um from the west edge, and the functional mode
holds scan_enable low, so no scan flip-flop takes its SI. The bench drives scan_in at random
through every functional run, on the RTL and on the netlists, and every readout stays bit-exact.
Hold from scan_in is checked at the launch edge.

4 Resets
========

The combiner must be reset with core_reset_n. A readout cut by a compute reset ends without
readout_last, and the combiner must discard its words. No transfer completes at the first edge of
a reset, because snapshot_ready, readout_request_ready and readout_valid fall combinationally with
core_reset_n. Each reset must be held low for at least 4 cycles of its own clock, with that clock
running. After a compute reset the block is not ready for about 259 cycles while the stores are
cleared and the configuration is reloaded, and longer if ring_reset_n is still low. The first
ring byte after a ring reset may arrive at the third rising edge of ring_clock after
ring_reset_n rises.

5 Clocks
========

core_clock runs at 941 ps in the functional mode and ring_clock at 10 ns, asynchronous to it. In
the scan shift mode both run at 10 ns. The block tolerates up to 5 ns of skew between the two
clock ports in scan shift, because every change of clock along a chain passes a lock-up latch.
Every scan_out is launched by core_clock.

6 Power
=======

The SoC's upper grid lands on the block's M9 straps, 1.6 um wide and 50 um apart for each rail.
VDD straps lie at x = 37.16 + 50 n um and VSS straps at x = 12.16 + 50 n um. Each rail is fed at
landings about 10 um long, every 50 um along its straps (VDD at y = 25, 75, 125 um and so on, VSS at
y = 50, 100, 150 um and so on). The static IR drop is budgeted at 1.7% at the top and 0.3% inside
the tiles, with 2.0 mW for each SRAM.
