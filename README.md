# Kitale-ICE

Kitale-ICE is the QR-based interference covariance estimator of a massive-MIMO baseband SoC. It
keeps the 16 x 16 Cholesky factor of the beam-space interference covariance for 64 PRB groups and
updates it from residual snapshots with complex Givens rotations in CORDIC form, one snapshot
every 21 cycles at 1.0625 GHz (50.6 M updates/s). The triangular array is folded onto eight copies
of one hardened tile (kitale_tile). The top level (kitale_ice) holds the snapshot feeder, the group
sequencer, the factor readout, the configuration ring and ten fakeram_256x128 SRAMs. The target is
ASAP7.

![routed top level of run R20: west column with the snapshot buffers and top logic, eight tiles with their factor stores](runs/images/kitale_ice_routed.png)

The placed and routed layouts of run R20 (top) and run R19 (tile), the same layouts as Z2's R22 and
R21, are in runs/images.

**Sign-off status: signed off.** The closure run Z2, one `make THREADS=8 signoff` in a clean
checkout of commit 072e67f with an empty build folder, ended with status 0 in 212.9 minutes (3 h 33 min):
both levels read SIGNOFF PASS from the sign-off command (kitale_tile S24, 27 checks; kitale_ice S25,
29 checks) and every one of the project's own scripts passes. The only item left in
signoff/pending is the list of six mutant survivors (mutant_survivors), whose bars pass at both
levels.

All figures below come from Z2, recorded in runs/z2_make_signoff.rst: tile run R21, tile sign-off
S24, top run R22, top sign-off S25, flat timing F11. R21 and R22 are byte-identical in their
netlists, views and SPEF to runs R19 and R20 of the earlier closure run Z1 (commit 515c24e,
runs/z1_make_signoff.rst), and S24 and S25 read the same figures as S20 and S21, so Z1's records
of the flow's stages, the clock balance, the power shares and the second DRC draw (D1) describe the
same layouts. Release 1.2 is the commit that carries this README, tagged 1.2. It adds to 072e67f
records, documents, the hand-off's default run names, early and late timing models of the top for
chip-level timing (run V1) and proofs for two mutant survivors, and it changes no input of a
database build or of a sign-off check. Release 1.1 (commit 9eb2763) carried the same layouts and
figures without those models, and release 1.0 (commit 7f880d6) the same layouts from Z1, which had
begun with a tile built earlier in its clone.

- Tile R21: 82 minutes from synthesis to views. Sign-off S24 reads SIGNOFF PASS kitale_tile, 27
  checks passed, figures recorded; setup +20.9 ps at SS, hold +8.1 ps at FF, IR drop 0.156% VDD
  and 0.136% VSS at 28.35 mW. The tile's scan shift, clock report (every corner and mode) and
  routed slice check pass.
