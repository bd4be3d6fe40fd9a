=====================================================================
Z6: make signoff from an empty build folder, and DRC draws D3 and D4
=====================================================================

Z6 is one ``make THREADS=8 signoff`` in a clean clone of commit 2f48d36, made beside the main
checkout so that the locked limits lie beside it, with an empty build folder (a new folder under
/var/cache linked as build/). Commit 2f48d36 changes no input of a database build or of a
sign-off check from 0348554, Z4's commit, or from 6bb0cf8, Z5's. Since 6bb0cf8 it changes
documents, records and the hand-off's default run names. Z6 started at 03:47:48 UTC and ran beside
the DRC draws D3 and D4 below, each with four threads, from 03:59 to 06:22. Its steps are listed
in the table below.

=========================  ====================================================================
Step                       Result
=========================  ====================================================================
tile-all (R28)             synthesis to GDS and views, done at 05:51 (124 minutes)
tile-signoff (S38)         SIGNOFF PASS kitale_tile, 27 checks passed (lock passed), record
                           unchanged; 94 of 95 figures as S32, the other the simulator's time
tile-scan-shift            SCAN PASS: 2 chains of 3394 flops, 6854 bits shifted out as expected
tile-clock-report          PASS at SS, TT and FF in both modes
tile-check-routed          15 of 15 on the tree database and on the routed database
top-finish (R29)           synthesis to GDS, done at 08:27 (156 minutes, beside the tile's
                           sign-off and the DRC draws)
top-signoff (S39)          stopped at 09:34 UTC after 67 minutes; the 25 checks that had
                           reported passed; DRC had ended 254 of its 407 windows
top-clock-report           PASS at SS, TT and FF in both modes; report the same file as Z4's
top-check-routed           18 of 18
top-tile-pin-slew          SLEW PASS in both modes: worst 61.2 ps at u_tile_7/backward_in_start
top-scan-shift             SCAN PASS: 16 chains, 56,294 bits, ring_clock 1 ns after and 1 ns
                           before core_clock
func-scan-in               FUNC SCAN_IN PASS
flat-timing (F15)          FLAT PASS: setup +1.1 ps and hold +15.3 ps at SS, hold +7.3 ps at FF
                           (func), as F13
vt-share                   VT PASS: tile 0.08% (53 SLVT of 64,717), top 1.19% (164 of 13,774)
xcheck                     XCHECK PASS
=========================  ====================================================================

Comparison with Z4
==================

The files of R28 and R29 were compared with those of R23 and R25, byte by byte (cmp), as listed
in the table below. The GDS files were also read record by record: every record that differs is
the date of the library (BGNLIB) or of a structure (BGNSTR), and no other record differs. The
same comparison, run on a copy of R23's GDS with one byte of one XY record changed, reports that
record.

==========================  =====================================================
File                        R28 against R23, R29 against R25
==========================  =====================================================
Synthesized netlist         identical at both levels
Final netlist, DEF          identical at both levels
Tile abstract and models    identical (LEF, slow, typical and fast Liberty)
SPEF                        identical but for the date line, at both levels
GDS                         same size; differ only in dates (tile: 1 library and
                            101 structure records; top: 1 and 135)
Flow reports of the top     identical (clock report, tile pin slew, final setup,
                            hold and electrical reports)
==========================  =====================================================

Z5's GDS files, which differed from Z4's in 612 and 1,088 bytes, were deleted before those bytes
were traced, so only Z6's are known to differ in dates alone.

DRC draws D3 and D4 on R25
==========================

The sign-off deck runs on a sample of 407 of the top's 2,035 windows of 10 um. D1 and D2 drew
other samples on the earlier tops R20 and R22. D3 and D4 draw them on R25, the top of record, in
the main checkout on Z4's build folder at commit 8f72ebc (``signoff run
signoff/kitale_ice.toml --only drc --seed 2 -j 4 --out build/signoff/drc_seed2_r25``, and
``--seed 3`` into drc_seed3_r25), side by side and beside Z6.

====  ==========  ===========  ==========  ==================================================
Run   Draw        Windows      Violations  Result
====  ==========  ===========  ==========  ==================================================
S33   default     407 of 2035  0           drc PASS, 3 of 3; 0 GDS wires or cells missing
D3    --seed 2    407 of 2035  0           drc PASS, 3 of 3; 391,843 markers in 17 rules that
                                           stock blocks break too, not judged; 122.5 minutes
D4    --seed 3    407 of 2035  0           drc PASS, 3 of 3; 398,221 such markers in 16
                                           rules, not judged; 128.6 minutes
====  ==========  ===========  ==========  ==================================================

The overlap of the three draws was not counted, and the windows outside them were not checked.

Z6 stopped in the top's sign-off
================================

Z6 was stopped at 09:34 UTC, 67 minutes into the top's sign-off S39, to land this session's work
within its time. Every other step had ended and passed. S39 had reported 25 checks, each PASS, found
antenna, frozen and rebuilt not applicable, and had not reported routing, drc, levels, goals, faults
and record (DRC had written reports for 254 of its 407 windows). The layout that S39 read is R25's
apart from dates in its GDS, and S33 and S35 passed every check on R25, but that is not a SIGNOFF
PASS of Z6, so a top sign-off from an empty build folder is still owed.
