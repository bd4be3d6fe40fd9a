==============================
Kitale-ICE integration notes
==============================

1 Outline
=========

The block (kitale_ice) is a rectangle of 542.592 x 360.720 um (1.50:1) on ASAP7, to be placed in
R0 with the uplink combiner abutting its south edge. It contains eight hardened tiles
(kitale_tile) and ten fakeram_256x128 SRAMs, which the SoC does not see. Signals use M1 to M7
inside the block and M8 and M9 carry its power, so the block takes every metal layer over its
whole outline and no SoC wiring may cross it. The derivation of the outline is given in the
specification (section 11).

2 Pin map
=========

2.1 South edge
--------------

The snapshot and readout interfaces sit on the south edge on M5, in the combiner's order from
the west. Pin n (n = 0 to 275) lies at x = 8.028 + 0.384 n um, and each pin shape is
0.024 x 0.6 um. The order is listed in the table below.

===========  ==============================================================  =====================
Position n   Pins                                                            x (um)
===========  ==============================================================  =====================
0 to 255     snapshot_data[b] at n = 2b, readout_data[b] at n = 2b + 1       8.028 to 105.948
256, 257     snapshot_valid, snapshot_ready                                  106.332, 106.716
258 to 263   snapshot_group[0] to snapshot_group[5]                          107.100 to 109.020
264          snapshot_last                                                   109.404
265, 266     readout_request_valid, readout_request_ready                    109.788, 110.172
267 to 272   readout_request_group[0] to readout_request_group[5]            110.556 to 112.476
273 to 275   readout_valid, readout_ready, readout_last                      112.860 to 113.628
===========  ==============================================================  =====================

The pitch is tight on purpose. snapshot_ready, readout_request_ready and readout_valid are forced
low through logic by core_reset_n, which enters at the south end of the west edge, so these pins
lie close to it.

2.2 West edge
-------------

The clocks, the resets, the configuration ring and the test ports enter on the west edge on M4,
at a pitch of 0.96 um, with pin shapes of 0.6 x 0.024 um. They are listed in the table below.

==========================================================  ==================================
Pins, in order                                              y (um)
==========================================================  ==================================
core_reset_n                                                15.420
core_clock                                                  199.356
ring_clock, ring_reset_n, ring_valid_in                     356.364, 355.404, 354.444
ring_data_in[0] to ring_data_in[7]                          353.484 down to 346.764
ring_valid_out                                              345.804
ring_data_out[0] to ring_data_out[7]                        344.844 down to 338.124
test_mode, scan_enable                                      337.164, 336.204
scan_in[c] and scan_out[c], c = 0 to 15, interleaved        335.244 down to 305.484
==========================================================  ==================================

scan_in[c] lies at y = 335.244 - 1.92 c um and scan_out[c] 0.96 um below it.

2.3 Supply
----------

The supply pins are the M9 straps, 1.6 um wide and running the full height of the block. VSS
straps lie at x = 12.16 + 50 n um and VDD straps at x = 37.16 + 50 n um (n = 0 to 10). The feed
points are given in section 7.

3 Timing at the ports
=====================

The budgets that the block is signed off with in the functional mode are listed in the table
below. Every delay counts from the mean arrival of core_clock (or ring_clock) at the block's
registers, not from the clock port (section 4).

===========================================  =============  ==============  ===================
Ports                                        Input delay    Output delay    Driver, load
===========================================  =============  ==============  ===================
snapshot_*, readout_*                        0 to 330 ps    0 to 330 ps     BUFx2_ASAP7_75t_L,
                                                                            2 fF
ring_data_*, ring_valid_*, ring_reset_n      0 to 4.0 ns    0 to 4.0 ns     BUFx2_ASAP7_75t_L,
                                                                            4 fF
core_reset_n, scan_enable, test_mode,        0 to 376.4 ps  0 to 376.4 ps   BUFx2_ASAP7_75t_L,
scan_in, scan_out                                                           4 fF
core_clock, ring_clock                       n/a            n/a             BUFx4_ASAP7_75t_L
===========================================  =============  ==============  ===================