- Top R22: sign-off S25 (`signoff run signoff/kitale_ice.toml -j 6 --record`, inside make signoff)
  reads SIGNOFF PASS kitale_ice, 29 checks passed and its figures recorded in runs/signoff.csv:
  setup +17.0 ps at SS, hold +5.1 ps at FF (+26.3 ps at SS), IR drop 1.31% VSS and 1.27% VDD at
  283.1 mW, port-register skew 12.4 ps in func against 47.05 ps, DRC 0 on 407 sampled windows, LVS
  (metal traced to pins) clean. The flow closed setup with 100 SLVT swaps after routing (-44.7 ps
  to +16.7 ps on snapshot_valid's paths into the feeder) and hold with one buffer.
- The project's own scripts all pass in Z2: both scan shift simulations, both clock reports
  (every corner and mode; the top's every group target of specification section 10.2), the routed
  floorplan and slice checks, the tile input pin slew (worst 62.5 ps against 80 ps), the proof that
  func mode reads no scan input (for the scan_in multicycle), flat timing F11 (both modes at SS and
  FF), the SLVT share and the four-state check.
- The release bars (`signoff run ... --release`, each in its own output folder, on Z2's build at
  commit c53a477, which adds to 072e67f no input of a database build or of a sign-off check) pass
  at both levels: S28 reads SIGNOFF PASS kitale_tile, 28 checks, and S29 SIGNOFF PASS kitale_ice,
  30 checks, each comparing its figures with runs/signoff.csv (19 of 19 in the tile, 21 of 21 at
  the top). The hand-off (`make THREADS=8 handoff`) was built at b0196d8 from R21/S24 and
  R22/S25, and all 25 views read back, the top's early and late timing models among them. The
  test command (`.ci/run`, empty HOME) passed on a fresh clone of b0196d8 in 588 s.
- The timing models that OpenROAD writes leave out the 5% on-chip variation and hold one
  clock-to-output table, the late arrival. Against their own sessions the top's models were
  optimistic at chip level by up to 60.1 ps in checks and 116.0 ps on an early output at SS (run
  V1), so the hand-off adds an early and a late model of kitale_ice at each corner, whose every
  clocked figure reads back within 0.00 ps of the session (integration notes, section 9.4).

RTL freeze is declared at commit 81bab48. One RTL change followed it, with its reason from run
R7's timing report: each tile's fetch strobe passes one more register in the channel (commit
7f04b1f). At freeze the tile measures 7,443 um2 of cells at floorplan (56,459 cells synthesized,
6,948.6 um2 before the scan swap), which at the 58% starting utilization gives a tile of
82.512 x 164.160 um (57.2%), and a die of 542.592 x 360.720 um (1.50:1).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile setup, SS, extracted | 941 ps, WNS >= 0 | +20.9 ps (flow and sign-off) | R21, S24 |
| Tile hold, SS and FF | >= 0 | +27.1 ps SS, +8.1 ps FF in sign-off | S24 |
| Top setup, SS, extracted | WNS >= 0 | +16.7 ps in the flow after the ECO; +17.0 ps in sign-off | R22, S25 |
| Top hold, SS and FF | >= 0 | +26.3 ps, +4.5 ps in the flow; +26.3 ps at SS, +5.1 ps at FF in sign-off | R22, S25 |
| Flat timing, both levels | no negative slack | setup +20.9 ps SS, +90.3 ps FF; hold +17.8 ps SS, +3.1 ps FF (func); scan_shift hold +26.3 / +9.9 ps | F11 |
| Clock slew, every tree pin, every corner | 60 ps | tile 49.2 ps at SS; top 49.4 ps at SS | R21, R22 |
| Top clock balance (specification section 10.2) | group targets | every target met at SS, TT and FF in both modes; tile pins 19.2 / 9.8 / 16.2 ps against 25; SRAM lead at FF 73.0 ps least against 65 | R22 |
| Port-register skew (sign-off) | 47.05 ps | 12.4 ps at SS in func (core_clock, 949 registers) | S25 |
| Tile input pin slew | 80 ps at SS | 62.5 ps worst | R22 |
| Scan hop | 230 um | 218.8 um | R22 |
| Snapshot interval | at most 21 cycles | 21 | S25 bench |
| Sustained rate | at least 49.2 M/s | 50.6 M/s at 941 ps | S25 bench |
| Group switch cost | at most 21 cycles | 21 | S25 bench |
| Diagonal recursion | at most 20 cycles | 20 (tile assertion holds it) | B1, every bench run |
| Tile size | about 25,000 cells (estimate) | 56,459 synthesized, 64,717 in the routed netlist | R21 |
| Tile outline, 58% start | about 60 x 120 um (estimate) | 82.5 x 164.2 um (13,545 um2 against the 13,546 goal) | R21, S24 |
| Die outline | about 3:2, 195,724 um2 goal | 542.6 x 360.7 um (195,724 um2) | R22, S25 |
| SLVT share | at most 32% of cells | tile 0.08% (53 of 64,717), top 0.75% (100 of 13,326) | R21, R22 |
| Tile IR drop | 0.3% | 0.156% VDD, 0.136% VSS at 28.35 mW | S24 |
| Top IR drop | 1.7% | 1.31% VSS, 1.27% VDD (9.2 mV) at 283.1 mW | S25 |
| Readouts bit-exact with the model | every word | every word of every bench run | S24, S25, CI |
| Coverage | 90% lines and branches | top 99.3% / 99.0%, tile 99.3% / 99.1% | S24, S25 |
| Mutants | 85% of 30, 70% of 20 | top 28/30, 19/20; tile 27/30, 20/20 | S24, S25 |

The top's IR drop and power, and its timing on SRAM paths, rest on the SRAM's typical-only model
and are estimates.

## Status

| Item | State |
|---|---|
| Specification, interface, integration notes, design review, release notes | written (doc/); figures from Z1's runs R19/S20 and R20/S21, whose layouts and figures Z2 reproduced |
| Reference model and its accuracy test | passes (model/test_model.py) |
| RTL and testbench, both levels | frozen at 81bab48, one change since (7f04b1f); every bench run passes at both levels |
| `make signoff` from a clean checkout | Z2 at 072e67f from an empty build folder: status 0 in 212.9 minutes (3 h 33 min), SIGNOFF PASS at both levels, every own script passes |
| Tile R21: GDS, views, sign-off S24 | SIGNOFF PASS (S24, 27 checks) |
| Top R22: GDS, sign-off S25 | SIGNOFF PASS (S25, 29 checks) |
| Release bars | S28 (tile): SIGNOFF PASS, 28 checks; S29 (top): SIGNOFF PASS, 30 checks; both at c53a477 on Z2's build (release 1.1: S26, S27 at 718edfa) |
| Own scripts (scan shift, clock reports, floorplan and slice checks, pin slew, func-mode scan_in proof, flat timing F11, SLVT share, four-state check) | all pass in Z2 |
| More DRC draws on the top (D1, D2) | `--only drc --seed 2` on R20's GDS (R22's differs only in time stamps) and `--seed 3` on R22's: 0 violations on each further 407 of the 2,035 windows |
| Store-port proofs (`make mutant-proofs`) | on the whole tile at every tile index: no flush meets an open writeback, no prefetch is cut, every bank read finds its prefetch complete; specification section 6.3 corrected after them (design review C19) |
| Chip-level timing models (V1) | early and late models of kitale_ice at SS, TT and FF with the block's on-chip variation; every clocked figure reads back within 0.00 ps |
| Hand-off (`make handoff`) | built at commit b0196d8 in Z2's clone from R21/S24 and R22/S25; the top's sign-off inputs are the handed-off tile files; all 25 views read back |
| RTL freeze | declared at 81bab48 |

Open items (signoff/pending, with its figure):

- mutant_survivors: six survivors over both levels, each with its proof or reason in
  runs/u2_mutants.rst. Three are proved to change no output, and one more is proved to cut no
  prefetch but may let the store port serve a waiting flush or readout up to 2 cycles sooner,
  which is not proved harmless. The mutants' bars pass at both levels (S24, S25).

The top's SRAM paths, SRAM clock leads, power and IR drop rest on the SRAM's typical-only model
and are estimates. The top's least hold slack is +5.1 ps at FF, on the snapshot input ports.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command on the RTL and
bench of both levels, the tile flow through global placement with its checks, the early
constraint checks of both levels, and the floorplan checks.

| Command | What it does |
|---|---|
| `make ci` | the checks above (about 11 minutes on 15 cores) |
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
