===========================================================
Release 1.3: release bars, timing models and hand-off of Z4
===========================================================

Release 1.3 hands over the layouts of the closure run Z4 (tile R23, top R25; record
z3_z4_make_signoff.rst). This record holds the runs made on them for the release: the release
bars (S34, S35), the top's timing models (V2) and the hand-off, and Z5, a make signoff from a
clean clone and an empty build folder.

Release bars on Z4's layouts
============================

Both levels were run with the release bars on Z4's build folder in the main checkout at commit
6bb0cf8, which changes no input of a database build or of a sign-off check from 0348554 (it
changes two documents): ``signoff run signoff/kitale_tile.toml --release -j 3 --out
build/signoff/release_kitale_tile`` and ``signoff run signoff/kitale_ice.toml --release -j 4 --out
build/signoff/release_kitale_ice``, side by side and beside the first phases of Z5.

=========  ===========  ==========================================================================
Run        Level        Result
=========  ===========  ==========================================================================
S34        kitale_tile  SIGNOFF PASS kitale_tile: 28 passed (record compared, 19 of 19 figures);
                        setup +20.9 ps, hold +8.1 ps at FF; 45.7 minutes
S35        kitale_ice   SIGNOFF PASS kitale_ice: 30 passed (record compared, 21 of 21 figures);
                        setup +6.6 ps, hold +7.1 ps at FF, 283.28 mW; DRC on the same 407 of the
                        die's 2,035 windows, 0 violations; 121.5 minutes
=========  ===========  ==========================================================================

V2: the top's timing models on R25
==================================

``make THREADS=8 handoff`` at commit dcee110 wrote the top's views from R25 in one OpenROAD
session a corner and ran ``make view-margins`` (tests/handoff/view_margins.py) on them, as V1 did
on R22 (record v1_timing_models.rst). The largest amounts by which the written models are
optimistic against their own session are listed in the table below (ps), with the range without
the constraints' variation in parentheses.

======  ======================  ======================  ======================  ======================
Corner  Input hold              Input setup             Output, early           Output, late
======  ======================  ======================  ======================  ======================
SS      58.2 (0.0)              59.6 (-941.0 to 0.0)    108.9 (11.5 to 56.9)    52.0 (-4.2 to -2.2)
TT      45.2 (0.0)              45.0 (-941.0 to 0.0)    80.1 (8.3 to 41.2)      38.5 (-2.8 to -1.6)
FF      37.8 (0.0)              37.1 (-941.0 to 0.0)    63.4 (6.3 to 32.3)      30.8 (-2.0 to -1.2)
======  ======================  ======================  ======================  ======================

The worst input hold is scan_in[9] (fall) at every corner, the worst input setup snapshot_valid,
and the worst outputs readout_valid. The early and late models move 964 of the 998 arcs of each
corner, by up to 108.9 ps at SS, and read back at chip level within 0.01 ps of the session at SS
and 0.00 ps at TT and FF (1,312 figures a corner). Integration notes section 9.4 and the hand-off's
README now give these figures.

Hand-off
========

``make THREADS=8 handoff`` ran three times in the main checkout on Z4's build. The first, at
commit dcee110 (which sets the default runs to R23 and R25), built the hand-off in 19.5 minutes
and gave V2's figures. The second, at 186572c, stopped at its last step ("the tree has changes
outside build/"), since a document was edited while it ran; the hand-off of dcee110 stayed in
place. The third, at bac9973, built the hand-off of record in 20.6 minutes:

=========  ==========================================================================
Item       Result
=========  ==========================================================================
Manifest   commit bac9973; runs R23 (tile, commit b879ab1 in the runs table) and R25
           (top, commit 0348554); 52 lines
Sign-off   S32 and S33 reports: SIGNOFF PASS; the tile's sign-off inputs include 3
           hand-off files or their database and the top's 9, every one the same file
Read-back  checksums of 28 files match; VIEWS: 25 passed, 0 failed
=========  ==========================================================================

The views read back: the tile's abstract 82.512 x 164.160 um with 821 pins, its models with
clock-to-output up to 817.0 ps (SS), 570.6 ps (TT) and 432.1 ps (FF), its netlist of 64,717 cells
with 6,788 scan flip-flops; the top's abstract 542.592 x 360.720 um with 334 pins, its models with
clock-to-output up to 1,329.5 ps (SS), 967.6 ps (TT) and 759.8 ps (FF), the six early and late
models, and its netlist of 13,792 cells with 1,450 scan flip-flops. Every SPEF matches its
netlist with 0 unmatched names.

Z5: make signoff from an empty build folder, stopped in the top's sign-off
==========================================================================

Z5 was one ``make THREADS=8 signoff`` in a clean clone of commit 6bb0cf8 under /var/cache, with
an empty build folder, started at 21:29:42 UTC beside S34, S35 and the hand-off runs. The clone
does not lie beside the locked limits, so the sign-off command's lock check was not applicable
in it (S34 and S35, in the main checkout, passed it). Z5 was stopped at 03:17 UTC, after 347
minutes, during the top's sign-off (S37), to land this session's work; its steps are listed in
the table below.

=========================  ====================================================================
Step                       Result
=========================  ====================================================================
tile-all (R26)             synthesis to GDS and views, done at about 23:07 (97 minutes)
tile-signoff (S36)         SIGNOFF PASS kitale_tile, 26 checks passed (lock not applicable)
tile-scan-shift            SCAN PASS: 2 chains of 3394 flops, 6854 bits shifted out as expected
tile-clock-report          passed
tile-check-routed          15 of 15 on the tree database and on the routed database
top-finish (R27)           synthesis to GDS, done at 01:31
top-signoff (S37)          stopped after 106 minutes; every check that had reported passed
                           (size to routing, among them ir and power), DRC had not ended
top-clock-report           PASS at SS, TT and FF in both modes
top-check-routed           18 of 18
top-tile-pin-slew          SLEW PASS in both modes: worst 61.2 ps at u_tile_7/backward_in_start
top-scan-shift             SCAN PASS: 16 chains, 56,294 bits, ring_clock 1 ns after and 1 ns
                           before core_clock
func-scan-in               FUNC SCAN_IN PASS
flat-timing (F14)          FLAT PASS: setup +1.1 ps and hold +15.3 ps at SS, hold +7.3 ps at FF
                           (func), as F13
vt-share                   VT PASS: tile 0.08% (53 SLVT of 64,717), top 1.19% (164 of 13,774)
xcheck                     XCHECK PASS
=========================  ====================================================================

R26 and R27 were compared with R23 and R25 file by file (cmp): the final netlists and DEF of both
levels and the tile's abstract and slow and fast models are identical, and the SPEF files differ
only in their date line. The GDS files have the same sizes and differ in 612 (tile) and 1,088
(top) bytes, which were not traced further.
