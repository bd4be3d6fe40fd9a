=================
Kitale-ICE runs
=================

Every run that decided something is listed in the table below, with its record. WNS and TNS are
setup figures at the slow corner (SS, 0.63 V, 100 C), with an ideal clock before the clock tree and
with extracted parasitics after routing. Hold is at the slow corner with an ideal clock before the
tree, and at the fast corner (FF) where marked. DRC is the router's count. Area is the standard-cell
area.

====  ===========  ==========  ================  ==========  ==========  =========  ========  =====  ==========  ==================
Run   Commit       Level       Stage reached     WNS (ps)    TNS (ps)    Hold (ps)  Overflow  DRC    Area (um2)  Record
====  ===========  ==========  ================  ==========  ==========  =========  ========  =====  ==========  ==================
M1    634e277      model       accuracy test     n/a         n/a         n/a        n/a       n/a    n/a         m1_guard_bits.rst
T1    (RTL 22:47)  kitale_tile detailed placement -228.1     -19,310     n/a        n/a       n/a    7,571       t1_t2_tile_place.rst
T2    788755a      kitale_tile detailed placement +6.0       0           +40.7      n/a       n/a    7,544       t1_t2_tile_place.rst
B1    788755a      kitale_ice  bench, 9 runs     n/a         n/a         n/a        n/a       n/a    n/a         b1_bench.rst
P1    9be1773      kitale_ice  detailed placement -28.5      -60.8       +34.2      n/a       n/a    n/a         p1_r1_top.rst
R3    3569e40      kitale_tile routed, GDS       +29.6       0           +9.3 (FF)  0         0      8,220       r3_tile_route.rst
R1    3569e40+     kitale_ice  routed, GDS       -231.1      -1,532      -36.2 (FF) 0         0      n/a         p1_r1_top.rst
U1    9be1773+     both        mutants           n/a         n/a         n/a        n/a       n/a    n/a         u1_mutants.rst
====  ===========  ==========  ================  ==========  ==========  =========  ========  =====  ==========  ==================
