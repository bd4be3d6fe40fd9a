==================================================================
Z2: make signoff from a clean checkout and an empty build folder
==================================================================

Z2 is the closure run of record: one ``make THREADS=8 signoff`` in a fresh clone of main at commit
072e67f, beside the locked limits so that the sign-off command's lock check applies, with a build
folder that started empty (a new folder under /var/cache, linked as build/). It started at
18:42:56 UTC on 2026-12-25 and ended at 22:15:47 UTC with make status 0, a wall time of
212.9 minutes (3 h 33 min).

Commit 072e67f differs from Z1's commit 515c24e in the proof step ``func-scan-in`` (new in make
signoff), the flat compare's top session (it reads the SPEF before the constraints), and comments
in the top's functional constraints. No tile input changed, and no top input changed but those
comments.

make signoff ran its three phases: the tile to its views (tile-all, 82 minutes); then the top's
build beside the tile's sign-off and checks; then the top's sign-off beside the top's checks.

=========================  ====================================================================
Step                       Result
=========================  ====================================================================
tile-all (R21)             synthesis to GDS and views, 82 minutes; see below
tile-signoff (S24)         SIGNOFF PASS kitale_tile, 27 checks passed, record recorded
tile-scan-shift            SCAN PASS: 2 chains of 3394 flops, 6854 bits shifted out as expected
tile-clock-report          PASS at SS, TT and FF in both modes
tile-check-routed          15 of 15 on the tree database and on the routed database
top-finish (R22)           synthesis to GDS and views; see below
top-signoff (S25)          SIGNOFF PASS kitale_ice, 29 checks passed, record recorded
top-clock-report           PASS at SS, TT and FF in both modes; every group target met, logs
                           the same as R20's
top-check-routed           18 of 18; longest scan hop 218.8 um (limit 230 um), chain 9
top-tile-pin-slew          SLEW PASS in both modes: worst 62.5 ps at u_tile_1/forward_in_data[32]
top-scan-shift             SCAN PASS: 16 chains, 55,753 flops, ring_clock 1 ns after and 1 ns
                           before core_clock
func-scan-in               FUNC SCAN_IN PASS: tile 0 cells read scan_in after folding; top 8,
                           all tile scan_in pins
flat-timing (F11)          FLAT PASS: func and scan_shift at SS and FF, see below
vt-share                   VT PASS: tile 0.08% (53 SLVT of 64,717 cells), top 0.75% (100 of
                           13,326), limit 32%
xcheck                     XCHECK PASS
=========================  ====================================================================

R21 and R22: the same databases as R19 and R20
==============================================

Both levels came out as in Z1. The files compared with those of Z1's clone are listed in the table
below; "same" means byte-identical.

=========================================  ==========================================================
File                                       Z2 against Z1
=========================================  ==========================================================
Tile synthesized netlist (1_synth.v)       same as R19
Tile final netlist, LEF, Liberty SS/TT/FF  same as R19
Tile GDS                                   same size; 612 bytes differ, all in the GDS records'
                                           time stamps
Top final netlist (6_final.v)              same as R20
Top SPEF                                   differs only in its *DATE line
Top GDS                                    same size; 864 bytes differ, all in the time stamps
Top flow figures, every stage              same as R20 (logs read at global route, extraction,
                                           clock ECO, hold ECO with 1 buffer, 100 SLVT swaps:
                                           -44.7 ps to +16.7 ps at SS, hold +26.3 / +4.5 ps)
=========================================  ==========================================================

The tile's sign-off S24 reads the same figures as S20 in every item of its report (the differing
entries are run times, folder names and the GDS checksum), and it wrote runs/signoff.csv's tile
rows unchanged. The records of Z1 (runs table: R19, S20, R20, S21) therefore describe R21 and R22
too: the flow's stage figures, the clock balance, the power shares and the sign-off figures.

Sign-off S25 and the record
===========================

