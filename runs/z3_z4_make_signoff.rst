=====================================================================
Z3 and Z4: make signoff after the status-crossing and forced-take RTL
=====================================================================

The RTL change of commit bc00cfb (record B2) touches the top level only, so kitale_ice was laid
out again and both levels signed off again. Both runs were one ``make THREADS=8 signoff`` in the
main checkout, with the locked limits beside it. The build folder was new (a folder under
/var/cache linked as build/). Its tile had been built by ``make THREADS=8 tile-all`` (run R23),
started at commit b879ab1, whose tile inputs are those of both runs, so make signoff found the
tile's views current and began with its second phase.

R23: the tile again
===================

R23 reads as R21 in every flow figure: setup +20.9 ps at SS (TNS 0), hold +27.1 ps at SS and
+6.2 ps at FF in the flow, 0 routing violations and 0 antenna violations. The layout pictures that
it wrote are byte-identical to the committed ones.

Z3: the top misses setup by 29.7 ps
===================================

Z3 ran at commit 8f74eeb. Its tile branch passed: sign-off S30 read SIGNOFF PASS kitale_tile,
27 checks passed, and wrote the tile's rows of runs/signoff.csv unchanged, and the tile's scan
shift, clock report and routed checks passed.

The top (R24) first stopped at the scan stage of a trial at placement: repair_design buffered a
long chain wire into tile 5 with a BUFx16f at (229.4, 306.9) um, inside tile 6, beyond the
legalizer's reach of 100 rows (DPL-0036). Commit 8f74eeb lets that legalization move a cell up to
60 um across and 90 um up or down, and R24's scan stage then legalized every cell with the longest
chain hop at 215.8 um.

R24's flow figures are listed in the table below, at SS unless marked.

==============================  ====================================  ============================
Stage                           Setup WNS (TNS)                       Hold, SS / FF
==============================  ====================================  ============================
Clock tree, after repair        -50.6 ps (-517.8 ps)                  +25.2 / +9.0 ps
Global route, first             -395.4 ps (-10,890.6 ps)              +31.2 / +8.2 ps
Global route, after repair      -93.7 ps (-3,738.9 ps)                +33.6 / +15.0 ps
Extracted, before clock ECO     -79.5 ps (-341.9 ps)                  +11.5 / -5.4 ps
Extracted, after clock ECO      -82.4 ps (-349.6 ps)                  +13.6 / +1.3 ps
After hold ECO (1 buffer)       -82.4 ps (-349.6 ps)                  +17.2 / +4.6 ps
After setup ECO (173 SLVT)      -29.7 ps (-37.5 ps)                   +17.2 / +4.6 ps
==============================  ====================================  ============================

Global routing ended with no overflow (5.9% of the resources used). The failing endpoints were
tile links, not the snapshot ports that limited R20 and R22:

::

    u_tile_3/backward_in_data[31] (kitale_tile) 1504.5 1534.2  -29.7 (VIOLATED)
    u_tile_3/readout_in_data[77]  (kitale_tile)                 -7.7 (VIOLATED)

Tile 4's pins face east, and its links into tile 3 leave through the east channel. The two nets
left it at (536, 205) um and ran through the middle channel, down the gaps beside store 3 (x 448
and 427 um) and along the die's south edge before coming back up the east channel to tile 3's pins
at y 117: about 500 um where the direct course is 90 um. The repair at global route had buffered
them along that detour, at 89 to 119 ps a segment.

The run was stopped there. Its top sign-off had by then passed size, structure, design, coverage,
equivalence, bench, rtl, crossings, placement and gate-level simulation; the top's own checks
were stopped after the routed floorplan check had begun.

Z4: the link ECO
================

Commit 0348554 adds a stage after the flavour swaps (flow/kitale_ice/eco_setup.tcl, database
5_4_setup). On the swap stage's own extraction it takes every path into a tile pin with less than
the swaps' tile margin (21.8 ps: 5 ps and 5% of the tile's clock tree), removes the buffers on it
that lie more than 20 um outside the box of the path's end pins, and routes the merged nets again.
Their wires are destroyed before the incremental router starts, since it otherwise stops with
GRT-0703 on a merged net whose old route misses a moved pin. A first attempt on a scratch copy of
R24's final database ran out of memory beside Z4 and was not finished.

Z4 started at 17:27:12 UTC and ended at 19:48:53 UTC with make status 0, a wall time of
141.7 minutes. Its steps are listed in the table below.