The ring ports have 40% of the ring period and the compute reset and test ports 40% of the
compute period. core_reset_n reaches snapshot_ready, readout_request_ready and readout_valid
through logic, so that path has 941 - 376.4 - 330 = 234.6 ps inside the block before
uncertainty. No port path passes an SRAM, so the port timing does not rest on the SRAM's
typical-only model.

In the functional mode, paths from scan_in take two clock periods for setup. Each scan input
feeds the first stage of a tile's chain, up to 450 um from the west edge, and the functional mode
holds scan_enable and test_mode low, so no register takes a value from scan_in. ``make
func-scan-in`` proves this on the final netlists of both levels: with both pins tied to 0, the
kit's Liberty functions folded by Yosys and ABC leave no register of the tile reading scan_in,
and at the top scan_in reaches only the tiles' scan_in pins, with 0 on every tile's scan_enable
and test_mode pins. The bench also drives scan_in at random through every functional run, on the
RTL and on the netlists, and every readout stays bit-exact. Hold from scan_in is checked at the
launch edge.

In the scan shift mode both clocks run at 10 ns and every port has 4.0 ns in and out (40% of the
period), with the same drivers and a load of 4 fF on every output.

4 Clocks
========

core_clock runs at 941 ps in the functional mode and ring_clock at 10 ns, asynchronous to it. In
the scan shift mode both run at 10 ns. The clock arrival at the block's registers, counted from
the clock port, is listed in the table below. The figures are those of run R25, the top of the
closure run Z4, from its clock report.

==========  ====================================  ======  ===============  ==================
Corner      core_clock registers, min/mean/max    Skew    Port registers   ring_clock mean
==========  ====================================  ======  ===============  ==================
SS          786.8 / 800.4 / 914.2 ps              127.4   -7.6 / +38.0     149.8 ps
TT          593.2 / 600.2 / 644.0 ps              50.8    -5.5 / +25.5     113.9 ps
FF          477.2 / 484.0 / 508.5 ps              31.3    -5.3 / +17.0     93.5 ps
==========  ====================================  ======  ===============  ==================

The port-register column gives the earliest and latest of the 949 registers that launch or
capture a core_clock port, against their mean. Sign-off holds them to 5% of the period
(47.05 ps). The ring_clock port registers lie within 6.2 ps of their mean at every corner. The
latest core_clock registers are the three scan lock-up latches on core_clock, 110.2 to 113.8 ps
after the mean at SS (39.7 to 43.8 ps at TT, 11.6 to 16.1 ps at FF); they pass scan data only.

The combiner's clock must therefore be balanced to a core_clock that reaches the block's port
registers about 802 ps after the port at SS (601 ps at TT, 485 ps at FF, run R25), so that the
budgets of section 3 hold against it. On R25 the tiles' registers stand -10.2 to +11.3 ps from
the top's mean at SS, +1.5 to +15.0 ps at TT and -1.0 to +17.6 ps at FF (within the 30 ps of the
specification, section 10.2), and the tile clock pins spread 21.4, 13.5 and 18.6 ps (25 ps). The
SRAM leads lie between 126.9 and 142.5 ps at SS and between 83.4 and 87.6 ps at FF. The SRAM
leads are set against the 50 ps of hold of the SRAM's model, which is characterized at the
typical corner only, so the margin that they give is an estimate.

Every pin of the top's clock tree meets the 60 ps slew limit on R25 (worst 56.7 ps at SS, 50.9 ps
at TT, 50.5 ps at FF), and the top's clock report passes every target of the specification at
every corner in both modes.

The top's repair holds the slew at every tile input pin to at most 80 ps at the slow corner. The
tile is timed with an 80 ps edge at every input but its clock, and its views carry 80 ps as each
such pin's max_transition, because the views give the input constraints as scalars: a slower edge
at a tile pin would be unseen by the top's timing and by the SoC's timing of the hand-off views.
On R25 the worst tile input pin sees 61.2 ps at SS in both modes (u_tile_7/backward_in_start,
driven by a buffer of the top), 1 of the 3,103 measured pins is over 60 ps and none over 80 ps;
153 pins are tied. Before this budget, a check session on R10 at SS counted 394 of the tiles' 3,373 data
input pins above 100 ps, and flat timing F5 missed two tile-to-tile paths by up to 28.6 ps.

