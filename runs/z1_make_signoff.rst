=======================================================
Z0 and Z1: make signoff from a clean checkout (closure)
=======================================================

The closure run is one ``make THREADS=8 signoff`` in a clone of main beside the locked limits, so
that the sign-off command's lock check applies, with a build folder that started empty. make
signoff runs in three phases: the tile to its views; then the top's build beside the tile's
sign-off and its own checks; then the top's sign-off beside the top's own checks. Each branch runs
its steps in order and goes on past a failed step, and the target fails at the end if any step
failed. Both sign-off runs write their figures to runs/signoff.csv (``--record``).

Z0: first attempt, commit f9ffda5
=================================

Z0 started at 12:44:38 UTC on 2026-12-25 in a fresh clone with an empty build folder.

- Tile run R19 (synthesis to GDS and views, 84 minutes) came out the same as run R15: its
  synthesized and final netlists and its timing views are byte-identical to R15's, and its flow
  reports the same figures at every stage (global route: setup +6.4 ps, hold +22.6 ps at SS).
- The tile's sign-off S19 (``signoff run signoff/kitale_tile.toml -j 6 --record``) read SIGNOFF
  PASS kitale_tile, 27 checks passed, and the record check not applicable since the run recorded.
- The top's build, beside it, stopped at the clock tree stage: ``build/kitale_ice/
  kitale_tile_placed_slow.lib gives no min_clock_tree_path``. The top had been built against the
  views of the placed tile, not the routed tile's. top.mk picks the tile's views by whether the
  routed tile's abstract exists, and exports its choice to the flow's scripts. make signoff read
  top.mk before the tile had views, so it exported the placed views, and every make that it
  called inherited them from the environment, though the routed views existed by then. The clock
  tree stage needs the routed tile's clock paths and stopped there, as it should.

The fix (commit 515c24e) decides both names again in every make when they come from the
environment. Z0 was stopped by hand during the tile's scan shift simulation.

Z1: the closure run, commit 515c24e
===================================

The same clone was fast-forwarded to commit 515c24e, which changes only top.mk. The top's build
folder and the sign-off output were deleted, and ``make THREADS=8 signoff`` started at 14:30:32
UTC. The tile's inputs are the same at both commits, so make found R19 up to date and remade only
its pictures; everything else was built or run by Z1. Wall time: 135 minutes 41 seconds (end 16:46:14 UTC, make status 0).

=========================  ====================================================================
Step                       Result
=========================  ====================================================================
tile-all                   R19 up to date (Z0); pictures remade
tile-signoff (S20)         SIGNOFF PASS kitale_tile, 27 checks passed, record recorded
tile-scan-shift            SCAN PASS: 2 chains of 3394 flops, 6854 bits shifted out as expected
tile-clock-report          PASS at SS, TT and FF in both modes (worst tree-pin slew 49.2 ps at SS)
tile-check-routed          15 of 15 on the tree database and on the routed database
top-finish (R20)           synthesis to GDS in 66 minutes, see below
top-signoff (S21)          SIGNOFF PASS kitale_ice, 29 checks passed, record recorded
top-clock-report           PASS at SS, TT and FF in both modes, see below
top-check-routed           18 of 18; longest scan hop 218.8 um (limit 230 um), chain 9
top-tile-pin-slew          SLEW PASS in both modes: 3,103 pins measured (153 tied), 10 over
                           60 ps, none over 80 ps; worst 62.5 ps at u_tile_1/forward_in_data[32]
top-scan-shift             SCAN PASS: 16 chains, 55,753 flops, ring_clock 1 ns after and 1 ns
                           before core_clock
flat-timing (F10)          FLAT PASS: func and scan_shift at SS and FF, see below
vt-share                   VT PASS: tile 0.08% (53 SLVT of 64,717 cells), top 0.75% (100 of
                           13,326), limit 32%
xcheck                     XCHECK PASS
=========================  ====================================================================

R20: the top
------------

R20 is the first top built with the clock balance at both corners (commit 62d5d13) in every one of
its three balances, and with the hold and clock ECO stages reading the constraints again after
their SPEF (commit f9ffda5). Its flow figures are listed in the table below, at SS unless marked.

==============================  ====================================  ============================
Stage                           Setup WNS (TNS)                       Hold, SS / FF
==============================  ====================================  ============================
Global route, first             -71.6 ps (-6,656.0 ps)                +29.5 / +10.6 ps
Global route, after repair      -81.4 ps (-7,705.3 ps)                +33.7 / +14.6 ps
Extracted, before clock ECO     -47.3 ps (-1,689.6 ps)                +18.3 / +1.2 ps
Extracted, after clock ECO      -44.6 ps (-1,558.4 ps)                +22.7 / +2.9 ps
After hold ECO (1 buffer)       -44.7 ps (-1,561.9 ps)                +26.3 / +4.5 ps
After setup ECO (100 SLVT)      +16.7 ps (0)                          +26.3 / +4.5 ps
Final, extracted                +16.7 ps (0)                          +26.3 / +4.5 ps
==============================  ====================================  ============================

