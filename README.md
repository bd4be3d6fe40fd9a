# Kitale-ICE

Kitale-ICE is the QR-based interference covariance estimator of a massive-MIMO baseband SoC. It
keeps the 16 x 16 Cholesky factor of the beam-space interference covariance for 64 PRB groups and
updates it from residual snapshots with complex Givens rotations in CORDIC form, one snapshot
every 21 cycles at 1.0625 GHz (50.6 M updates/s). The triangular array is folded onto eight copies
of one hardened tile (kitale_tile). The top level (kitale_ice) holds the snapshot feeder, the group
sequencer, the factor readout, the configuration ring and ten fakeram_256x128 SRAMs. The target is
ASAP7.

![placed top level: west column with the snapshot buffers and top logic, eight tiles with their factor stores](runs/images/kitale_ice_placed.png)

The design is **not signed off**. Both levels are routed to GDS at full size. The tile passes 24
checks of the sign-off command and fails electrical (scan-enable slew), IR drop and record. The top is routed but misses timing and its full run did not finish.
The figures below come from commit 3569e40 and the runs that the table names (runs/runs.rst).
RTL freeze is not declared.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile setup, SS, extracted | 941 ps, WNS >= 0 | +29.6 ps | R3 |
| Tile hold, SS and FF | >= 0 | +31.2 ps, +9.3 ps | R3 |
| Top setup, SS, extracted | WNS >= 0 | -231.1 ps (open) | R1 |
| Top hold, FF | >= 0 | -36.2 ps (open) | R1 |
| Snapshot interval | at most 21 cycles | 21 | B1 |
| Sustained rate | at least 49.2 M/s | 50.6 M/s at 941 ps | B1 |
| Group switch cost | at most 21 cycles | 21 | B1 |
| Diagonal recursion | at most 20 cycles | 20 (tile assertion holds it) | B1 |
| Tile size | about 25,000 cells (estimate) | 56,281 synthesized, 63,836 routed | T2, R3 |
| Tile outline, 58% start | about 60 x 120 um (estimate) | 82.5 x 164.2 um, 57.1% | T2 |
| Die outline | about 3:2 | 542.6 x 360.7 um | P1 |
| Slice sites | within 1 um | 3,843 registers, worst 0.000 um (placed, clock tree) | T2, R3 |
| SLVT share | at most 32% of cells | tile 0.15% (96 cells), top 0% | R3 |
| Tile IR drop | 0.3% | 0.349% VDD, 0.369% VSS at 28.0 mW (open) | R3 |
| Top IR drop | 1.7% | not run | |
| Readouts bit-exact with the model | every word | every word of nine runs | B1 |
| Coverage | 90% lines and branches | tile 99.0%; top passes the bar | U1 |
| Mutants | 26 of 30, 14 of 20 | top 28/30, 18/20; tile 26/30, 19/20 | U1 |

## Status

| Item | State |
|---|---|
| Specification, interface, integration notes, design review | written (doc/) |
| Reference model and its accuracy test | passes (model/test_model.py) |
| RTL and testbench, both levels | complete; nine bench runs pass at both levels |
| Tile: scan, clock tree, routing, GDS, views | done; electrical and IR drop open |
| Top: scan, clock tree, routing, GDS | done as a first pass; timing, clocks, equivalence and one gate-level run open |
| Scan shift simulation | tile passes; top not written |
| Flat timing across the hierarchy | not written |
| RTL freeze | not declared |

Every open item stands in signoff/pending with its figure, including the project's own scripts
that are missing or failing (keys without a colon).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command on the RTL and
bench of both levels, the tile flow through global placement with its checks, the early
constraint checks of both levels, and the floorplan checks.

| Command | What it does |
|---|---|
| `make ci` | the checks above (about 11 minutes on 15 cores) |
| `make signoff` | both levels to GDS, the sign-off command at each level, the project's own scripts (hours) |
| `make tile-all` | tile synthesis to GDS and views, under build/kitale_tile |
| `make top-finish` | top synthesis to GDS, under build/kitale_ice |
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
