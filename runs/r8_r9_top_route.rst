==========================================================
R8 and R9: channel registers on the tile taps, ECO swaps
==========================================================

R7 (runs/r2_top_route.rst) missed setup by 109.7 ps at four endpoints around tile 4. Its paths
called for four changes, which R8 and R9 carry:

- Each tile's readout_fetch passes one more register (tile_readout_fetch), fixed in the channel
  between the tile rows at the x of that tile's pin (RTL change after freeze, reason: R7's path
  from the readout request port through the readout control to tile 4 spanned about 1.5 periods).
  The stage has no reset, since a reset from the west column would cross the die again.
- The 20 top registers in the channel (tile control, fetch stages, readout fetch) leave the
  register tree and hang from a tap beside the nearest tile's clock pin, delayed to that tile's
  registers. The tree stage balances tile pins, register root and SRAM taps again after the taps.
- A scan chain with ring_clock registers returns through a second lock-up latch to a core_clock
  unit, so no scan_out is launched by ring_clock (R7's crossings failure).
- A scripted ECO stage (5_3_eco) swaps the data-path cells of the paths that still miss setup to
  their SLVT twins on the routed database.

Trials on the way
=================

Two trials were stopped at the tree stage or at global route and decided these settings:

- Clock repeaters every 50 um, against the trunk's slew of up to 183 ps on R7, put 150 ps more
  insertion delay on every register (1,215 ps at placement), and the port paths, which pay 10% of
  the insertion in derates, fell to -80.2 ps after repair at the tree stage. The repeaters stay
  every 80 um.
- Taps at the centre of each register group on the tile pin net made repair_clock_nets buffer the
  pin nets, and the tile pins came out 100 ps after the top's registers. The taps now stand beside
  the tile pin, and the registers east of the first tile column or in the channel alone count as
  channel registers (20, not 97).
- With the fetch stage reset from the reset synchronizer, global route read -105.8 ps from
  u_core_reset_sync.stage_2 to tile_readout_fetch[3]; the reset was taken off.

R8: the whole top at commit 62ed663
===================================

R8 ran `make THREADS=8 top-finish` from synthesis (the ECO and finish stages at commit 62ed663,
the earlier stages at 7f04b1f, whose flow they equal):

=====================================  ============  ==================  ========  =====
Stage                                  Setup SS      Hold SS / FF        Overflow  DRC
=====================================  ============  ==================  ========  =====
clock tree, after repair (placement)   -56.2 ps      +29.4 / +9.2 ps     n/a       n/a
global route, first                    -92.7 ps      +4.9 / -30.7 ps     0         n/a
global route, after balance and hold   -97.9 ps      +36.9 / +12.9 ps    0         n/a
detailed route                         n/a           n/a                 n/a       0
extracted, before the ECO              -32.3 ps      +14.8 / +5.9 ps
extracted, after 67 SLVT swaps         +26.9 ps      +14.8 / +5.9 ps
=====================================  ============  ==================  ========  =====

Before the ECO, nine endpoints missed, all from the snapshot_valid port into the feeder's
counters (snapshot_total_plus, framing_errors_plus, accepted_count_plus). The four tile 4
endpoints of R7 pass. One round of the ECO swapped 67 cells of those paths (0.6% of the top's
11,480 cells) and left hold as it was.

The top's clock report on R8 (`flow/kitale_ice/clock_report.tcl`, one session a corner) reads
99.8 ps of register skew at SS against 216.4 ps on R7, the tiles' registers 12.0 ps before to
25.9 ps after the top's mean, and the worst tree-pin slew 182.5 ps at typical (wire3718/A, a trunk
repeater) against 60 ps, as on R7.

The sign-off command's whole run on R8 (`signoff run signoff/kitale_ice.toml -j 8`):

::

    PASS  lock, size, design, coverage, equiv, bench, rtl, mutants, electrical, parasitics,
          corners, placement, grid, power, macros
    FAIL  structure  undriven: u_store_6_clock_pad_0.A
    FAIL  lvs        gds/wires: 1 wires, vias or pins of the database are missing from the GDS:
                     on M2 at 98.616 106.425 um
    OPEN  slack      45 of 48 items passed: hold/scan_shift/SS -0.76838 ns,
                     u_crossing.config_request to u_crossing.u_config_request_sync.stage_1/D;
                     11 of 7371 endpoints miss
    FAIL  gatesim    18 of 19 items passed: nothing fails under the pending row (removed)
    FAIL  crossings  6 of 7 items passed: nothing fails under the pending row (removed)