In the scan shift mode the block tolerates up to half the shift period (5 ns) of skew between
the core_clock and ring_clock ports in either direction, because every change of clock along a
chain passes a lock-up latch (specification, section 10.1).

5 Resets
========

The combiner must be reset with core_reset_n. No transfer completes at the first edge of a
reset, because snapshot_ready, readout_request_ready and readout_valid fall through logic with
core_reset_n, and a readout cut by a compute reset ends without readout_last, so the combiner
must discard its words. The reset rules that the SoC must keep are listed in the table below.

==================================  ========================================================
Rule                                Value
==================================  ========================================================
core_reset_n low                    at least 4 core_clock cycles (3.8 ns), core_clock running
ring_reset_n low                    at least 4 ring_clock cycles (40 ns), ring_clock running
Order of the two resets             free; each may be asserted alone or with the other
Block ready after core_reset_n      264 core_clock cycles after the release, or 5
                                    core_clock cycles after the third ring_clock edge that
                                    follows the rise of ring_reset_n if later, where the
                                    ring reset held back or withdrew the reload's request
                                    before the compute side took it: always where
                                    ring_reset_n fell more than 1 ring_clock cycle before
                                    core_reset_n rose, never where it fell 4 or more
                                    ring_clock cycles after (interface, section 5)
First ring byte after ring_reset_n  at the third rising edge of ring_clock
Scan shift mode                     test_mode high takes both resets straight from the ports
==================================  ========================================================

A compute reset alone clears every factor and drops the snapshots in the block. A ring reset
alone returns the ring registers to their reset values and leaves the compute side's applied
configuration in place until the next write. The interface description gives the outcome of each
reset against traffic (section 7).

6 Scan
======

Scan is full, with 16 chains of 3,484 or 3,485 scan flip-flops (55,754 in all, run R25). Chain c
enters at scan_in[c], runs through chain c mod 2 of tile c / 2 (3,394 flip-flops, run R23), then
through 90 or 91 of the top's registers, and ends at scan_out[c] on a core_clock register. Chains
1, 14 and 15 also hold the 100 ring_clock registers (34, 33 and 33), each group behind a lock-up
latch at the change of clock and returning through a second one. ASAP7's scan flip-flop has only
an inverted output, so every flip-flop inverts the shifted data. The chain order is written by the
scan stitching stage of the flow, and the scan shift simulations of both levels (make
tile-scan-shift and make top-scan-shift) shift through every chain of the final netlists, the
top's with the two clocks 1 ns apart in each direction. Both pass in the closure run Z4 (runs R23
and R25).

For scan shift, scan_enable and test_mode are held high and both clocks run at 10 ns.

7 Power
=======

The SoC's upper grid lands on the block's M9 straps (section 2.3). Each rail is fed at landings
about 10 um long, every 50 um along each of its eleven straps: VDD landings are centred at
y = 25, 75, 125 um and so on to 325 um, and VSS landings at y = 50, 100 um and so on to 350 um.
Sign-off feeds each landing as five points 2.5 um apart, 385 points a rail, with ideal supplies.

Static IR drop is at most 2% of 0.7 V per rail, shared as 0.3% inside the tiles and 1.7% at the
top, because the drops of the two levels add. The drops as built are listed in the table below,
from the sign-off runs of the closure run Z4 (S32 on R23 and S33 on R25). The top's figures count
each tile at the power of its own sign-off run and each SRAM at what its Liberty states; that model
is typical-only, so the top's figures are estimates.

