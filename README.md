# Kitale-ICE

Kitale-ICE is the QR-based interference covariance estimator of a massive-MIMO baseband SoC. It
keeps the 16 x 16 Cholesky factor of the beam-space interference covariance for 64 PRB groups and
updates it from residual snapshots with complex Givens rotations in CORDIC form, one snapshot
every 21 cycles at 1.0625 GHz (50.6 M updates/s). The triangular array is folded onto eight copies
of one hardened tile (kitale_tile). The top level (kitale_ice) holds the snapshot feeder, the group
sequencer, the factor readout, the configuration ring and ten fakeram_256x128 SRAMs. The target is
ASAP7.

![routed top level of run R25: west column with the snapshot buffers and top logic, eight tiles with their factor stores](runs/images/kitale_ice_routed.png)

The placed and routed layouts of run R25 (top) and run R19 (tile; R21 and R23 are the same
layout) are in runs/images.

**Sign-off status: signed off.** The closure run Z4, one `make THREADS=8 signoff` at commit
0348554, ended with status 0 in 141.7 minutes: both levels read SIGNOFF PASS from the sign-off
command (kitale_tile S32, 27 checks; kitale_ice S33, 29 checks) and every one of the
project's own scripts passes. Z4 ran in the main checkout with a new build folder whose tile
(run R23) had been built by `make THREADS=8 tile-all` from the same tile inputs, so it began with
its second phase; it is not a run from an empty build folder. The only item left in
signoff/pending is the list of six mutant survivors (mutant_survivors), whose bars pass at both
levels.

Z4 follows an RTL change at the top level (commit bc00cfb, record B2): the status handshake of
the configuration crossing now runs through a compute reset, and a readout request that has
waited 1,344 cycles is taken even when beat 3 of a snapshot of its group is the next beat, with
snapshot_ready low in that cycle. kitale_tile is unchanged. The top was laid out again (R25, with
a new ECO stage that takes the buffers of detoured tile links out, commit 0348554) and both levels
were signed off again. The records are runs/b2_status_forced_take.rst and
runs/z3_z4_make_signoff.rst.

All figures below come from Z4 (tile R23, sign-off S32; top R25, sign-off S33; flat timing F13),
except where a run is named. R23 reads as R21 in every flow and sign-off figure, so the tile's
earlier records (Z1: R19, S20) describe it too. Release 1.3 (tag 1.3) hands over R23 and R25: the
release bars (`--release`) pass on both (S34, tile, 28 checks; S35, top, 30 checks; both compared
with the record), `make handoff` built the hand-off at commit bac9973 with every view read back
(25 of 25), and the top's early and late models were rebuilt on R25 (run V2). The record is
runs/z5_release_1_3.rst. Release 1.2 (tag 1.2, commit b879ab1) carries the layouts from before the
RTL change (R21, R22). Z5, one `make THREADS=8 signoff` in a clean clone of 6bb0cf8 with an empty build folder, rebuilt R23 and R25 with identical netlists, DEF, SPEF and tile views (R26, R27), passed the tile's sign-off (S36) and every own script, and was stopped during the top's sign-off after 347 minutes. Z6, one `make THREADS=8 signoff` in a clean clone of 2f48d36 beside the locked limits with an empty build folder, did the same again (R28, R29; GDS differing from R23's and R25's in dates alone), passed the tile's sign-off (S38, lock included) and every own script (flat timing F15 as F13), and was stopped 67 minutes into the top's sign-off (S39), every check that had reported having passed. The record is runs/z6_make_signoff.rst.

- Tile R23: setup +20.9 ps at SS, hold +8.1 ps at FF in sign-off S32 (27 checks passed); IR drop
  0.156% VDD and 0.136% VSS at 28.35 mW. The tile's scan shift, clock report (every corner and
  mode) and routed slice check pass.
- Top R25: sign-off S33 (`signoff run signoff/kitale_ice.toml -j 6 --record`, inside make
  signoff) reads SIGNOFF PASS kitale_ice, 29 checks passed and its figures recorded in
  runs/signoff.csv: setup +6.6 ps at SS, hold +7.1 ps at FF (+17.3 ps at SS), IR drop 1.31% (9.2 mV, the worse rail) at 283.3 mW, port-register skew 38.0 ps against 47.05 ps, DRC 0 on the sampled windows, LVS (metal traced to pins) clean, coverage 99.3% of lines and 99.0% of branches, mutants 28 of 30 and 19 of 20. The flow closed setup with 173 SLVT swaps after routing (-82.4 ps to
  -29.7 ps on tile 4's links into tile 3) and the link ECO (9 buffers of a detour taken out, +6.8
  ps), and hold with one buffer.
