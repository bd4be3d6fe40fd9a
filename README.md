# Kitale-ICE

Kitale-ICE is the QR-based interference covariance estimator of a massive-MIMO baseband SoC. It
keeps the 16 x 16 Cholesky factor of the beam-space interference covariance for 64 PRB groups and
updates it from residual snapshots with complex Givens rotations in CORDIC form, one snapshot
every 21 cycles at 1.0625 GHz (50.6 M updates/s). The triangular array is folded onto eight copies
of one hardened tile (kitale_tile). The top level (kitale_ice) holds the snapshot feeder, the group
sequencer, the factor readout, the configuration ring and ten fakeram_256x128 SRAMs. The target is
ASAP7.

![routed top level of run R17: west column with the snapshot buffers and top logic, eight tiles with their factor stores](runs/images/kitale_ice_routed.png)

The placed and routed layouts of run R17 (top) and run R15 (tile) are in runs/images.

**The design is not signed off.** The specification calls it signed off when one `make signoff`
from a clean checkout gives SIGNOFF PASS at both levels and every own script passes. What was run
(runs/r14_r17_top_clock.rst; figures from the runs named, all listed in runs/runs.rst):

- Both levels were built by make in one clean clone of main: the tile (run R15) at commit c74dab9,
  the top (runs R16 and R17) as that clone was fast-forwarded to commit 777e1cf. The tile's flow
  files are the same at both commits, and at commit 777e1cf make has nothing left to rebuild. The
  steps of `make signoff` then ran in that clone, as separate make and `signoff run` calls, not as
  one `make signoff`. On the way the top's global-route stage stopped once (DPL-0036), and R16
  missed sign-off S17 by 0.4 ps on a port path that the ECO had timed before its SPEF; both were
  fixed in the flow and the stages after them ran again (R17).
- Tile R15: sign-off S16 (`make tile-signoff`) reads SIGNOFF PASS kitale_tile, 28 checks. Its
  scan shift, clock report (every corner and mode) and routed floorplan check pass.
- Top R17: sign-off S18 (`signoff run signoff/kitale_ice.toml -j 6 --record`) reads SIGNOFF PASS kitale_ice, 29 checks (lock, drc, lvs, slack 48 of 48, clocks, ir and the three goals among them; setup +7.4 ps, hold +10.7 ps at FF, IR drop 1.31%, 283.1 mW, port-register skew 13.9 ps against 47.05 ps); runs/signoff.csv holds its figures.
  The routed floorplan check (18 of 18), the tile input pin slew (worst 62.5 ps), the scan shift
  simulation, flat timing F9 (both modes, SS and FF), the SLVT share and the four-state check
  pass. The top's clock report passes at SS and TT and fails at FF in both modes: the tile clock
  pins spread 30.2 ps there against the specification's 25 ps (19.4 ps at SS).
- The clock balance now sets the tile padding at both corners. Trial R18, its clock ECO stage
  alone on R16's routed database, reads tile pins spread 22.4 ps at SS and 19.3 ps at FF, and the
  clock report passes at SS and FF in func; that change is in no signed-off run. The next step is one `make signoff` from
  a clean checkout, which rebuilds both levels with it.
- Every open item stands in signoff/pending with its figure.