The causes, and the fixes in commit b8fc99e:

- structure: the global-route rebalance took away an SRAM delay buffer that was not the pin's
  driver, because it skipped the pad buffer nearer the pin. The pad was left with an undriven
  input. Removal now walks the pad and delay buffers nearest first and refuses a buffer that does
  not drive the pin.
- lvs: the GDS stream had warned that KLayout joined a path with short end segments at that
  place, and the flow had been allowed to pass that warning. The allowance is withdrawn.
- slack: in scan_shift both clocks run at 10 ns and ring_clock reaches its registers about 840 ps
  before core_clock reaches the top's, so the functional ring-to-compute paths, which end on D
  pins, miss hold. Shift selects SI at every scan flop, so the scan_shift SDC drops the hold
  checks of the paths between the clocks through D pins. The chain links between the clocks end
  on SI behind lock-up latches and keep their checks (+4.2 ns in a check session on R8).
- gatesim passes on the final netlist since the bench's assertions rest during a scan spell
  (commit c460665): the gated_reset failure of R7 came from the tile, kept as RTL, seeing its
  reset and fetch pins scrambled by the top's shifting scan flops.
- crossings passes since the chains end on core_clock.

The run's remaining checks (clocks, routing, drc, ir, sdc and others) were not waited for once
R9 was under way; R8 is not the run of record.

Flat timing F3 (R6 and R8)
==========================

`sh tests/flat/run.sh` on tile R6 and top R8, one session a corner:

::

    FLAT slow failing endpoints: setup 564 at the top (558 of them port paths) and 2 in tiles
    FLAT slow top_to_tile setup 207.6 ps (0 failing) tile_reset_n -> u_tile_0/reset_n_q/D
    FLAT slow tile_to_top setup -109.0 ps (6 failing) u_tile_4/u_context_bank...value_q[7]/QN -> u_readout.fifo_data[510]/SI
    FLAT slow tile_to_tile setup -6.9 ps (2 failing) u_tile_4/backward_out_header[13] -> u_tile_3/backward_header_q[13]/D
    FLAT slow clock against the top's mean: tile registers +40.1 to +138.3 ps, top registers -166.5 to +81.0 ps
    FLAT slow setup WNS -109.0 ps TNS -9079.7 ps (565 failing), hold WNS 20.2 ps (0 failing)
    FLAT fast setup WNS 89.1 ps TNS 0.0 ps (0 failing), hold WNS 7.3 ps TNS 0.0 ps (0 failing)

At SS flat timing still fails. Of the 564 failing top endpoints, 558 are port paths: flat, the
port budgets count from the mean of every register, which the tiles' 54,304 registers set 60 to
95 ps after the top's own mean (port reference u_tile_3/... in the log). The six tile-to-top
misses end on SI pins of the readout buffer behind the tiles' scan outputs, which func mode does
not select; the top's own timing, with the tile's Liberty, meets them. Two tile-to-tile paths
from tile 4 into tile 3 miss by up to 6.9 ps; with the tile's Liberty they meet. FF passes.

R9: the run of record, from global route at commits b8fc99e and 75e5120
=========================================================================

R9 took R8's database after the tree stage (its 4_cts.odb, made by the flow of 7f04b1f, which
the later commits do not change there) and ran global route, detailed route, the ECO, finish and
GDS with the rebalance fix, as `make THREADS=6 top-finish` in a build folder of its own. The
thread count differs from R8's 8 from global route on.

=====================================  ============  ==================  ========  =====
Stage                                  Setup SS      Hold SS / FF        Overflow  DRC
=====================================  ============  ==================  ========  =====
global route, after balance and hold   -97.9 ps      +36.9 / +12.9 ps    0         n/a
detailed route                         n/a           n/a                 n/a       0
extracted, before the ECO              -32.1 ps      +14.1 / +5.5 ps
extracted, after 67 SLVT swaps         +28.7 ps      +14.1 / +5.5 ps
=====================================  ============  ==================  ========  =====

The GDS stream gave no warning beyond the expected ones. The sign-off command's first whole run on
R9 passed slack in both modes at every corner, clocks, crossings, gatesim, lvs and the other
function and netlist checks, and failed three:

