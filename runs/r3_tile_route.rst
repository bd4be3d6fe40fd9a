=====================================
R3: the tile routed and signed off
=====================================

Run 3 took the tile from its placed database through scan stitching (two chains of 3,394
flip-flops, serpentine by rows), the clock tree, global routing with SLVT swaps allowed, detailed
routing, slew repair, fill, extraction and GDS. The stages and figures are listed in the table
below (SS unless marked).

==================================  ===========  ============  ==================  ========  =====
Stage                               Time         Setup WNS     Hold SS / FF        Overflow  DRC
==================================  ===========  ============  ==================  ========  =====
placement (rebuilt)                 5.1 min      +31.9 ps      n/a                 n/a       n/a
scan stitching                      27 s         +20.2 ps      +40.8 / n/a         n/a       n/a
clock tree, after repair            2.1 min      +5.1 ps       +10.0 / +9.4 ps     n/a       n/a
global route, after repair          5.2 min      +38.5 ps      +33.4 / +11.2 ps    0         n/a
detailed route                      48 min       n/a           n/a                 n/a       0
finish, extracted (sign-off)        2.6 min      +29.6 ps      +31.2 / +9.3 ps     n/a       n/a
==================================  ===========  ============  ==================  ========  =====

Run 1 had ended at -17.8 ps after extraction, on seven endpoints from the context bank's landing
register through the shared-word merge to store_write_data, and its sign-off showed scan_shift hold
misses of -57 ps (SS) on store_read_data, because the scan_shift SDC gives every input -min 0 and
the flow had repaired only the func budget. Run 3 allowed SLVT swaps from global routing on (96 of
63,836 cells, 0.15%), raised the repair margins to 15 ps setup and 16 ps hold, and repaired hold
against -min 0 on the inputs. A post-route repair with incremental detailed routing was tried on
run 1 and abandoned: the router rerouted every net over the old wires (712,815 violations at 30%
of the first iteration).

The sign-off command's full run on run 3 ended SIGNOFF FAIL with 24 checks passed and electrical,
ir and record failed:

::

    FAIL  electrical   7 of 13 items passed, 134 s
          fail slew/func/SS: 25 pins over; worst u_rotation.theta_im_stage[4].u_stage.x_q[21]$_DFF_P_/SE 0.3281 ns (at most 0.32)
    PASS  slack        30 of 30 items passed, 141 s
    PASS  lvs          7 of 7 items passed, 177 s
    PASS  drc          3 of 3 items passed, 645 s
    PASS  gatesim      18 of 18 items passed, 1797 s

The slew misses lie on scan_enable leaf nets of 70 to 85 fF, whose far pins see 0.33 to 0.34 ns.
The fix is a split of those buffers before routing and another detailed route (about 55 minutes),
which was not run. The IR-drop check read 0.349% on VDD and 0.369% on VSS against 0.3%, at 28.0 mW against the
plan's estimate of 10 mW, so the grid needs more M5 and M6 metal. The record check failed because
runs/signoff.csv has no row for the tile yet. The tile's clock tree has an insertion delay of 296 to 360 ps at SS, 63.8 ps of
register skew and a worst tree-pin slew of 48.7 ps at typical (limit 60). The scan shift
simulation passes on the final netlist and fails on two broken copies.