=========================  ====================================================================
Step                       Result
=========================  ====================================================================
tile-all (R23)             current; not run again
tile-signoff (S32)         SIGNOFF PASS kitale_tile, 27 checks passed, record unchanged
tile-scan-shift            SCAN PASS: 2 chains of 3394 flops, 6854 bits shifted out as expected
tile-clock-report          PASS at SS, TT and FF in both modes
tile-check-routed          15 of 15 on the tree database and on the routed database
top-finish (R25)           from R24's swap stage: extraction, link ECO, finish, GDS
top-signoff (S33)          SIGNOFF PASS kitale_ice, 29 checks passed, record recorded
top-clock-report           PASS at SS, TT and FF in both modes; every group target met; worst
                           tree-pin slew 56.7 ps at SS (limit 60 ps)
top-check-routed           18 of 18; longest scan hop 215.8 um (limit 230 um), chain 4
top-tile-pin-slew          SLEW PASS in both modes: worst 61.2 ps at u_tile_7/backward_in_start
top-scan-shift             SCAN PASS: 16 chains, 56,294 bits, ring_clock 1 ns after and 1 ns
                           before core_clock
func-scan-in               FUNC SCAN_IN PASS
flat-timing (F13)          FLAT PASS: func and scan_shift at SS and FF, see below
vt-share                   VT PASS: tile 0.08% (53 SLVT of 64,717 cells), top 1.19% (164 of
                           13,774), limit 32%
xcheck                     XCHECK PASS
=========================  ====================================================================

R25 is R24 up to the flavour swaps, so its earlier stage figures are those of the table above. The
link ECO read -29.7 ps on the swap stage's extraction, took the paths into tile pins under 21.8 ps
(three: u_tile_3/backward_in_data[31] at -29.7 ps, readout_in_data[77] at -7.7 ps and
backward_in_data[38] at +11.8 ps), removed 9 buffers off their direct course (wire10836 to
wire10838, wire10875 to wire10880) and routed the 3 merged nets again with 0 violations. The
final extraction reads setup +6.8 ps at SS (TNS 0), hold +17.3 ps at SS and +4.8 ps at FF; the
worst setup path is u_feeder.framing_errors_plus[7] (+6.8 ps), and every path into a tile pin
keeps at least the 21.8 ps margin.

Sign-off S33
============

S33 is make signoff's top-signoff step (``signoff run signoff/kitale_ice.toml -j 6 --record``),
run beside the top's own checks. It reads SIGNOFF PASS kitale_ice, 29 checks passed, with frozen,
antenna, rebuilt, faults and record not applicable, in 99 minutes. Its figures against S25's on
R22 are listed in the table below; it wrote them to runs/signoff.csv.

==========================  ==================  ==================
Figure                      S25 (R22)           S33 (R25)
==========================  ==================  ==================
Setup, SS                   +17.0 ps            +6.6 ps
Hold, SS / FF               +26.3 / +5.1 ps     +17.3 / +7.1 ps
Port-register skew          12.4 ps             38.0 ps
IR drop, worse rail         1.31%               1.31% (9.2 mV)
Power (TT, estimate)        283.1 mW            283.3 mW
Cell area                   1,758.4 um2         1,825.5 um2
Wire length                 273,069 um          291,609 um
DRC, sampled windows        0                   0
Coverage, lines / branches  99.3% / 99.0%       99.3% / 99.0%
Mutants, all / control      28/30, 19/20        28/30, 19/20
==========================  ==================  ==================

The mutants' draw and its three survivors at the top are those of U2. The crossings check passed
with the status request now a register without reset.

Flat timing F13
===============

F13 is the flat-timing step of Z4 (tests/flat/run.sh on R23 and R25).

==================  ================  ===============
Session             Setup WNS         Hold WNS
==================  ================  ===============
func, SS            +1.1 ps           +15.3 ps
func, FF            +100.4 ps         +7.3 ps
scan_shift, SS      +1,800.3 ps       +18.9 ps
scan_shift, FF      +1,863.1 ps       +7.3 ps
==================  ================  ===============

No endpoint fails in any session. The least setup slack is a tile link,
u_tile_3/forward_out_header[0] into u_tile_4/forward_header_q[0] at +1.1 ps, where the top's own
timing of the same path reads +24.2 ps, since flat timing applies the 5% on-chip variation to the
clock paths inside both tiles. It is the path whose tile pin read -43.8 ps before the swaps. The
margin left there is small, and no run has tested how it moves with the layout.

