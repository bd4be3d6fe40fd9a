===================================
B1: first full testbench pass
===================================

All nine runs of the top-level testbench passed on commit 788755a under
`signoff run --only lock,design,bench` at both levels (bench 26 s at the tile, 27 s at the top).
Every readout word was compared bit-exactly with the reference model. The figures are listed in
the table below.

=============================  ========  =====================================
Figure                         Value     Limit
=============================  ========  =====================================
snapshot_interval_cycles       21        at most 21
snapshot_rate_msps             50.6      at least 49.2 (at 941 ps)
switch_cost_cycles             21        at most 21
=============================  ========  =====================================

The rate is measured over 60 runs of steady state (1,650 snapshots in 34,650 cycles). The gaps
between run starts were exactly 27 x 21 or 28 x 21 cycles, so no empty frame was inserted at a
switch between runs of 27 or 28 snapshots.

The top's design check failed in that run because designs/kitale_ice.json did not name its
macros (kitale_tile, fakeram_256x128); the list was added after it. Not run: gate-level
simulation, coverage and mutants.