===========  ======  ===================  ===================  ==================  ===========
Level        Share   VDD                  VSS                  Power               Run
===========  ======  ===================  ===================  ==================  ===========
kitale_tile  0.3%    0.156% (1.09 mV)     0.136% (0.96 mV)     28.35 mW a tile     S32 on R23
kitale_ice   1.7%    1.267% (8.87 mV)     1.313% (9.19 mV)     283.3 mW, estimate  S33 on R25
===========  ======  ===================  ===================  ==================  ===========

The block draws about 283.3 mW on the sustained workload (S33, TT, estimate), about 405 mA a
rail: 226.8 mW in the eight tiles (80.1%), about 49.9 mW in the ten SRAMs (17.6%, estimate) and
6.5 mW in the top's own cells (2.3%). The activity of both levels comes from the bench's workload
run, with every pin annotated (the tile's 209,915 and the top's 48,793), and from a run without
cell delays, so glitch power is left out. The worst drops lie at tile 3 (VSS) and tile 5 (VDD),
and inside the tile, for VDD, beside a group of clock buffers near its centre.
Drop in the SoC's grid above the landings is outside the block's 2%.

8 What the SoC provides
=======================

The SoC must provide the following:

- core_clock at 941 ps and ring_clock at 10 ns, each driven as by BUFx4_ASAP7_75t_L, and in the
  scan shift mode both at 10 ns within 5 ns of each other
- a core_clock at the combiner balanced to the block's port registers (section 4)
- the uplink combiner abutting the south edge with its pins at the positions of section 2.1,
  meeting the budgets of section 3 and reset with core_reset_n
- resets of at least the lengths in section 5, with the clocks running
- scan_enable and test_mode held low in the functional mode
- the M9 landings of section 7 for both rails, and no wiring across the block

9 Views
=======

Both levels are handed over as the views listed in the table below, one folder a level, which
``make handoff`` collects in build/handoff from the signed-off databases of the runs of record.

==================  ===========================================  ==========================================
View                File                                         Content
==================  ===========================================  ==========================================
Layout              LEVEL.gds                                    GDSII, the tile's layout inside the top's
                                                                 (the SRAM cells are empty, since the kit
                                                                 has no SRAM layout)
Abstract            LEVEL.lef                                    pins, supply pins and blockages
Netlist             LEVEL.v                                      final netlist with the scan chains
                                                                 stitched, tap and fill cells left out
Timing models       LEVEL_slow.lib, LEVEL_typical.lib,           SS at 0.63 V and 100 C, TT at 0.70 V and
                    LEVEL_fast.lib                               25 C, FF at 0.77 V and 0 C
Early and late      kitale_ice_CORNER_early.lib,                 the top's models for hold and for setup
timing models       kitale_ice_CORNER_late.lib                   at chip level (section 9.4)
Parasitics          LEVEL.spef                                   extraction of the final database
Constraints         func.sdc, scan_shift.sdc                     one file a mode
Placement script    kitale_tile/slice_place.tcl                  bit-sliced sites of the boundary and
                                                                 rotation registers
Reference model     model/                                       bit-exact model, its test and the case
                                                                 generator of the testbench
==================  ===========================================  ==========================================

Each timing model is written in an OpenROAD session that loads its own corner alone. With several
corners loaded, every model takes the slow corner's clock-to-output, and the fast model then hides
hold problems. The kit's extraction rules hold one RC model, so the parasitics are the same at
every corner and one SPEF a level serves slow, typical and fast. The manifest lists that file
once for each corner and says so, and the hand-off stops if the kit's rules ever hold more than
one model.

9.1 Tile views of the top
-------------------------

The tile's abstract and timing models are written once, by the tile's view step, into the tile's
build folder (build/kitale_tile). The top's flow and the top's sign-off configuration read them
there by path, and the files in the hand-off folder are symbolic links to them, never copies. The
hand-off checks every linked file against the SHA-256 that the sign-off report of its level
recorded for its inputs, and stops on any difference. A tile view that was written again after
the top's sign-off run therefore cannot be handed over, and the top must then be signed off again
on the new view. The hand-off remakes no database and no tile view. The top's own abstract and
timing models are read by no later step, so they are written afresh from its signed-off database
at every hand-off.