- The project's own scripts all pass in Z4: both scan shift simulations, both clock reports
  (every corner and mode; the top's every group target of specification section 10.2), the routed
  floorplan and slice checks, the tile input pin slew (worst 61.2 ps against 80 ps), the proof that
  func mode reads no scan input (for the scan_in multicycle), flat timing F13 (both modes at SS and
  FF), the SLVT share and the four-state check.
- The timing models that OpenROAD writes leave out the 5% on-chip variation and hold one
  clock-to-output table, the late arrival, so the hand-off adds an early and a late model of
  kitale_ice at each corner (integration notes, section 9.4). On R25 (run V2) the written models
  are optimistic by up to 59.6 ps in checks and 108.9 ps on an early output at SS, and the early
  and late models read back within 0.01 ps.

RTL freeze is declared at commit 81bab48. One RTL change followed it, with its reason from run
R7's timing report: each tile's fetch strobe passes one more register in the channel (commit
7f04b1f). At freeze the tile measures 7,443 um2 of cells at floorplan (56,459 cells synthesized,
6,948.6 um2 before the scan swap), which at the 58% starting utilization gives a tile of
82.512 x 164.160 um (57.2%), and a die of 542.592 x 360.720 um (1.50:1).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile setup, SS, extracted | 941 ps, WNS >= 0 | +20.9 ps (flow and sign-off) | R23, S32 |
| Tile hold, SS and FF | >= 0 | +27.1 ps SS, +8.1 ps FF in sign-off | S32 |
| Top setup, SS, extracted | WNS >= 0 | +6.8 ps in the flow after the ECOs; +6.6 ps in sign-off | R25, S33 |
| Top hold, SS and FF | >= 0 | +17.3 ps, +4.8 ps in the flow; +17.3 ps at SS, +7.1 ps at FF in sign-off | R25, S33 |
| Flat timing, both levels | no negative slack | setup +1.1 ps SS, +100.4 ps FF; hold +15.3 ps SS, +7.3 ps FF (func); scan_shift hold +18.9 / +7.3 ps | F13 |
| Clock slew, every tree pin, every corner | 60 ps | tile 49.2 ps at SS; top 56.7 ps at SS | R23, R25 |
| Top clock balance (specification section 10.2) | group targets | every target met at SS, TT and FF in both modes; tile pins 21.4 / 13.5 / 18.6 ps against 25; SRAM lead at FF 83.4 ps least against 65 | R25 |
| Port-register skew (sign-off) | 47.05 ps | 38.0 ps | S33 |
| Tile input pin slew | 80 ps at SS | 61.2 ps worst | R25 |
| Scan hop | 230 um | 215.8 um | R25 |
| Snapshot interval | at most 21 cycles | 21 | S33 bench |
| Sustained rate | at least 49.2 M/s | 50.6 M/s at 941 ps | S33 bench |
| Group switch cost | at most 21 cycles | 21 | S33 bench |
| Diagonal recursion | at most 20 cycles | 20 (tile assertion holds it) | B1, every bench run |
| Tile size | about 25,000 cells (estimate) | 56,459 synthesized, 64,717 in the routed netlist | R23 |
| Tile outline, 58% start | about 60 x 120 um (estimate) | 82.5 x 164.2 um (13,545 um2 against the 13,546 goal) | R23, S32 |
| Die outline | about 3:2, 195,724 um2 goal | 542.6 x 360.7 um (195,724 um2) | R25, S33 |
| SLVT share | at most 32% of cells | tile 0.08% (53 of 64,717), top 1.19% (164 of 13,774) | R23, R25 |
| Tile IR drop | 0.3% | 0.156% VDD, 0.136% VSS at 28.35 mW | S32 |
| Top IR drop | 1.7% | 1.31% (9.2 mV) at 283.3 mW | S33 |
| Readouts bit-exact with the model | every word | every word of every bench run | S32, S33, CI |
| Coverage | 90% lines and branches | top 99.3% / 99.0%, tile 99.3% / 99.1% | S32, S33 |
| Mutants | 85% of 30, 70% of 20 | top 28/30, 19/20; tile 27/30, 20/20 | S32, S33 |

The top's IR drop and power, and its timing on SRAM paths, rest on the SRAM's typical-only model
and are estimates.

## Status

| Item | State |
|---|---|
| Specification, interface, integration notes, design review, release notes | written (doc/); the layout figures of the specification (sections 11 and 12), the integration notes and the release notes come from Z4 (R23/S32, R25/S33) and V2; the design review cites the runs of its time; the interface describes the RTL of bc00cfb |
| Reference model and its accuracy test | passes (model/test_model.py) |
| RTL and testbench, both levels | frozen at 81bab48; changed since at the top by 7f04b1f (fetch register) and bc00cfb (status crossing, forced readout take, two bench runs); every bench run passes at both levels |
| `make signoff` | Z4 at 0348554: status 0 in 141.7 minutes, SIGNOFF PASS at both levels, every own script passes; its tile came from `make tile-all` in the same build folder (Z2 at 072e67f, before the change, ran from an empty build folder); Z5 at 6bb0cf8 from an empty build folder rebuilt the same layouts and passed every step but the top's sign-off, which was stopped before its DRC ended; Z6 at 2f48d36 from an empty build folder, beside the locked limits, did the same again: tile and top rebuilt byte for byte but for dates, S38 SIGNOFF PASS, every own script passes; the top's sign-off S39 was stopped after 67 minutes, before its DRC ended |
| Tile R23: GDS, views, sign-off S32 | SIGNOFF PASS (S32, 27 checks) |
| Top R25: GDS, sign-off S33 | SIGNOFF PASS (S33, 29 checks) |
| Release bars | S34 (tile, R23) SIGNOFF PASS, 28 checks, and S35 (top, R25) SIGNOFF PASS, 30 checks, at 6bb0cf8 on Z4's build, record compared (19 of 19 and 21 of 21 figures) |
| Own scripts (scan shift, clock reports, floorplan and slice checks, pin slew, func-mode scan_in proof, flat timing F13, SLVT share, four-state check) | all pass in Z4 |
| More DRC draws on the top (D3, D4) | on R25: 0 violations on each further 407 of the 2,035 windows (--seed 2 and 3), as D1 and D2 on R20 and R22; the overlap of the draws was not counted |
| Store-port proofs (`make mutant-proofs`) | on the whole tile at every tile index: no flush meets an open writeback, no prefetch is cut, every bank read finds its prefetch complete; specification section 6.3 corrected after them (design review C19) |
| Chip-level timing models (V2) | early and late models of kitale_ice at SS, TT and FF with the block's on-chip variation, on R25; every clocked figure read back within 0.01 ps |
| Hand-off (`make handoff`) | built at commit bac9973 from R23/S32 and R25/S33 (release 1.3): 25 of 25 views read back, every sign-off input among them the same file |
| RTL freeze | declared at 81bab48 |
| Status crossing and forced take (B2) | two bench runs that fail on the RTL before bc00cfb and pass on it |

Open items (signoff/pending, with its figure):

- mutant_survivors: six survivors over both levels, each with its proof or reason in
  runs/u2_mutants.rst. Three are proved to change no output, and one more is proved to cut no
  prefetch but may let the store port serve a waiting flush or readout up to 2 cycles sooner,
  which is not proved harmless. The mutants' bars pass at both levels (S32, S33).

The top's SRAM paths, SRAM clock leads, power and IR drop rest on the SRAM's typical-only model
and are estimates. The least setup slack in flat timing is +1.1 ps at SS, on the link from
tile 3's forward header output into tile 4 (F13).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command on the RTL and
bench of both levels, the tile flow through global placement with its checks, the early
constraint checks of both levels, and the floorplan checks.

| Command | What it does |
|---|---|
| `make ci` | the checks above (19.2 minutes for `.ci/run` on a fresh clone of f2de518, 15 cores, with an empty HOME) |
| `make THREADS=8 signoff` | both levels to GDS, the sign-off command at each level (recording runs/signoff.csv), the project's own scripts, in three phases; fails if any step fails (Z2: 212.9 minutes (3 h 33 min) from an empty build folder) |
| `make tile-all` | tile synthesis to GDS and views, under build/kitale_tile |
| `make top-finish` | top synthesis to GDS, under build/kitale_ice |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels, the top's early and late timing models, the slice placement script and the model under build/handoff, with a manifest; stops on a changed tree, and reads every view back (`make handoff-check` alone) |
| `make view-margins` | the top's written timing models against their own sessions at each corner, and its early and late models, read back at chip level |
| `make tile-scan-shift`, `make top-scan-shift` | shift simulation through every scan chain of the final netlists |
| `make func-scan-in` | proof on the final netlists that func mode (scan_enable and test_mode at 0) reads no scan input, for the scan_in multicycle of the functional constraints |
| `make flat-timing` | the top timed flat through both levels' netlists and SPEF, in both modes at SS and FF, with the top's own timing of the worst paths beside it |
| `make tile-clock-report`, `make top-clock-report` | skew, insertion delay (by register group at the top) and tree-pin slew at every corner and mode |
| `make top-tile-pin-slew` | transition at every tile input pin of the routed top, SS, func and scan_shift |
| `python3 model/test_model.py` | reference model against double precision |
| `python3 model/gen_cases.py` | regenerates tests/cases from the model |
| `make -f tests/unit/Makefile` | datapath unit testbenches |
| `sh tests/unit/tile_run.sh model` | tile smoke testbench against the model |
| `sh tests/xcheck/run.sh` | four-state reset check (Icarus Verilog) |
| `make mutant-proofs` | SBY proofs behind four mutant survivors, the store-port ones on the whole tile for every tile index |

The tools needed are the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts ($FLOW_HOME) with the ASAP7 platform, Yosys with read_slang, Verilator,
Icarus Verilog and Python 3.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/tile, rtl/top | RTL of the two levels |
| model/ | bit-exact reference model, its test, the case generator |
| tb/ | top-level testbench, SRAM overwrite model, clock gate model |
| tests/ | generated cases, unit benches, four-state check, floorplan checks |
| constraints/ | SDC per level and mode |
| flow/ | synthesis settings and the project's Tcl stages |
| designs/, signoff/ | sign-off configuration and locked limits |
| runs/ | table of runs, run records, layout pictures |
