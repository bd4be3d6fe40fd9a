# Kitale-ICE

Kitale-ICE is the QR-based interference covariance estimator of a massive-MIMO baseband SoC. It
keeps the 16 x 16 Cholesky factor of the beam-space interference covariance for 64 PRB groups and
updates it from residual snapshots with complex Givens rotations in CORDIC form, one snapshot
every 21 cycles at 1.0625 GHz (50.6 M updates/s). The triangular array is folded onto eight copies
of one hardened tile (kitale_tile). The top level (kitale_ice) holds the snapshot feeder, the group
sequencer, the factor readout, the configuration ring and ten fakeram_256x128 SRAMs. The target is
ASAP7.

![placed tile](runs/images/kitale_tile_placed.png)

The design is **not signed off**. Both levels are placed at full size; the clock tree, routing,
GDS and the full sign-off run are open. The figures below come from commit 788755a unless a run
names another.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS setup | 941 ps, WNS >= 0 | tile placed: WNS +6.0 ps, TNS 0 (ideal clock) | T2 |
| Snapshot interval | at most 21 cycles | 21 | B1 |
| Sustained rate | at least 49.2 M/s | 50.6 M/s | B1 |
| Group switch cost | at most 21 cycles | 21 | B1 |
| Diagonal recursion | at most 20 cycles | 20 (by construction, tile assertion) | B1 |
| Tile size | about 25,000 cells (estimate) | 56,281 cells, 7,429 um2, 82.5 x 164.2 um | T2 |
| Starting utilization, tile | 58% | 57.1% | T2 |
| Slice sites | within 1 um | 3,843 registers, worst 0.000 um (placed) | T2 |
| SLVT share | at most 32% | 0% (LVT only) | T2 |
| Readouts bit-exact with the model | every word | every word of nine runs | B1 |
| Static IR drop | 0.3% tile, 1.7% top | not run | |
| Setup/hold uncertainty | 28 / 8 ps | in every SDC | |

## Status

| Item | State |
|---|---|
| Specification, interface, design review | written (doc/) |
| Reference model and its accuracy test | passes (model/test_model.py) |
| RTL, both levels | complete; bench passes at both levels |
| Mutants, coverage | pass their bars; survivors listed in runs/ |
| Tile flow | through detailed placement |
| Top flow | through detailed placement, timing open |
| Scan stitching, clock tree, routing, GDS, views | open |
| Full sign-off | not run |

Open items stand in signoff/pending and tb/pending with their figures.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command on the RTL and
bench of both levels, the tile flow through global placement with its checks, the early
constraint checks of both levels, and the floorplan checks.

| Command | What it does |
|---|---|
| `make ci` | the checks above (about 30 minutes on 15 cores) |
| `make tile-place` | tile synthesis through detailed placement, under build/kitale_tile |
| `make top-place` | top synthesis through detailed placement, under build/kitale_ice |
| `python3 model/test_model.py` | reference model against double precision |
| `python3 model/gen_cases.py` | regenerates tests/cases from the model |
| `make -f tests/unit/Makefile` | datapath unit testbenches |
| `sh tests/unit/tile_run.sh model` | tile smoke testbench against the model |
| `sh tests/xcheck/run.sh` | four-state reset check (Icarus Verilog) |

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