RTL freeze is declared at commit 81bab48. One RTL change followed it, with its reason from run
R7's timing report: each tile's fetch strobe passes one more register in the channel (commit
7f04b1f). At freeze the tile measures 7,443 um2 of cells at floorplan (56,459 cells synthesized,
6,948.6 um2 before the scan swap), which at the 58% starting utilization gives a tile of
82.512 x 164.160 um (57.2%), and a die of 542.592 x 360.720 um (1.50:1).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile setup, SS, extracted | 941 ps, WNS >= 0 | +20.9 ps (flow and sign-off) | R15, S16 |
| Tile hold, SS and FF | >= 0 | +27.1 ps SS, +6.2 ps FF (flow); +8.1 ps at FF in sign-off | R15, S16 |
| Top setup, SS, extracted | WNS >= 0 | +7.7 ps (flow's report after the ECO); +7.4 ps in sign-off | R17, S18 |
| Top hold, SS and FF | >= 0 | +24.8 ps, +8.4 ps (flow's report); +10.7 ps at FF (+24.8 ps at SS) in sign-off | R17, S18 |
| Flat timing, both levels | no negative slack | setup +13.5 ps SS, +92.6 ps FF; hold +24.8 ps SS, +8.1 ps FF (func); scan_shift hold +24.8 / +10.7 ps (pass) | F9 |
| Clock slew, every tree pin, every corner | 60 ps | tile 49.2 ps at SS; top 52.1 ps at SS | R15, R17 |
| Top clock balance (specification section 10.2) | group targets | all met at SS and TT; at FF the tile pins spread 30.2 ps against 25 (fail) | R17 |
| Tile input pin slew | 80 ps at SS | 62.5 ps worst | R17 |
| Scan hop | 230 um | 218.8 um | R17 |
| Snapshot interval | at most 21 cycles | 21 | bench in CI |
| Sustained rate | at least 49.2 M/s | 50.6 M/s at 941 ps | bench in CI |
| Group switch cost | at most 21 cycles | 21 | bench in CI |
| Diagonal recursion | at most 20 cycles | 20 (tile assertion holds it) | B1 |
| Tile size | about 25,000 cells (estimate) | 56,459 synthesized, 64,717 in the routed netlist | R15 |
| Tile outline, 58% start | about 60 x 120 um (estimate) | 82.5 x 164.2 um (13,545 um2 against the 13,546 goal) | R15, S16 |
| Die outline | about 3:2, 195,724 um2 goal | 542.6 x 360.7 um | R17 |
| SLVT share | at most 32% of cells | tile 0.08% (53 of 64,717), top 1.69% (230 of 13,611) | R15, R17 |
| Tile IR drop | 0.3% | 0.156% at 28.4 mW | S16 |
| Top IR drop | 1.7% | 1.31% VSS, 1.27% VDD (9.2 mV) at 283.1 mW | S18 |
| Readouts bit-exact with the model | every word | every word of every bench run | bench in CI |
| Coverage | 90% lines and branches | top 99.3% / 99.0%, tile 99.3% / 99.1% | CI |
| Mutants | 26 of 30, 14 of 20 | top 28/30, 19/20; tile 27/30, 20/20 (run U2) | CI |

The top's IR drop and power, and its timing on SRAM paths, rest on the SRAM's typical-only model
and are estimates.

## Status

| Item | State |
|---|---|
| Specification, interface, integration notes, design review, release notes | written (doc/) |
| Reference model and its accuracy test | passes (model/test_model.py) |
| RTL and testbench, both levels | frozen at 81bab48, one change since (7f04b1f); every bench run passes at both levels, including the clock-gate idle check and the k_in_flight run |
| Tile R15: GDS, views, sign-off S16 | SIGNOFF PASS, 28 checks; clock report, routed floorplan check, scan shift pass |
| Top R17: GDS, ECO | done, runs/r14_r17_top_clock.rst |
| Top sign-off S18 on R17 | SIGNOFF PASS, 29 checks (runs/r14_r17_top_clock.rst) |
| Top floorplan check, tile pin slew, SLVT share, scan shift, four-state check | pass on R17 |
| Top clock report | passes at SS and TT, fails at FF on the tile pin spread (pending row top_clock_report) |
| Flat timing F9 (R15 with R17) | passes in both modes at SS and FF |
| `make signoff` from a clean checkout | its steps ran in one clean clone as separate calls (above); not yet as one run |
| Hand-off (`make handoff`) | built in that clone at commit 9e48bc3 from R15/S16 and R17/S18; all 19 views read back |
| RTL freeze | declared at 81bab48 |

Every open item stands in signoff/pending with its figure, including the project's own scripts
that are missing or failing (keys without a colon).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command on the RTL and
bench of both levels, the tile flow through global placement with its checks, the early
constraint checks of both levels, and the floorplan checks.

| Command | What it does |
|---|---|
| `make ci` | the checks above (about 11 minutes on 15 cores) |
| `make signoff` | both levels to GDS, the sign-off command at each level, the project's own scripts (hours; the runs of record R15 and R17 ran its steps one by one, see above) |
| `make tile-all` | tile synthesis to GDS and views, under build/kitale_tile |
| `make top-finish` | top synthesis to GDS, under build/kitale_ice |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels, the slice placement script and the model under build/handoff, with a manifest; stops on a changed tree, and reads every view back (`make handoff-check` alone) |
| `make tile-scan-shift`, `make top-scan-shift` | shift simulation through every scan chain of the final netlists |
| `make flat-timing` | the top timed flat through both levels' netlists and SPEF, in both modes at SS and FF, with the top's own timing of the worst paths beside it |
| `make tile-clock-report`, `make top-clock-report` | skew, insertion delay (by register group at the top) and tree-pin slew at every corner and mode |
| `make top-tile-pin-slew` | transition at every tile input pin of the routed top, SS, func and scan_shift |
| `python3 model/test_model.py` | reference model against double precision |
| `python3 model/gen_cases.py` | regenerates tests/cases from the model |
| `make -f tests/unit/Makefile` | datapath unit testbenches |
| `sh tests/unit/tile_run.sh model` | tile smoke testbench against the model |
| `sh tests/xcheck/run.sh` | four-state reset check (Icarus Verilog) |
| `make mutant-proofs` | SBY proofs that two mutant survivors change no output |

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