S25 is make signoff's top-signoff step (``signoff run signoff/kitale_ice.toml -j 6 --record``),
run beside the top's own checks. It reads SIGNOFF PASS kitale_ice, 29 checks passed, with frozen,
antenna, rebuilt, faults and record not applicable. Every item of its report reads as S21's on R20
(setup +17.0 ps at SS, hold +5.1 ps at FF and +26.3 ps at SS, IR drop 1.312% VSS and 1.267% VDD,
283.1 mW, port-register skew 12.4 ps, DRC 0 on the same 407 windows, LVS clean, bench, coverage and
mutants as in S21); the entries that differ are run times, folder names, the GDS checksums and the
checksum of the top's functional constraints, whose comments changed.

Both sign-off runs wrote their figures to runs/signoff.csv (``--record``), and the file came out
byte-identical to the one committed from Z1: the clone's tree had no change after the run. The
exceptions check of S25 notes the scan_in multicycle as in need of the project's proof or
assertion; the proof is the func-scan-in step below.

Flat timing F11
===============

F11 is the flat-timing step of Z2 (tests/flat/run.sh on R21 and R22). Its sessions read as F10's
did on the same layouts:

==================  ================  ===============
Session             Setup WNS         Hold WNS
==================  ================  ===============
func, SS            +20.9 ps          +17.8 ps
func, FF            +90.3 ps          +3.1 ps
scan_shift, SS      +1,793.7 ps       +26.3 ps
scan_shift, FF      +1,853.0 ps       +9.9 ps
==================  ================  ===============

No endpoint fails in any session. The worst setup path at SS lies inside each tile
(u_context_bank.landing_q[1][7] into the store controller's write data, +20.9 ps, the tile's own
sign-off figure); the worst path from one tile into another reads +52.4 ps at SS (tile 4's readout
output into tile 3).

The flat run's top session now reads the SPEF before the constraints (commit 072e67f), so its port
references come from the extracted clock arrivals, as in the flow's ECO and final sessions and in
sign-off. Its figures on the port paths moved as listed in the table below; the flat figures are
unchanged.

===========================================  ==============  ==============  ==============
Path                                         Flat            Top, F10        Top, F11
===========================================  ==============  ==============  ==============
snapshot_data[123] into u_feeder.skid_data   +3.1 ps (FF)    +2.6 ps         +5.1 ps
[251], hold at FF
snapshot_group[3] into u_feeder.skid_group   +17.8 ps (SS)   +31.4 ps        +28.5 ps
[9], hold at SS
===========================================  ==============  ==============  ==============

The top session's +5.1 ps at FF is S25's own figure for that path. F11 prints 38 compare lines that
differ by more than its 3 ps, flat being the lower in each, in two kinds:

- Port paths: hold at SS differs by 10.7 ps (13.6 ps in F10) and setup at FF on snapshot_valid's
  paths by 5.3 to 5.4 ps, the same on every port path of a session. The port budgets count from
  the register nearest the mean clock arrival of the netlist that is timed, and the flat netlist's
  mean includes the 54,304 tile registers (record Z1, section on F10).
- Paths between a tile and its neighbour, the fold registers or the readout buffer differ by 4.1
  to 31.1 ps, from the constraints' 5% on-chip variation, which flat timing applies to the clock
  paths inside the tiles and the tiles' views hold inside their arcs. The least slack among them
  is +30.1 ps (hold at FF, u_fold.data_out[5] into tile 7).

Neither kind was traced path by path beyond the compare lines.

Proof for the scan_in multicycle
================================

The top's functional constraints give paths from the scan_in ports a second period for setup.
``make func-scan-in`` (tests/scan/func_scan_in.sh) proves on the final netlists that no register
takes a value from scan_in while scan_enable and test_mode are 0: Yosys reads each netlist with
the kit's Liberty functions (flip-flops and latches included, the clock gate as a black box),
fails on any undriven wire that a cell reads, ties both pins to 0, folds the logic by constant
propagation and ABC, and then no cell of the tile may read scan_in, while at the top scan_in may
reach only the tiles' scan_in pins, with 0 on every tile's scan_enable and test_mode pins.