::

    FAIL  routing      5 of 17 items passed: rules/Min_Area/M2: 11447 ... (and spacing rules on M2 to M6)
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  exceptions   2 of 3 items passed: 2 of 12 exceptions match no path in any mode:
                       set_false_path at constraints/kitale_ice/scan_shift.sdc:90, :91
    FAIL  ir           0 of 2 items passed: drop/VSS 2.5011 % (at most 1.7), 17.5 mV at u_tile_3;
                       drop/VDD 2.4071 % (at most 1.7), 16.8 mV at u_tile_0

The ECO stage had extracted the routed database in memory and then written it, which dropped the
router's patches. Extraction now has a session of its own that writes only the SPEF, and the ECO
reads it beside the untouched database (commit 75e5120). The shift-mode exception now names its
11 endpoints. The stages from extraction on were run again at that commit (the same 67 swaps and
the same extracted figures); R9 below means that database. The IR drop is a property of the top's
grid over the tiles and stays open. The own checks below were run on the first finish of R9, whose
netlist, cells and placement the second one equals (only the router's patches differ):

::

    SCAN PASS: kitale_ice, 16 chains, ring_clock 1 ns after and 1 ns before core_clock
    routed floorplan check (tests/floorplan/check_top.tcl): 17 passed, 0 failed
    VT PASS build/kitale_ice/6_final.v: 67 SLVT of 11478 cells, 0.58% (limit 32%)
    clock slow    core_clock registers  1354  insertion min  888.7 mean  908.6 max  988.7 ps  skew 100.0 ps
    clock typical worst clock-pin slew 177.5 ps at wire3718/A
    clock: slew over 60.0 ps at the typical corner

Flat timing F4 (R6 and R9)
==========================

::

    FLAT slow failing endpoints: setup 553 at the top (547 of them port paths, 4 scan inputs) and 2 in tiles
    FLAT slow tile_to_top setup -109.0 ps (6 failing) u_tile_4/...value_q[7]/QN -> u_readout.fifo_data[510]/SI
    FLAT slow tile_to_tile setup -6.9 ps (2 failing) u_tile_4/backward_out_header[13] -> u_tile_3/backward_header_q[13]/D
    FLAT slow setup WNS -109.0 ps TNS -8953.1 ps (554 failing), hold WNS 23.9 ps (0 failing)
    FLAT fast setup WNS 89.1 ps TNS 0.0 ps (0 failing), hold WNS 7.3 ps TNS 0.0 ps (0 failing)

Besides the port paths and the scan inputs, tiles_flushed misses by 75.7 ps from tile 4 flat,
where the top's own timing meets it. The cause lies in the tile's timing view: its clock insertion
at SS (clock_tree_path 209.9 to 280.3 ps, 245 ps midway, which the top's tree aims at) lies about
70 ps under what the tile's own clock report reads on the same routed tile (297.5 / 315.8 /
359.5 ps min / mean / max), and flat timing puts each tile's registers 314 ps after its pin
(tile 0: 965.8 ps against a pin at 651.4 ps). The top therefore clocks its channel registers and
its register root about 70 ps ahead of the real tile registers at SS. The view's insertion, or the
figure the top takes from it, is the next thing to correct; it was found after R9 and is not
changed here.

Tile sign-off S6b
=================

The bench change of commit c460665 changes the tile's sign-off inputs, so the tile's whole run was
repeated on R6 (`signoff run signoff/kitale_tile.toml -j 6 --record`): SIGNOFF PASS kitale_tile,
26 checks, gatesim 18 of 18, mutants passed, IR and power as in S6 (28.2 mW), and
runs/signoff.csv rewritten from it.

Sign-off run S9 on R9
=====================

`signoff run signoff/kitale_ice.toml -j 6 --record` on R9 at commit 75e5120. When this record was
written, after 2,799 s, it had reported:

::

    PASS  lock, size, structure, design, coverage, equiv, bench, rtl, crossings, gatesim (18 of 18)
    PASS  mutants      2 of 2 items passed, 782 s
    PASS  lvs          7 of 7 items passed, 1044 s
    PASS  grid, placement, macros
    PASS  routing      6 of 6 items passed, 2417 s
    PASS  parasitics, electrical, corners
    PASS  slack        48 of 48 items passed, 2552 s
    PASS  power        4 of 4 items passed, 2645 s
    PASS  exceptions, clocks, constrained, sdc

ir and drc were still running. The grid is the one of the first run on R9, whose ir check failed
(2.41% VDD, 2.50% VSS), so ir is expected to fail again; drc has not reported on any top run so
far. No verdict of this run is recorded here, and runs/signoff.csv still holds the tile's rows.
