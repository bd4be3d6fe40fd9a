===============================================
V1: timing models of the hand-off at chip level
===============================================

Flat timing F11 differed from the top's own timing by up to 31.1 ps on paths that cross a tile's
boundary. Run F12 traced those paths, and it showed that the tile's timing models leave out the
5% on-chip variation inside the tile. The top's models, which chip integration reads, are
written the same way, so run V1 measured every arc of them against the session that wrote it.

F12: flat timing with the variation taken out of the tiles
==========================================================

F12 repeated F11's flat sessions of func mode at SS and FF on Z2's netlists and SPEF, with a
scratch copy of the flat script (not committed). After the constraints it set the derate to 1.0
on every cell and net inside the eight tiles and timed F11's compare lines that touch a tile
again. The results are listed in the table below (slack in ps).

======  =====  =====  =====  ================  ===============================================
Corner  Check  Flat   Top    Flat, tiles 1.0   Path
======  =====  =====  =====  ================  ===============================================
SS      hold   96.6   120.2  121.3             u_fold.data_out[5] to u_tile_7/backward_data_q[5]
FF      hold   30.1   43.5   44.3              u_fold.data_out[5] to u_tile_7/backward_data_q[5]
SS      hold   99.6   106.8  123.1             u_tile_7/forward_out_start to u_fold.start_stage[0]
SS      setup  125.3  135.0  148.6             u_tile_4 tile_ready to tiles_ready
FF      setup  402.0  407.3  415.3             u_tile_4 tile_ready to tiles_ready
FF      hold   42.7   46.8   55.3              u_tile_0/readout_out_data[117] to u_readout
SS      hold   160.9  192.0  204.2             u_tile_6/forward_out_data[35] to u_tile_7
FF      hold   70.6   88.8   95.8              u_tile_0/forward_out_data[28] to u_tile_1
SS      setup  52.4   72.7   111.6             u_tile_4/readout_out_data[37] to u_tile_3
FF      setup  432.5  439.1  466.0             u_tile_4/readout_out_data[37] to u_tile_3
======  =====  =====  =====  ================  ===============================================

On the one path that enters a tile from the top's registers, flat timing without the variation in
the tile agrees with the top's own figure within 1.1 ps, so the tile model's input check holds
none of it. Paths that leave a tile come out 7 to 39 ps above the top's figure instead, because
the top's session derates a tile model's clock-to-output arc as it derates any cell. F11 applies
the variation everywhere, passes, and stays the check of record for paths across the boundary.

V1: the top's models against their session
==========================================

``make view-margins`` (tests/handoff/view_margins.py, commit b8151ae, a step of ``make handoff``)
ran in Z2's clone on R22. For each corner alone it opens the session in which the hand-off writes
the top's model: R22's database and SPEF, R21's tile models and the functional constraints
without driving cells. Clock uncertainty is set to 0, since chip-level
timing adds its own. Each input is launched at its clock port's edge and each output is loaded
with the first load of the model's tables. Every check and clock-to-output arc of the written
model is then set against the session's figure, once with the constraints' variation and once
without it. The largest amounts by which the written models are optimistic are listed in the table
below (ps), with the range without the variation in parentheses.

======  ======================  ======================  ======================  ======================
Corner  Input hold              Input setup             Output, early           Output, late
======  ======================  ======================  ======================  ======================
SS      59.2 (0.0)              60.1 (-941.0 to 0.0)    116.0 (11.2 to 62.5)    52.7 (-4.2 to -2.2)
TT      46.1 (0.0)              46.2 (-941.0 to 0.0)    83.6 (8.2 to 45.1)      38.7 (-2.8 to -1.6)
FF      38.6 (0.0)              38.7 (-941.0 to 0.0)    66.3 (6.1 to 35.6)      30.8 (-2.0 to -1.2)
======  ======================  ======================  ======================  ======================

Without the variation every check agrees exactly and every late arrival lies within 4.2 ps below
the model's, so the models hold the session's figures without the variation. The early outputs
stay 6 to 63 ps off even then, because each clock-to-output arc has one table, the late arrival.
The setup figures of -941.0 ps are scan_in's, which the constraints give two periods and the model
one. The largest amounts lie on scan_in[9] (hold), snapshot_valid (setup) and readout_valid (both
output columns). Some lines of the tool's report, from ``make THREADS=8 handoff`` in Z2's clone:

::

    VIEW MARGINS slow input hold: 342 arcs, view optimistic by up to 59.2 ps (scan_in[9] fall: session 31.4, view -27.8); without the derate -0.0 to 0.0 ps
    VIEW MARGINS slow output early: 314 arcs, view optimistic by up to 116.0 ps (readout_valid fall: session 1016.8, view 1132.8); without the derate 11.2 to 62.5 ps

Early and late models
=====================

The hand-off now adds an early and a late model of kitale_ice at each corner. Every clocked arc
is moved to the session's figure where that is the more pessimistic one: checks in both models,
and clock-to-output tables, shifted as a whole, to the early arrival in the early model and to
the late one in the late model. The script then reads both models with OpenSTA as a chip-level
timer would (``read_liberty -min`` and ``-max``, the block alone in a wrapper, propagated
clocks) and requires every figure within 0.05 ps. All 1,312 figures of each corner came back
within 0.00 ps, with 964 of the 998 arcs of a model moved.

The first trials of the script ran in another checkout, whose build folder held the models of an
earlier tile, so their scan_in figures, which pass through the tiles, differed by up to 5 ps from
those above. Only the run in Z2's clone is recorded. The first hand-off with the new models then
failed its own read-back (``VIEWS FAIL kitale_ice pins: not every view could be read``), because
the pin comparison still expected four views of the top. With the count corrected (commit
77c1764) the same folder reads back 25 of 25.

A first version shifted each clock-to-output table at its first load. Read back, readout_data[116]
came out 22.3 ps late in the early model, because a timer looks the table up at the pin's own
capacitance (19.0 fF) plus the load. The shift is now taken at that point.

The read-back was seen to fail on a bad input. With one hold check of the FF early model lowered
by 5 ps in a scratch copy, and with a folder that holds no model, the script stops:

::

    VIEW MARGINS FAIL: fast: the early and late views read back up to 5.00 ps away from their figures
    VIEW MARGINS FAIL: no view /var/cache/scratch/nonexistent/kitale_ice_fast.lib

Not covered
===========

The three combinational arcs from core_reset_n to outputs stay as written. The tile's models stay
as written, since the top was built and signed off with them. F12 ran func mode only, at SS and
FF. The models were not read in an ideal-clock analysis, in which OpenSTA takes the model's clock
tree arcs out of every arc.