==========================================  ==================================================
Input                                       Result
==========================================  ==================================================
R19 and R20 (Z1's netlists, before Z2)      FUNC SCAN_IN PASS: tile 0 cells read scan_in
                                            after folding; top 8 readers, all tile scan_in
                                            pins
R20 with u_tile_0's scan_enable pin tied    FUNC SCAN_IN FAIL: u_tile_0.scan_enable is 1
to 1 (scratch copy)
R19 with the SE pin of the first flop of    FUNC SCAN_IN FAIL: one cell still reads scan_in
chain 0 tied to 1 (scratch copy)
R21 and R22 in Z2                           FUNC SCAN_IN PASS, as on R19 and R20
==========================================  ==================================================

Constant propagation alone did not clear the tile: the scan flop's next state,
(!D & !SE) | (!D & !SI) | (SE & !SI), still names SI with SE at 0, so ABC reduces the logic
after it.

Release runs and hand-off
=========================

After Z2, main gained commit 718edfa (Z2's records, no input of a build step or a sign-off check
changed), and the clone was fast-forwarded to it. Both levels were then run with the release bars
(``signoff run signoff/NAME.toml --release --out build/signoff/release_NAME``, -j 6 for the tile
and -j 8 for the top, side by side) on Z2's build, and ``make THREADS=8 handoff`` ran beside them.

=========  ===========  ==========================================================================
Run        Level        Result
=========  ===========  ==========================================================================
S26        kitale_tile  SIGNOFF PASS kitale_tile: 28 passed (record compared, 19 of 19 figures);
                        19.3 minutes
S27        kitale_ice   SIGNOFF PASS kitale_ice: 30 passed (record compared, 21 of 21 figures);
                        53.7 minutes
Hand-off   both         built in 131 s at commit 718edfa from R21/S24 and R22/S25; the manifest
                        names that commit and both runs; the top's sign-off inputs include 9
                        hand-off files or their database, every one the same file, and the
                        tile's 3; VIEWS: 19 passed, 0 failed
=========  ===========  ==========================================================================

For release 1.2 the clone was fast-forwarded to commit c53a477, which adds the early and late
timing models of the top to the hand-off (record V1), records and documents, and changes no input
of a database build or of a sign-off check. The release bars ran again there, side by side (-j 4
for the tile, -j 8 for the top, beside two formal proof runs). The hand-off was built at commit
b0196d8, which adds the store-port proofs and documents.

=========  ===========  ==========================================================================
Run        Level        Result
=========  ===========  ==========================================================================
S28        kitale_tile  SIGNOFF PASS kitale_tile: 28 passed (record compared, 19 of 19 figures);
                        28.8 minutes
S29        kitale_ice   SIGNOFF PASS kitale_ice: 30 passed (record compared, 21 of 21 figures);
                        setup +17.0 ps, hold +5.1 ps at FF, 283.09 mW; 52.2 minutes
Hand-off   both         built in 9.7 minutes at commit b0196d8 from R21/S24 and R22/S25,
                        with the early and late models (the figures of record V1 again); the
                        manifest names that commit and both runs; the top's sign-off inputs
                        include 9 hand-off files or their database, every one the same file,
                        and the tile's 3; VIEWS: 25 passed, 0 failed
=========  ===========  ==========================================================================

D1 (record Z1) drew another 407 windows with --seed 2 on R20's GDS, which differs from R22's only
in time stamps. D2 drew a third set on R22's own GDS, in Z2's clone at commit 718edfa, beside the
sessions of runs F12 and V1 (``signoff run signoff/kitale_ice.toml --only drc --seed 3 -j 10
--out build/signoff/drc_seed3``, 37.9 minutes):

::

    PASS  drc          3 of 3 items passed, 2270 s
            note: the deck ran on 407 of the die's 2035 windows; --seed draws others
            note: 398411 markers lie in 17 rules that stock blocks break too, and are not judged

The overlap of the three draws was not counted, so together they cover at most 1,221 of the 2,035
windows.

The test command (``.ci/run``, with an empty HOME) also ran on a fresh clone of 718edfa beside S27
and passed in 601 s, and on a fresh clone of b0196d8 beside the hand-off, where it passed in 588 s.
