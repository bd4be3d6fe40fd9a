=================================================================
R10: corrected tile views and a reinforced top grid
=================================================================

R10 is the top run of record. It changes two inputs against R9 (runs/r8_r9_top_route.rst) and
nothing else; the RTL, the tile (R6) and the rest of the flow are R9's.

Cause 1: the tile's timing views had no parasitics
===================================================

The tile's views were written after `extract_parasitics` in the same session. That command does
not annotate the timer, so `write_timing_model` timed every arc of R6's views with pin loads only.
A check session on R6's routed database, reading the finish stage's SPEF instead, wrote these
clock tree paths (rise, ps; commit 489e864 makes the views read that SPEF):

=========  =====================  =====================
Corner     R6 views before        R6 views now
=========  =====================  =====================
slow       209.9 to 280.3         266.4 to 337.8
typical    155.5 to 207.0         198.7 to 257.4
fast       124.8 to 165.6         159.7 to 211.9
=========  =====================  =====================

The top balances its tree to the midpoint of the slow view (clock_taps.tcl, tile_insertion), so
R9 aimed its register root and channel registers 57 ps too early: the 70 ps that flat timing F4
found between the view and the tile's own clock report (315.8 ps mean at SS). The new midpoint,
302.1 ps, lies 13.7 ps under that mean. Every other arc of the views changes with it, and both
the flow and the sign-off command's top run read these views.

Cause 2: the drop at the tiles' pins
====================================

R9's drop analysis (2.41% VDD, 2.50% VSS against 1.7%) read its worst points at the tiles' own
pins: each tile read 12.7 to 16.8 mV, the cells around it 5 to 12 mV. The analysis feeds a block's
current into the middle of each of its pin shapes, and the tile's 31 VDD pins are M6 stripes
82.5 um long whose middle lay up to 5 um from the next M7 strap. The analysis was repeated on R9's
routed database with single changes (the sign-off command's own script for the net, run by hand
on a copy, one thread, about 4 minutes each):

=============================================================  ==========
Change against R9                                              VDD drop
=============================================================  ==========
none                                                           2.41%
via resistance of V6 to V8 halved                              2.37%
M7 and M8 resistance halved                                    1.89%
M7, M8 and M9 resistance halved                                1.73%
M6 resistance halved                                           1.77%
M6, M7 and M8 resistance halved                                1.39%
the grid of commit d417a32 built over R9's routed database     1.21%
=============================================================  ==========

M7 takes no strap wider than 0.544 um, so commit d417a32 doubles the density of M7 (every 5.4 um)
and M8 (every 10.8 um), and gives the tiles a grid of their own whose M7 pair runs 0.328 um either
side of each tile's centre line, with further pairs every 5.4 um. The offset was checked on R9's
floorplan in both tile orientations. M9 and the feed points are unchanged.

The run
=======

`make THREADS=8 top-finish` at commit 489e864 with the grid of d417a32 (committed before the
sign-off run), from the power grid stage on (synthesis and floorplan are R9's, whose inputs did not
change). Stage times: power grid to placement 2 min, tree 20 min, global route 24 min, detailed
route 27 min, extraction, ECO and finish 3 min.

=====================================  ============  ==================  ========  =====
Stage                                  Setup SS      Hold SS / FF        Overflow  DRC
=====================================  ============  ==================  ========  =====
placement                              +4.4 ps       +32.6 ps (SS)       n/a       n/a
scan stitching                         -12.3 ps      +38.4 ps (SS)       n/a       n/a
clock tree, after repair (placement)   -69.6 ps      +29.9 / +8.4 ps     n/a       n/a
global route, first                    -369.4 ps     +5.3 / -24.8 ps     0         n/a
global route, after balance and hold   -101.7 ps     +37.7 / +13.1 ps    0         n/a
detailed route (5 passes)              n/a           n/a                 n/a       0
extracted, before the ECO              -51.3 ps      +24.7 / +6.5 ps
extracted, after 107 SLVT swaps        +5.8 ps       +24.7 / +6.5 ps
=====================================  ============  ==================  ========  =====

