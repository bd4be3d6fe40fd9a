=================================
Kitale-ICE 1.0 release notes
=================================

1 Release
=========

Kitale-ICE 1.0 is the first hand-off of the block for chip integration: the interference
covariance estimator kitale_ice on ASAP7 at 1.0625 GHz (941 ps), eight copies of the hardened
tile kitale_tile under a top level with ten fakeram_256x128 SRAMs. The release is built from
one commit, and its figures come from the closure run, a make signoff from a clean checkout of
that commit. Until that run is recorded, the figures below are those of earlier runs, tile R6 and
top R10, each marked with its run, and the places that the closure run fills are marked "closure
run". The current runs of record are tile R15 (sign-off S16) and top R17 (sign-off S18), whose
figures stand in the README and in runs/r14_r17_top_clock.rst; these notes take them over when
the release is cut.

=====================  ====================================================
Item                   Value
=====================  ====================================================
Release commit         closure run: commit hash
Closure run            closure run: run name and record in runs/
Sign-off, kitale_tile  closure run: verdict (S6b on R6: SIGNOFF PASS)
Sign-off, kitale_ice   closure run: verdict (S11 on R10: SIGNOFF PASS)
Project's own scripts  closure run: pass or fail of each (section 5)
=====================  ====================================================

2 Contents
==========

make handoff collects the views of both levels under build/handoff/kitale_tile and
build/handoff/kitale_ice, as listed in the table below. Each folder holds a MANIFEST with the
SHA-256 sum of every file and the commit that it was collected from, and the target refuses to
run with a file missing.

===================================  =======================================================
File                                 Content
===================================  =======================================================
LEVEL.gds                            layout; the top's includes the tile's
LEVEL.lef                            abstract, with the M6 (tile) or M9 (top) supply pins
LEVEL_slow.lib, _typical, _fast      timing views per corner, from the extracted layout
LEVEL.v                              final netlist, scan chains stitched
LEVEL.spef                           parasitics of the final layout
func.sdc, scan_shift.sdc             constraints of the two modes
MANIFEST                             checksums and commit
===================================  =======================================================

The fakeram_256x128 SRAMs have an abstract and a typical-only Liberty in the kit and no layout,
so the top's GDS leaves their cells empty for the SoC's memories. The repository holds the RTL
and its testbench, the bit-exact reference model, the constraints, the flow scripts, the
sign-off configuration, the documents (specification, interface, integration notes, design
review and these notes) and the records of every run that decided something.

3 Rebuilding
============

The release is rebuilt from a clean checkout with the make targets listed in the table below, in
this order. OpenROAD's results from global routing on depend on the thread count, so the count
is pinned at THREADS=8, the value of the runs of record.

================================  =============================================================
Command                           Result
================================  =============================================================
make THREADS=8 tile-all           tile from synthesis to GDS, its views and pictures
make THREADS=8 top-finish         top from synthesis to GDS, with the tile's views
make THREADS=8 handoff            the top's views, then build/handoff for both levels
make THREADS=8 signoff            both levels, the sign-off command at each, and the project's
                                  own scripts; fails if any step fails
================================  =============================================================

make signoff runs the steps tile-signoff, tile-scan-shift, tile-clock-report,
tile-check-routed, top-signoff, top-clock-report, top-check-routed, top-scan-shift,
flat-timing, vt-share and xcheck, each even when one before it has failed. It takes several
hours. The tile of record took about 95 minutes to GDS (R6) and the top about 76 minutes from its
power grid on (R10), each on 8 threads, and the sign-off runs took 28 minutes (S6) and
61 minutes (S11).

4 Tools
=======

The tools are listed in the table below, with the versions on the build machine. Sign-off is the
machine's signoff command, configured in signoff/ for each level, and the design is signed off
when signoff run gives SIGNOFF PASS at every level and the project's own scripts pass.

=========================================  =============  ===================================
Tool                                       Version        Use
=========================================  =============  ===================================
signoff                                    1.6d           sign-off of both levels
OpenROAD                                   26Q2           floorplan to GDS, views, checks
OpenROAD-flow-scripts ($FLOW_HOME)         installed      synthesis scripts, ASAP7 platform
Yosys with read_slang                      0.69           synthesis
OpenSTA (sta)                              3.1.0          flat timing across both levels
KLayout                                    0.30.8         GDS streaming
Icarus Verilog                             13.0           four-state reset check
Verilator                                  5.046          scan shift simulations, bench
Python                                     3.11.7         reference model, case generator
=========================================  =============  ===================================

5 What was run
==============