Global routing ended with no overflow (5.5% of the resources used, M2 and M3 the fullest at
11.4%), and detailed routing with 0 violations and 0 antenna violations.

All 51 endpoints that failed setup before the swaps were read on the clock ECO's database with its
extraction: every one is a path from the snapshot_valid port into the feeder's buffer write data
(worst -44.6 ps into buffer_write_data[0]), whose input budget counts from the register nearest
the top's mean clock arrival. In R17 the same stage read -18.2 ps. The swaps closed them with 100
SLVT cells (R17: 230), and the tile input margin held every path into a tile pin at 72.7 ps or
more.

The clock balance on R20's extraction set the tile pins to 19.2 ps of spread at SS and 12.6 ps at
FF, and the SRAM leads to a slow target of 132.9 ps with 17.5 ps of spread at the worse corner.
The top's clock report on the final database reads as listed in the table below (func; scan_shift
reads the same).

===============================  ==============  ==============  ==============  ============
Group                            SS              TT              FF              Target
===============================  ==============  ==============  ==============  ============
Tile clock pins, spread          19.2 ps         9.8 ps          16.2 ps         25 ps
Tiles' registers from M          -14.0 / +5.2    -3.7 / +6.1     -0.6 / +15.6    +-30 ps
Feeder, spread                   19.3 ps         17.8 ps         18.0 ps         50 ps
Sequencer, spread                11.6 ps         12.5 ps         14.5 ps         50 ps
Readout, spread                  15.4 ps         13.3 ps         14.7 ps         50 ps
Channel registers, spread        38.2 ps         23.9 ps         26.0 ps         60 ps
Lock-up latches, spread          4.4 ps          3.5 ps          3.2 ps          20 ps
Port registers from M            -7.8 / +12.4    -7.2 / +10.9    -7.4 / +10.5    +-45 ps
SRAM leads, least (spread)       121.0 (11.7)    90.3 (12.8)     73.0 (14.4)     65 at FF (20)
Worst tree-pin slew              49.4 ps         43.9 ps         43.3 ps         60 ps
===============================  ==============  ==============  ==============  ============

Sign-off S21
------------

S21 is make signoff's top-signoff step (``signoff run signoff/kitale_ice.toml -j 6 --record``),
run beside the top's own checks. It reads SIGNOFF PASS kitale_ice, 29 checks passed, with frozen,
antenna, rebuilt, faults and record not applicable (the run wrote its 19 figures to
runs/signoff.csv). Its main figures are listed in the table below.

==============================  ===================================================================
Figure                          S21 on R20
==============================  ===================================================================
Setup, func                     +17.0 ps at SS (snapshot_valid into u_feeder.buffer_write_data[16]),
                                +70.8 ps at TT, +90.3 ps at FF
Hold, func                      +26.3 ps at SS, +13.9 ps at TT, +5.1 ps at FF (snapshot_data[123]
                                into u_feeder.skid_data[251])
