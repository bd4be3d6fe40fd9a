==========================================================
R14 to R17: the top's clock, flat timing and a clean build
==========================================================

R14: the top from the tree stage, with the new split and the third balance
==========================================================================

Run R14 rebuilt the top from run R13's scan database (tile R11) at six threads with the flow of
commits 8ce40d9 and ded660c (make, stages 4_cts to 6_final, build folder of its own). It tested
three changes, each at its cause in R13:

- **Split.** R13's clock report found 18 tree pins up to 152.8 ps on one register-tree net,
  clknet_4_11_0_core_clock. Read on R13's final database, that net had 22 loads over 56 by 83 um:
  eight tree buffers and 14 clones of the split step, each clone driving a single register. The
  split judged each net by its loads' slew, which includes the slew at the driver's input, so every
  net below a slow parent counted as over, and each clone, placed at the middle of its loads, loaded
  the parent further. The slews were also read without a timing update after each change. Now a net
  is split only where it causes its own slew (its loads over 45 ps and its driver's input under),
  the clone stands beside the driver, the slews are read after an update, and every round is judged
  after legalization. On R13's scan database the split converged after 15 splits in four rounds,
  and after the tree stage the worst tree pin read 48.7 ps at SS on placement parasitics.
- **Third balance.** R13's tile pins spread 17 ps at global route and 54.8 ps after extraction. A
  new first ECO stage (5_3_clock) balances the tile pins, the register root and the SRAM taps again
  on the routed top's own extraction and routes its buffers incrementally. Hold repair (5_3_hold)
  and the setup swaps (5_3_eco) follow, each on a fresh extraction.
- **SRAM leads.** On R13's extraction the balance put two stores 41 ps ahead of their drivers at
  FF instead of 70: the stores' taps hang below their tiles' pin buffers, so the tiles' padding
  moved them too, and the balance did not allow for it. It does now, and it sets the leads at both
  corners together, since a lead grows 1.35 to 1.6 times from FF to SS depending on where its tap
  hangs (specification section 10.2). The clock report now also fails a lead under 65 ps at FF; on
  R13's route balanced the old way it read 40.8 ps and failed.

R14's third balance added one or two delay buffers in front of seven tile pin buffers, none at the
register root, and moved each SRAM by one or two; 27 clock nets were rerouted. Hold repair then
needed 5 buffers, and the setup swaps 82 cells.

=====================  =========================  ================================
Figure (SS, func)      R13 (clock report, final)  R14 (clock report, final)
=====================  =========================  ================================
Worst tree pin slew    152.8 ps, 18 pins over 60  52.9 ps (wire8374/A), none over
Tile pins spread       54.8 ps (target 25)        16.0 ps
Tiles' registers       -61.5 to -6.7 ps from M    -17.1 to -1.1 ps from M
Feeder spread          57.2 ps (50)               22.1 ps
Sequencer spread       56.6 ps (50)               12.5 ps
Channel registers      83.8 ps (60)               40.5 ps
Port registers         +46.2 ps from M (45)       -12.3 / +10.8 ps
SRAM leads             103.8 to 164.4 ps          134.6 to 152.8 ps (spread 18.2)
SRAM leads at FF       n/a                        81.7 ps least
=====================  =========================  ================================

The clock report (make top-clock-report on R14's database) passes at every corner and mode: six
sessions, worst slew 52.9 ps at SS, 49.9 ps at TT and 49.1 ps at FF.

R14's flow timing after the ECO reads setup +13.7 ps at SS, hold +23.9 ps at SS and +4.7 ps at FF.

Flat timing F8 (tests/flat/run.sh on R11 and R14, both modes, SS and FF):

==================  ================  ===============
Session             Setup WNS         Hold WNS
==================  ================  ===============
func, SS            -2.3 ps (1)       +16.8 ps
func, FF            +99.9 ps          +5.8 ps
scan_shift, SS      +1,788.4 ps       +23.8 ps
scan_shift, FF      +1,862.6 ps       +10.5 ps
==================  ================  ===============

The port-path hold misses of F7 (down to -30.4 ps at SS and -11.1 ps at FF) are gone: flat reads
+16.8 ps on core_reset_n removal and +18.4 ps on the snapshot inputs. One setup miss remains, from
tile 3 into tile 4 (forward_out_header[8] to forward_header_q[8]): flat -2.3 ps, the top's own
timing +15.3 ps. The path report shows why. The top's constraints derate cells and nets by 5% each
way, and flat timing applies the early derate to the capturing tile's own clock path (about 300 ps
at SS), while the tile's view holds that clock path inside its setup arc, which no derate touches.
The ECO's setup swaps therefore hold every path into a tile to 5 ps plus 5% of the longest clock
tree path in the tile's slow view (21.5 ps), commit 57a5957. On R14's hold database that stage
ended at +25.1 ps overall and +28.2 ps into the tiles, with 106 swaps (a trial, not routed on).

R15 to R17: both levels in one clean clone
==========================================

A clean clone of main at commit c74dab9, with build/ linked to an empty folder, built the tile
with ``make THREADS=8 tile-signoff`` (run R15). The top followed in the same clone with
``make THREADS=8 top-finish``, after the clone was fast-forwarded to the flow commits above; the
tile's flow files are the same at every one of these commits, and ``make -n`` at the final commit
has nothing to rebuild but the layout pictures. Two faults of the flow stopped or spoiled the top
on the way, and each was fixed at its cause and the stage run again from its own database:

- The global-route stage stopped with DPL-0036: one resizer buffer (wire11128) found no free site
  within the placer's default reach of 500 sites and 100 rows. That stage now legalizes with a
  reach of 100 um each way (commit 0882a40), and the stage ran again from the tree database.
- R16, the first finished top, read setup +7.2 ps in the flow and -0.4 ps in sign-off S17, on one
  path from the readout_ready port into the readout FIFO. The port budgets count from the
  register nearest the mean clock arrival, and the ECO and final stages read the constraints
  before the SPEF, so that register was chosen without parasitics; read again after the SPEF, the
  flow put the same path at -0.1 ps. Both stages now read the constraints after the SPEF
  (commit 777e1cf), and the swap stage and the final stage ran again on R16's hold database: that
  is R17. The clock-balance and hold stages before them still read the constraints before the
  SPEF; both measure clocks and register-to-register hold, and sign-off S18 found no hold miss,
  but their port paths were timed the old way.

==================  =================================  ===================================
Figure              Tile R15                            Top R17
==================  =================================  ===================================
Flow, extracted     setup +20.9 ps SS; hold +27.1 ps   setup +7.7 ps SS; hold +24.8 ps
                    SS, +6.2 ps FF                     SS, +8.4 ps FF
Global route        overflow 0                         overflow 0
Router DRC          0                                  0 (route and clock ECO)
Cells (netlist)     64,717, 53 SLVT (0.08%)            13,611, 230 SLVT (1.69%)
Clock ECO           n/a                                12 tile pads, 9 SRAM pads, 34 nets
Hold ECO            n/a                                0 buffers (none under 3 ps)
Setup ECO           n/a                                230 SLVT swaps (-25.4 to +7.7 ps)
==================  =================================  ===================================

Sign-off, each ``signoff run`` with the level's configuration:

- S15, tile R15, in the first clone (``make tile-signoff`` there, then again with ``--record``,
  since the record check failed on the wire length, 335,910 um against the recorded 327,696 um
  of R11): SIGNOFF PASS, 26 checks; the lock check did not apply there, since that clone had no
  lock folder beside it. runs/signoff.csv holds R15's figures from that run.
- S16, tile R15, in the clone moved to a folder beside the lock (``make tile-signoff``): SIGNOFF
  PASS kitale_tile, 28 checks, lock and record among them. Setup +20.9 ps, hold +8.1 ps,
  IR drop 0.156% (VDD), 28.4 mW.
- S17, top R16: the slack check failed (setup in func at SS, -0.4 ps, one endpoint); the run was
  stopped after that and its other results were not used.
- S18, top R17 (``signoff run signoff/kitale_ice.toml -j 6 --record``, 84 minutes): SIGNOFF PASS
  kitale_ice, 29 checks, lock, drc, lvs, slack (48 of 48), clocks, ir and the three goals among
  them. Setup +7.4 ps (func, SS, readout_request_group[4] into the readout), hold +10.7 ps (FF,
  a readout FIFO scan hop), removal +16.5 ps (ring_reset_n, FF), IR drop 1.31% VSS and 1.27% VDD,
  283.1 mW, port-register skew 13.9 ps against 47.05 ps. runs/signoff.csv holds its figures (the
  record check does not compare in a recording run).

Own scripts at the final commit, in the same clone:

=========================  ==========================================================
Step                       Result
=========================  ==========================================================
tile-scan-shift            SCAN PASS: 2 chains of 3,394 flops, 6,854 bits shifted out
tile-clock-report          PASS at every corner and mode, worst slew 49.2 ps at SS
tile-check-routed          15 of 15
top-clock-report           PASS at SS and TT in both modes; FAIL at FF in both modes:
                           tile pins spread 30.2 ps (target 25), 19.4 ps at SS
top-check-routed           18 of 18
top-tile-pin-slew          PASS, worst 62.5 ps at u_tile_1/forward_in_data[32] (80)
top-scan-shift             SCAN PASS: 16 chains, 55,753 flops, ring_clock 1 ns after and
                           1 ns before core_clock
flat-timing (F9)           FLAT PASS, see the table below
vt-share                   tile 0.08% (53 of 64,717), top 1.69% (230 of 13,611), limit 32%
xcheck                     XCHECK PASS
=========================  ==========================================================

Flat timing F9 (tests/flat/run.sh on R15 and R17):

==================  ================  ===============
Session             Setup WNS         Hold WNS
==================  ================  ===============
func, SS            +13.5 ps          +24.8 ps
func, FF            +92.6 ps          +8.1 ps
scan_shift, SS      +1,798.0 ps       +24.8 ps
scan_shift, FF      +1,855.3 ps       +10.7 ps
==================  ================  ===============

Top clock report on R17 (SS, func) against the specification's targets: tile pins 19.4 ps; the
tiles' registers -13.7 to +5.7 ps from M; feeder 21.2 ps, sequencer 12.7 ps, readout 13.9 ps;
channel registers 33.6 ps; port registers -7.3 / +13.9 ps; SRAM leads 128.1 to 144.6 ps (spread
16.5 ps), 84.9 to 87.5 ps at FF; worst tree-pin slew 52.1 ps at SS, 48.4 ps at FF.

The one miss is the tile pins at FF. The balance pads each tile to the latest at the slow corner
only, with whole BUFx4 buffers in front of the pin buffer. A leg's arrival is part cell delay and
part wire, and the two scale differently between the corners, so the tiles with padding came out
latest at FF (tile 4 at 328.9 ps against tile 0 at 298.7 ps). The balance now sets each tile's
padding at both corners together (commit 62d5d13, after R17): one buffer more or less at a
time per tile, while the larger of the two spreads falls, with padding that may also be taken
away. On R16's route, where R17 measured 19.4 and 30.2 ps, its plan reads 22.0 ps at SS and
17.2 ps at FF.

Trial R18 ran that clock ECO stage alone (make's 5_3_clock stage and its extraction, at six
threads) on R16's routed database, with the clock report at SS and FF in func on its extraction:
tile pins spread 22.4 ps at SS and 19.3 ps at FF, the tiles' registers -18.7 to +3.7 ps from M
at SS, SRAM leads 128.1 to 144.6 ps at SS and 84.9 to 87.5 ps at FF, worst slew 52.1 ps; both
reports pass. The trial went no further (no hold or setup ECO, no sign-off), so R17 stays the top
of record.