The checks behind this release are listed in the table below with the run that made each
figure.

===========================  ===========  ===========  =============================================
Check                        Level        Run          Result
===========================  ===========  ===========  =============================================
Sign-off command, whole run  kitale_tile  S6b on R6    SIGNOFF PASS, 26 checks; setup +32.4 ps,
                                                       hold +7.3 ps, IR 0.177%
Sign-off command, whole run  kitale_ice   S11 on R10   SIGNOFF PASS, 29 checks; setup +9.3 ps,
                                                       hold +6.3 ps (paths through SRAMs estimates),
                                                       IR 1.26% and 1.30% (estimate)
Bench, bit-exact readouts    both         S6b, S11     pass (S11: 13 of 13); 21 cycles a snapshot,
                                                       50.6 M/s, switch cost 21 cycles
Coverage                     both         CI           top 99.3% lines, 99.0% branches; tile 99.3%
                                                       and 99.1%
Mutants                      both         S6b, S11     bars passed; survivors listed (run U1)
Scan shift simulation        kitale_tile  R6           pass, 2 chains of 3,394 flip-flops
Scan shift simulation        kitale_ice   R10          pass, 16 chains, 55,753 flip-flops, clocks
                                                       1 ns apart each way
Routed slice check           kitale_tile  R6           15 of 15, worst 0.000 um from the site
Routed floorplan check       kitale_ice   R10          17 of 17
SLVT share                   both         R6, R10      0.15% and 0.89% of cells (limit 32%)
Flat timing                  both         F5           fails: SS -28.6 ps, FF hold -9.7 ps
Clock report                 kitale_tile  R6           fails: tree-pin slew 68.5 ps (limit 60 ps)
Clock report                 kitale_ice   R10          fails: tree-pin slew 176.1 ps (limit 60 ps)
Four-state reset check       kitale_ice   closure run  closure run: result
Reference model accuracy     model        M1           within every bound
===========================  ===========  ===========  =============================================

6 What was not run
==================

The following were not run, or were run only in part:

- The closure run itself, a make signoff of both levels in one build from a clean checkout. The
  tile of record (R6) was built from a clean checkout, and the top of record (R10) from its power
  grid stage on, over R9's synthesis and floorplan, whose inputs had not changed.
- signoff run --release, whose bars allow no open item.
- DRC on the whole top: the deck ran on 407 of the die's 2,035 windows of 10 um (S11), and the
  other windows were not checked.
- LVS with devices: the kit has no LVS deck, so sign-off traced the GDS's metal and vias to the
  cells' pins, took the SRAMs as their abstracts and did not look inside the tiles at the top.
- Timing of the SRAMs at SS and FF: their Liberty is typical-only and carries 10% of derate, so
  every path that touches an SRAM, and the SRAM clock offsets' hold margin, is an estimate.
- Power of the SRAMs: each counts an estimated 2.0 mW, so the top's power (281.5 mW) and IR drop
  are estimates. The activity comes from a run without cell delays, so glitch power is left out.
- The top's clock report at the fast corner, since the report stops at the first failing corner.
- The hand-off in the build folder of record was collected from a tree with local changes
  (commit 6114a64 with changes), so it is collected again at the release commit.

7 Open items
============

Every open item stands in signoff/pending with its figure, and is listed in the table below with
the figure of the runs of record and the place for the closure run's figure.

===================  ==========================================================  ===============
Item                 Figure on the runs of record                                Closure run
===================  ==========================================================  ===============
tile_clock_report    tree-pin slew 68.5 ps at TT on a leaf buffer input          closure run
                     against 60 ps; register clock pins 35.6 ps (R6)
top_clock_report     tree-pin slew 176.1 ps at TT on the tile trunk against      closure run
                     60 ps; register skew 143.3 ps at SS (R10)
flat_timing          SS: two tile-to-tile paths from tile 4 into tile 3,         closure run
                     -28.6 ps; FF: six port paths miss hold, -9.7 ps (F5)
tile_input_slew      394 of the tiles' 3,373 data input pins above 100 ps at     closure run
                     SS, 31 above 150 ps (R10); budget 80 ps
mutant_survivors     nine survivors over both levels, each with its reason       closure run
                     (run U1)
k_change_timing      a new k is checked only where the bench pauses the          closure run
                     carrier whose k changes
===================  ==========================================================  ===============

The sign-off command's checks pass at both levels on the runs of record, so these items are
those of the project's own scripts and of the bench's reach. The design review lists the cause
of each (findings C2, C4, C5 and C12, and R5).