The first global route reads -369.4 ps before the tree is balanced to the routed clock wires;
the rebalance brings it to -101.7 ps, as on R9 (-92.7 and -97.9). At global route the worst paths
run from tile 4's scan output to the readout buffer's SI pins, and from the snapshot_valid and
readout_request_valid ports into the feeder's counters and the readout's fetch stage. One round of
the ECO swapped 107 cells (0.89% of the top's 11,986) and left hold as it was. M7 carries 10% less
routing capacity than on R9 (1,297,585 against 1,439,382 tracks) and used 1.1% of it.

Own checks on R10
=================

::

    SCAN PASS: 16 chains, 55753 scan flops, ring_clock 1 ns after and 1 ns before core_clock
    routed floorplan check (tests/floorplan/check_top.tcl): 17 passed, 0 failed
    VT PASS build/kitale_ice/6_final.v: 107 SLVT of 11986 cells, 0.89% (limit 32%)
    clock slow    core_clock registers  1354  insertion min  916.6 mean  965.9 max 1059.9 ps  skew 143.3 ps
    clock slow    u_tile_0 ... u_tile_7: registers -30.2 to +14.5 ps against the top's mean
    clock slow    SRAM clock pins 94.4 to 160.7 ps ahead of their drivers
    clock typical worst clock-pin slew 176.1 ps at wire3532/A
    clock: slew over 60.0 ps at the typical corner

The clock report fails on the trunk's slew as on R9 (177.5 ps); the register skew at SS is wider
than R9's (143.3 against 100.0 ps), set by the two scan lock-up latches at 1,059.9 ps and the
channel registers at 916.6 ps. The fast corner was not reported, since the report stops at the
first failing corner.

Flat timing F5 (R6 and R10)
===========================

`make flat-timing` (tests/flat/run.sh), both levels' final netlists and SPEF, one session a
corner:

::

    FLAT slow failing endpoints: setup 0 at the top (0 of them port paths, 0 scan inputs) and 2 in tiles
    FLAT slow top_to_tile setup 109.1 ps (0 failing) tile_gate_enable -> u_tile_4/gate_enable_q/D
    FLAT slow tile_to_top setup 8.1 ps (0 failing) u_tile_4/u_store_controller.readout_flushed -> tiles_flushed/D
    FLAT slow tile_to_tile setup -28.6 ps (2 failing) u_tile_4/backward_out_header[3] -> u_tile_3/backward_header_q[3]/D
    FLAT slow clock against the top's mean: tile registers -47.7 to +56.2 ps, top registers -163.4 to +95.0 ps
    FLAT slow setup WNS -28.6 ps TNS -31.0 ps (2 failing), hold WNS 22.3 ps (0 failing)
    FLAT fast failing endpoints: hold 6 at the top (6 of them port paths)
    FLAT fast setup WNS 100.1 ps (0 failing), hold WNS -9.7 ps TNS -18.2 ps (6 failing)

Against F4 (R9: WNS -109.0 ps, 554 failing endpoints at SS), the port paths, the scan inputs and
tiles_flushed now pass at SS. Two classes remain:

- Two tile-to-tile paths from tile 4 into tile 3 (backward_out_header[3], -28.6 ps, and one more).
  The top's own timing reads +39.1 ps on the same path. The difference lies at tile 3's input
  pin: the top's last wire buffer (BUFx24) drives 37 fF of wire to the pin, whose slew is 205 ps,
  and the tile's first buffer behind the pin then takes 134 ps flat. The tile's Liberty gives its
  input constraints as scalars, timed at a sharp edge, so the top's timing does not see the slow
  edge. A slew bound at the tiles' input pins in the top's repair is the next fix. A check
  session on R10 at SS (extracted) counts 1,035 of the tiles' 3,373 data input pins above 60 ps of
  slew, 394 above 100 ps, 31 above 150 ps and 9 above 200 ps; the worst is test_mode at tile 4,
  1,616 ps, a static pin that func mode holds by case analysis. Neither the tile's Liberty nor
  the top's SDC sets a slew limit on those pins, so the sign-off command's electrical check
  passes them.
- Six hold misses at FF, all port paths: core_reset_n into the reset synchronizer's first stage
  (removal, -9.7 ps) and readout_ready into two readout buffer words (-2.9 and -2.8 ps). Flat, the
  ports' budgets count from a register near the mean of all registers (u_tile_5, 566.3 ps at FF),
  55 ps before the top's own mean (620.8 ps), from which the top's constraints and the sign-off
  command count them.

Sign-off run S10 on R10
=======================

`signoff run signoff/kitale_ice.toml -j 10 --record` on R10 at commit d417a32, 3,223 s:

::

    PASS  lock, size, structure, design, coverage, equiv, rtl, bench, gatesim (18 of 18),
          crossings, mutants, lvs, placement, grid, electrical, parasitics, corners, power,
          clocks (16 of 16), constrained, exceptions, sdc, macros, routing, levels, goals
    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed, 3209 s
            note: the deck ran on 407 of the die's 2035 windows; --seed draws others
            note: 394902 markers lie in 17 rules that stock blocks break too, and are not judged
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row kitale_ice:ir: remove the row
    SIGNOFF FAIL kitale_ice (not signed off): 28 passed; failed: ir

IR drop passes on both nets: VDD 8.82 mV (1.26%) and VSS 9.13 mV (1.30%) at 281.5 mW, with the
feed points of the configuration; the worst points lie at tiles 5 and 4 (VDD) and 5 and 1 (VSS).
The only failing item is the pending row that R9's drop had called for, which commit 6114a64
removes. drc reports on the top for the first time (an earlier drc-only run on R9's GDS,
`--only drc`, had passed too, in 4,821 s at 6 cores). Sign-off's slack reads setup +9.3 ps and
hold +6.3 ps.

Sign-off run S11 on R10: the run of record
==========================================

`signoff run signoff/kitale_ice.toml -j 10 --record --out build/signoff/kitale_ice_s11` on R10 at
commit 6114a64, with the ir row removed from pending, 3,646 s:

::

    PASS  every check of S10 above, with the same figures
    PASS  ir           2 of 2 items passed (VDD 1.26%, VSS 1.30%, 385 feed points each)
    PASS  drc          3 of 3 items passed, 3646 s (407 of 2035 windows)
    PASS  slack        48 of 48 items passed
    SIGNOFF PASS kitale_ice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

runs/signoff.csv holds this run's figures beside the tile's (S6b). The drc check samples 407 of
the die's 2,035 windows of 10 um; the other windows were not run. The project's own checks on the
same database (flat timing F5, the top's clock report) fail as recorded above.