The folder must be shipped with its links followed (``tar -chzf``), and a copy is checked with
``sha256sum -c SHA256SUMS`` in its own folder.

9.2 Manifest
------------

The manifest gives the commit of the repository, the runs of record of both levels with their
commits from the runs table, the verdict of each level's sign-off report, and every file with its
view, corner or mode, size, SHA-256, run and source. The hand-off stops when the tree has any
change outside build/, so the commit always describes the files exactly. The runs of record are
make variables (``TILE_RUN``, ``TOP_RUN``), and so are the sign-off reports
(``TILE_SIGNOFF_REPORT``, ``TOP_SIGNOFF_REPORT``, by default the command's own output folders).

9.3 Read-back
-------------

Before a new hand-off replaces the last one, every view is read back by the checks in the table
below, and any failure stops it. ``make handoff-check`` runs them again on the last hand-off.

=======================  ====================================================================
Check                    Passes when
=======================  ====================================================================
Checksums                every file matches SHA256SUMS
Abstract (KLayout)       the LEF holds the level's macro with VDD and VSS pins
Layout (KLayout)         the GDS has the level as its one top cell, with the abstract's
                         extent, and the top's GDS holds a non-empty tile of the tile's extent
Timing models (OpenSTA)  each model reads without a warning, its voltage and temperature
                         are those of the kit's library at its corner, and its clock tree
                         and clock-to-output delays fall from slow to typical to fast
Netlist (OpenSTA)        the netlist links without a warning, with scan flops and scan ports
Parasitics (OpenSTA)     the SPEF reads with no unmatched name, and every driver with a load
                         has parasitics
Pins                     netlist, abstract and every timing model have the same signal pins
Early and late models    before they are collected, each figure that they were moved to
                         reads back at chip level within 0.05 ps (section 9.4), and each
                         model then reads in OpenSTA without a warning
=======================  ====================================================================

9.4 Timing models at chip level
-------------------------------

The models that OpenROAD writes leave out the 5% on-chip variation of the constraints, and each
clock-to-output arc holds one table, the late arrival, which a timer also uses for early
analysis. Against the block's own session at the same corner, with the variation and without
clock uncertainty, the written models of kitale_ice are optimistic by up to the amounts listed in
the table below (run V2, on R25). Without the variation, the session's checks agree with the
written models exactly and its late arrivals within 5 ps, so the variation and the single table
are the cause.

======  ==============  ===============  ==================  =================
Corner  Input hold      Input setup      Output, early       Output, late
======  ==============  ===============  ==================  =================
SS      58.2 ps         59.6 ps          108.9 ps            52.0 ps
TT      45.2 ps         45.0 ps          80.1 ps             38.5 ps
FF      37.8 ps         37.1 ps          63.4 ps             30.8 ps
======  ==============  ===============  ==================  =================

The hand-off therefore adds an early and a late model of kitale_ice at each corner. Every clocked
arc is moved to the session's figure where that is the more pessimistic one. Setup and hold
checks move in both models, and each clock-to-output table is shifted as a whole, to the early
arrival in the early model and to the late arrival in the late model. A timer looks such a table
up at the pin's own capacitance plus its load, so the shift is taken at that point with the
session's load of 1.44 fF. Chip-level timing reads the early model for hold and the late model
for setup (``read_liberty -min`` and ``-max`` in OpenSTA) with propagated clocks, and adds its
own clock uncertainty. Read back that way, with the block alone in a wrapper, each of the 1,312
figures of a corner matches the session within 0.01 ps.

The three arcs from core_reset_n to readout_valid, snapshot_ready and readout_request_ready are
combinational and stay as written. The written setup checks of scan_in allow one clock period,
where the constraints allow two (section 3), so both models keep the stricter figure. The tile's
models are inputs of the top's own flow and sign-off and stay as written. The top's timing through
them misses the variation inside a tile at the tile's input checks. On the hold path from the fold
registers into tile 7 it misses 23.6 ps at SS and 13.4 ps at FF (runs F11 and F12), and flat
timing of both levels, which applies the variation inside the tiles too, covers every such path.