Recovery, removal               +253.8 ps and +31.0 ps at SS, removal +13.4 ps at FF (core_reset_n)
Scan shift                      setup +1,793.7 ps at SS, hold as in func
Port-register skew              12.4 ps at SS in func (949 core_clock registers, limit 47.05 ps)
Clock tree slew                 41.0 ps worst at TT (1,459 pins)
Tile input pin slew             62.5 ps worst at SS (limit 80 ps from the tile's views)
IR drop                         1.312% VSS (9.18 mV at u_tile_3), 1.267% VDD (8.87 mV at u_tile_5)
Power                           283.1 mW on the workload, TT, func
DRC                             0 violations on 407 of 2,035 windows; 397,246 markers in 17 rules
                                that stock blocks break too, not judged
LVS                             0 opens of 18,001 nets, 0 shorts; metal traced to the cells' pins
Bench, coverage, mutants        ten runs pass; 99.3% lines, 99.0% branches; 28 of 30 and 19 of 20
Goals                           interval 21 cycles, 50.6 M/s, die 195,724 um2
==============================  ===================================================================

Against S18 on R17 the setup slack grew from +7.4 to +17.0 ps and the hold slack at FF fell from
+10.7 to +5.1 ps, on port paths in both cases; the figures recorded in runs/signoff.csv moved by
less than 2% except those two slacks and the cell area (1,776.3 to 1,758.4 um2).

Power
-----

The sign-off power check of S21 counts each tile at the 28.35 mW of the tile's own power check
(S20, the same workload at TT, 100% of the tile's 209,915 pins annotated), and the SRAMs at what
their Liberty states. The shares in the table below are read from S21's figures; the SRAMs' line
is S21's macro power less the eight tiles.

=========================  ===========  =======  ================================================
Part                       Power        Share    Source
=========================  ===========  =======  ================================================
Block                      283.1 mW     100%     S21 total; 100% of the top's 47,835 pins
                                                 annotated from the workload's activity
Eight tiles                226.8 mW     80.1%    8 x 28.35 mW (S20)
Ten SRAMs                  49.9 mW      17.6%    macro power 276.7 mW less the tiles, about
                                                 5.0 mW each (estimate: typical-only Liberty)
The top's own cells        6.4 mW       2.2%     clock 3.0 mW, sequential 1.9 mW, combinational
                                                 1.5 mW
=========================  ===========  =======  ================================================

The activity comes from a run without cell delays, so glitch power is left out.

Flat timing F10
---------------

F10 is the flat-timing step of Z1 (tests/flat/run.sh on R19 and R20):

==================  ================  ===============
Session             Setup WNS         Hold WNS
==================  ================  ===============
func, SS            +20.9 ps          +17.8 ps
func, FF            +90.3 ps          +3.1 ps
scan_shift, SS      +1,793.7 ps       +26.3 ps
scan_shift, FF      +1,853.0 ps       +9.9 ps
==================  ================  ===============

No endpoint fails in any session, at the top or in the tiles. The worst setup path at SS lies
inside each tile (u_context_bank.landing_q[1][7] into the store controller's write data,
+20.9 ps, the tile's own sign-off figure). The worst hold path at FF is the port path
snapshot_data[123] into u_feeder.skid_data[251]: +3.1 ps flat, +2.6 ps in the top's own timing
of that path. The worst path from one tile into another reads +52.4 ps of setup at SS (tile 4's
readout output into tile 3).

The flat run compares its worst paths with the top's own timing of the same paths. Two kinds of
path differ by more than its 3 ps:

- Paths from the block's ports into the top's registers read 13.5 to 13.6 ps less hold in flat
  timing (worst snapshot_group[3] into u_feeder.skid_group[9], 17.8 ps flat against 31.4 ps).
  The port budgets count from the register nearest the mean clock arrival of the netlist that is
  timed, and the mean of the flat netlist is that of its 55,669 registers, 54,304 of them in the
  tiles, whose means stand 0.1 to 16.7 ps before the top's registers on R20. The top's own timing
  takes each tile as one macro. The reference register therefore differs, by the same amount on
  every port path.
- Paths between a tile and its neighbour or the fold registers differ by 7 to 31 ps, flat being
  the lower (worst u_tile_6/forward_out_data[35] into u_tile_7, hold 160.9 ps flat against
  192.0 ps). Flat timing applies the constraints' 5% on-chip variation to the clock paths inside
  the tiles, about 300 ps at SS, separately for launch and capture, where the tile's timing views
  hold those paths inside their arcs. Every such path has more than 50 ps of slack either way.

Neither difference was traced path by path beyond the compare lines that F10 prints; the first
follows from the sign-off command's reference rule as read in its constraint helpers, and the
second from the derates in the top's constraints.

Release runs and the second DRC draw
====================================

After Z1, both levels were run again with the release bars (``signoff run signoff/NAME.toml
--release -j 6 --out build/signoff/release_NAME``), in the same clone at 515c24e on Z1's build,
each in its own output folder. S22 (tile) ran beside Z1's top build, and S23 (top) beside S21.

====  ===========  ==============================================================================
Run   Level        Result
====  ===========  ==============================================================================
S22   kitale_tile  SIGNOFF PASS kitale_tile: 28 passed (record compared, 19 of 19 figures);
                   setup +20.9 ps, hold +8.1 ps at FF, as S20
S23   kitale_ice   SIGNOFF PASS kitale_ice: 30 passed (record compared with S21's runs/signoff.csv,
                   21 of 21 figures); setup +17.0 ps, hold +5.1 ps at FF, as S21
====  ===========  ==============================================================================

A release run on the earlier tile R15 (commit f9ffda5, in the clone of R15) also read SIGNOFF PASS
kitale_tile, 28 checks; R15's netlists are the same as R19's.

D1 is the second DRC draw on R20's GDS, run alone on the machine after S23
(``signoff run signoff/kitale_ice.toml --only drc --seed 2 -j 14 --out build/signoff/drc_seed2``,
31.7 minutes). Both draws are listed in the table below.

====  ==========  ===========  ==========  ==================================================
Run   Draw        Windows      Markers     Result
====  ==========  ===========  ==========  ==================================================
S21   default     407 of 2035  0           drc PASS, 3 of 3; 397,246 markers in 17 rules that
                                           stock blocks break too, not judged
D1    --seed 2    407 of 2035  0           drc PASS, 3 of 3; 394,200 such markers, not judged
====  ==========  ===========  ==========  ==================================================

The overlap of the two draws was not counted.

Hand-off
========

``make handoff`` ran in the closure run's clone at commit c62d6d1 (the records of Z1, no input
changed), with the runs of record R19 and R20 and the sign-off reports of S20 and S21. The manifest
names commit c62d6d1 and both runs; the top's sign-off inputs include 9 hand-off files or their
database, every one the same file, and the tile's 3. The read-back reads VIEWS: 19 passed, 0
failed.
