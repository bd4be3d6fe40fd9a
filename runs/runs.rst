=================
Kitale-ICE runs
=================

Every run that decided something is listed in the table below, with its record. WNS and TNS are
setup figures at the slow corner (SS, 0.63 V, 100 C), with an ideal clock before the clock tree and
with extracted parasitics after routing. Hold is at the slow corner with an ideal clock before the
tree, and at the fast corner (FF) where marked. DRC is the router's count. Area is the standard-cell
area.

===  ===========  ===========  ==================  ===========  =========  ==========  ========  ===  ==========  ====================
Run  Commit       Level        Stage reached       WNS (ps)     TNS (ps)   Hold (ps)   Overflow  DRC  Area (um2)  Record
===  ===========  ===========  ==================  ===========  =========  ==========  ========  ===  ==========  ====================
M1   634e277      model        accuracy test       n/a          n/a        n/a         n/a       n/a  n/a         m1_guard_bits.rst
T1   (RTL 22:47)  kitale_tile  detailed placement  -228.1       -19,310    n/a         n/a       n/a  7,571       t1_t2_tile_place.rst
T2   788755a      kitale_tile  detailed placement  +6.0         0          +40.7       n/a       n/a  7,544       t1_t2_tile_place.rst
B1   788755a      kitale_ice   bench, 9 runs       n/a          n/a        n/a         n/a       n/a  n/a         b1_bench.rst
P1   9be1773      kitale_ice   detailed placement  -28.5        -60.8      +34.2       n/a       n/a  n/a         p1_r1_top.rst
R3   3569e40      kitale_tile  routed, GDS         +29.6        0          +9.3 (FF)   0         0    8,220       r3_tile_route.rst
R1   3569e40+     kitale_ice   routed, GDS         -231.1       -1,532     -36.2 (FF)  0         0    n/a         p1_r1_top.rst
U1   9be1773+     both         mutants             n/a          n/a        n/a         n/a       n/a  n/a         u1_mutants.rst
R4   see record   kitale_tile  routed, GDS         +7.5         0          n/a         0         0    n/a         r4_r5_tile_route.rst
R5   ea679a9      kitale_tile  routed, GDS         +10.3        0          +1.9 (FF)   0         0    8,193       r4_r5_tile_route.rst
R2t  ea679a9      kitale_ice   routed (trial)      -161.3       n/a        +5.6 (FF)   0         0    n/a         r2_top_route.rst
R2   4091b1b      kitale_ice   detailed route      -290.1 (GR)  n/a        +14.8 (FF)  0         0    n/a         r2_top_route.rst
R6   4091b1b      kitale_tile  routed, GDS         +32.4        0          +5.8 (FF)   0         0    8,193       r4_r5_tile_route.rst
S6   4091b1b      kitale_tile  sign-off PASS       +32.4        n/a        +7.3 (FF)   n/a       n/a  8,193       r4_r5_tile_route.rst
R7   4091b1b      kitale_ice   routed, GDS         -109.7       -262.6     +5.1 (FF)   0         0    n/a         r2_top_route.rst
F2   4091b1b      both         flat timing         -223.4       -12,047.7  +5.7 (FF)   n/a       n/a  n/a         f2_flat_r7.rst
S6b  c460665+     kitale_tile  sign-off PASS       +32.4        n/a        +7.3 (FF)   n/a       n/a  8,193       r8_r9_top_route.rst
R8a  see record   kitale_ice   global route        -105.8 (GR)  n/a        +3.8 (FF)   0         n/a  n/a         r8_r9_top_route.rst
R8   62ed663      kitale_ice   routed, ECO, GDS    +26.9        0          +5.9 (FF)   0         0    n/a         r8_r9_top_route.rst
F3   62ed663      both         flat timing         -109.0       -9,079.7   +7.3 (FF)   n/a       n/a  n/a         r8_r9_top_route.rst
R9   75e5120      kitale_ice   routed, ECO, GDS    +28.7        0          +5.5 (FF)   0         0    n/a         r8_r9_top_route.rst
S9   75e5120      kitale_ice   sign-off, partial   +28.7        n/a        +5.5 (FF)   n/a       n/a  n/a         r8_r9_top_route.rst
R10  489e864+     kitale_ice   routed, ECO, GDS    +5.8         0          +6.5 (FF)   0         0    n/a         r10_top_route.rst
F5   d417a32      both         flat timing         -28.6        -31.0      -9.7 (FF)   n/a       n/a  n/a         r10_top_route.rst
S10  d417a32      kitale_ice   sign-off FAIL       +5.8         n/a        +6.5 (FF)   n/a       n/a  n/a         r10_top_route.rst
S11  6114a64      kitale_ice   sign-off PASS       +5.8         n/a        +6.5 (FF)   n/a       n/a  n/a         r10_top_route.rst
U2   841a431      both         mutants             n/a          n/a        n/a         n/a       n/a  n/a         u2_mutants.rst
C2   c38de3f      kitale_ice   scan stitching      -12.7        -92.3      +38.4       n/a       n/a  n/a         c2_scan_hops_pin_slew.rst
C1   878d4cf      both         clock reports       n/a          n/a        n/a         n/a       n/a  n/a         c1_clock_reports.rst
F6   8a46fdb      both         flat timing, modes  -28.6        -31.0      -9.7 (FF)   n/a       n/a  n/a         c1_clock_reports.rst
C3   d5ce6ab      kitale_ice   scan stitching      -10.2        -21.9      +31.7       n/a       n/a  n/a         c3_scan_r12.rst
R11  2902def      kitale_tile  routed, GDS         +16.3        0          +6.6 (FF)   0         0    8,242       r11_tile_route.rst
S12  ff51535      kitale_tile  sign-off PASS       +16.3        n/a        +0.8 (FF)   n/a       n/a  8,181       r11_tile_route.rst
R12  1cdc6ed      kitale_ice   routed, ECO, GDS    +5.6         0          -6.7 (FF)   0         0    n/a         r12_r13_top_route.rst
S13  1cdc6ed      kitale_ice   sign-off, stopped   n/a          n/a        -7.7 (FF)   n/a       n/a  n/a         r12_r13_top_route.rst
R13  0122ded+     kitale_ice   routed, ECO, GDS    +19.7        0          +3.9 (FF)   0         0    n/a         r12_r13_top_route.rst
F7   0122ded+     both         flat timing, modes  +16.3        0          -30.4       n/a       n/a  n/a         r12_r13_top_route.rst
S14  0122ded+     kitale_ice   sign-off PASS       +25.3        n/a        +2.6        n/a       n/a  n/a         r12_r13_top_route.rst
R14  ded660c      kitale_ice   routed, ECO, GDS    +13.7        0          +4.7 (FF)   0         0    n/a         r14_r17_top_clock.rst
F8   ded660c      both         flat timing, modes  -2.3         -2.3       +5.8 (FF)   n/a       n/a  n/a         r14_r17_top_clock.rst
R15  c74dab9      kitale_tile  routed, GDS         +20.9        0          +6.2 (FF)   0         0    8,228       r14_r17_top_clock.rst
S15  c74dab9      kitale_tile  sign-off PASS       +20.9        n/a        +8.1 (FF)   n/a       n/a  8,228       r14_r17_top_clock.rst
S16  777e1cf      kitale_tile  sign-off PASS       +20.9        n/a        +8.1 (FF)   n/a       n/a  8,228       r14_r17_top_clock.rst
R16  0882a40+     kitale_ice   routed, ECO, GDS    +7.2         0          +8.4 (FF)   0         0    n/a         r14_r17_top_clock.rst
S17  0882a40+     kitale_ice   sign-off FAIL       -0.4         n/a        n/a         n/a       n/a  n/a         r14_r17_top_clock.rst
R17  777e1cf      kitale_ice   routed, ECO, GDS    +7.7         0          +8.4 (FF)   0         0    n/a         r14_r17_top_clock.rst
S18  777e1cf      kitale_ice   sign-off PASS       +7.4         n/a        +10.7 (FF)  n/a       n/a  n/a         r14_r17_top_clock.rst
F9   777e1cf      both         flat timing, modes  +13.5        0          +8.1 (FF)   n/a       n/a  n/a         r14_r17_top_clock.rst
Z0   f9ffda5      both         stopped at top CTS  n/a          n/a        n/a         n/a       n/a  n/a         z1_make_signoff.rst
R19  f9ffda5      kitale_tile  routed, GDS         +20.9        0          +6.2 (FF)   0         0    8,228       z1_make_signoff.rst
S19  f9ffda5      kitale_tile  sign-off PASS       +20.9        n/a        +8.1 (FF)   n/a       n/a  8,228       z1_make_signoff.rst
Z1   515c24e      both         make signoff        n/a          n/a        n/a         n/a       n/a  n/a         z1_make_signoff.rst
S20  515c24e      kitale_tile  sign-off PASS       +20.9        n/a        +8.1 (FF)   n/a       n/a  8,228       z1_make_signoff.rst
R20  515c24e      kitale_ice   routed, ECO, GDS    +16.7        0          +4.5 (FF)   0         0    1,758       z1_make_signoff.rst
S21  515c24e      kitale_ice   sign-off PASS       +17.0        n/a        +5.1 (FF)   n/a       n/a  1,758       z1_make_signoff.rst
F10  515c24e      both         flat timing, modes  +20.9        0          +3.1 (FF)   n/a       n/a  n/a         z1_make_signoff.rst
S22  515c24e      kitale_tile  release bars PASS   +20.9        n/a        +8.1 (FF)   n/a       n/a  8,228       z1_make_signoff.rst
S23  515c24e      kitale_ice   release bars PASS   +17.0        n/a        +5.1 (FF)   n/a       n/a  1,758       z1_make_signoff.rst
D1   515c24e      kitale_ice   DRC, second draw    n/a          n/a        n/a         n/a       0    n/a         z1_make_signoff.rst
Z2   072e67f      both         make signoff        n/a          n/a        n/a         n/a       n/a  n/a         z2_make_signoff.rst
R21  072e67f      kitale_tile  routed, GDS         +20.9        0          +6.2 (FF)   0         0    8,228       z2_make_signoff.rst
S24  072e67f      kitale_tile  sign-off PASS       +20.9        n/a        +8.1 (FF)   n/a       n/a  8,228       z2_make_signoff.rst
R22  072e67f      kitale_ice   routed, ECO, GDS    +16.7        0          +4.5 (FF)   0         0    1,758       z2_make_signoff.rst
S25  072e67f      kitale_ice   sign-off PASS       +17.0        n/a        +5.1 (FF)   n/a       n/a  1,758       z2_make_signoff.rst
F11  072e67f      both         flat timing, modes  +20.9        0          +3.1 (FF)   n/a       n/a  n/a         z2_make_signoff.rst
S26  718edfa      kitale_tile  release bars PASS   +20.9        n/a        +8.1 (FF)   n/a       n/a  8,228       z2_make_signoff.rst
S27  718edfa      kitale_ice   release bars PASS   +17.0        n/a        +5.1 (FF)   n/a       n/a  1,758       z2_make_signoff.rst
D2   718edfa      kitale_ice   DRC, third draw     n/a          n/a        n/a         n/a       0    n/a         z2_make_signoff.rst
F12  072e67f      both         flat trace, OCV     +52.4        n/a        +30.1 (FF)  n/a       n/a  n/a         v1_timing_models.rst
V1   b8151ae      kitale_ice   timing models       n/a          n/a        n/a         n/a       n/a  n/a         v1_timing_models.rst
S28  c53a477      kitale_tile  release bars PASS   +20.9        n/a        +8.1 (FF)   n/a       n/a  8,228       z2_make_signoff.rst
S29  c53a477      kitale_ice   release bars PASS   +17.0        n/a        +5.1 (FF)   n/a       n/a  1,758       z2_make_signoff.rst
B2   bc00cfb      kitale_ice   bench, 12 runs      n/a          n/a        n/a         n/a       n/a  n/a         b2_status_forced_take.rst
R23  b879ab1      kitale_tile  routed, GDS         +20.9        0          +6.2 (FF)   0         0    8,228       z3_z4_make_signoff.rst
Z3   8f74eeb      both         make signoff, stop  n/a          n/a        n/a         n/a       n/a  n/a         z3_z4_make_signoff.rst
S30  8f74eeb      kitale_tile  sign-off PASS       +20.9        n/a        +8.1 (FF)   n/a       n/a  8,228       z3_z4_make_signoff.rst
R24  8f74eeb      kitale_ice   routed, ECO, GDS    -29.7        -37.5      +4.6 (FF)   0         0    n/a         z3_z4_make_signoff.rst
Z4   0348554      both         make signoff        n/a          n/a        n/a         n/a       n/a  n/a         z3_z4_make_signoff.rst
S32  0348554      kitale_tile  sign-off PASS       +20.9        n/a        +8.1 (FF)   n/a       n/a  8,228       z3_z4_make_signoff.rst
R25  0348554      kitale_ice   routed, ECOs, GDS   +6.8         0          +4.8 (FF)   0         0    1,826       z3_z4_make_signoff.rst
S33  0348554      kitale_ice   sign-off PASS       +6.6         n/a        +7.1 (FF)   n/a       0    1,826       z3_z4_make_signoff.rst
F13  0348554      both         flat timing, modes  +1.1         0          +7.3 (FF)   n/a       n/a  n/a         z3_z4_make_signoff.rst
S34  6bb0cf8      kitale_tile  release bars PASS   +20.9        n/a        +8.1 (FF)   n/a       n/a  8,228       z5_release_1_3.rst
S35  6bb0cf8      kitale_ice   release bars PASS   +6.6         n/a        +7.1 (FF)   n/a       0    1,826       z5_release_1_3.rst
V2   dcee110      kitale_ice   timing models       n/a          n/a        n/a         n/a       n/a  n/a         z5_release_1_3.rst
Z5   6bb0cf8      both         make signoff, stop  n/a          n/a        n/a         n/a       n/a  n/a         z5_release_1_3.rst
R26  6bb0cf8      kitale_tile  routed, GDS         +20.9        0          +6.2 (FF)   0         0    8,228       z5_release_1_3.rst
S36  6bb0cf8      kitale_tile  sign-off PASS       +20.9        n/a        +8.1 (FF)   n/a       n/a  8,228       z5_release_1_3.rst
R27  6bb0cf8      kitale_ice   routed, ECOs, GDS   +6.8         0          +4.8 (FF)   0         0    1,826       z5_release_1_3.rst
F14  6bb0cf8      both         flat timing, modes  +1.1         0          +7.3 (FF)   n/a       n/a  n/a         z5_release_1_3.rst
D3   8f72ebc      kitale_ice   DRC, second draw    n/a          n/a        n/a         n/a       0    n/a         z6_make_signoff.rst
D4   8f72ebc      kitale_ice   DRC, third draw     n/a          n/a        n/a         n/a       0    n/a         z6_make_signoff.rst
Z6   2f48d36      both         make signoff, stop  n/a          n/a        n/a         n/a       n/a  n/a         z6_make_signoff.rst
R28  2f48d36      kitale_tile  routed, GDS         +20.9        0          +6.2 (FF)   0         0    8,228       z6_make_signoff.rst
S38  2f48d36      kitale_tile  sign-off PASS       +20.9        n/a        +8.1 (FF)   n/a       n/a  8,228       z6_make_signoff.rst
R29  2f48d36      kitale_ice   routed, ECOs, GDS   +6.8         0          +4.8 (FF)   0         0    1,826       z6_make_signoff.rst
F15  2f48d36      both         flat timing, modes  +1.1         0          +7.3 (FF)   n/a       n/a  n/a         z6_make_signoff.rst
===  ===========  ===========  ==================  ===========  =========  ==========  ========  ===  ==========  ====================

RTL freeze
==========

RTL freeze is declared at commit 81bab48, the last commit that changed rtl/. Coverage joined CI
with it (the sign-off command's coverage check in both levels' CI runs: top 99.3% of lines and
99.0% of branches, tile 99.3% and 99.1%, against 90%). Tile R6 and top R7 were built from that RTL.

One RTL change followed the freeze, with its reason from a report: run R7's extracted timing
missed by 109.7 ps from the readout request port through the readout control to tile 4's fetch
pin, so each tile's fetch strobe passes one more register in the channel (commit 7f04b1f). The stage
has no reset. The tiles' RTL is unchanged; the bench passes 13/13
with the same figures, and coverage stays in CI.
