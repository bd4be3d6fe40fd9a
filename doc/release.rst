=================================
Kitale-ICE 1.0 release notes
=================================

1 Release
=========

Kitale-ICE 1.0 is the first hand-off of the block for chip integration: the interference
covariance estimator kitale_ice on ASAP7 at 1.0625 GHz (941 ps), eight copies of the hardened
tile kitale_tile under a top level with ten fakeram_256x128 SRAMs. Its layouts and figures come
from the closure run Z1, one ``make THREADS=8 signoff`` in a clean checkout of commit 515c24e
(record: the runs table, Z0 and Z1). The release commit adds to 515c24e only the records of that
run, runs/signoff.csv as that run wrote it, the layout pictures, the documents, the open-items
list (signoff/pending) and the hand-off's default run names in top.mk; no input of a build step
or of a sign-off check differs.

=====================  ====================================================================
Item                   Value
=====================  ====================================================================
Release commit         the commit whose README names this release 1.0 (after 515c24e)
Closure run            Z1 at commit 515c24e: tile R19, top R20, flat timing F10
Sign-off, kitale_tile  S20: SIGNOFF PASS, 27 checks passed, figures recorded
Sign-off, kitale_ice   S21: SIGNOFF PASS, 29 checks passed, figures recorded
Release bars           S22 (tile) SIGNOFF PASS, 28 checks; S23 (top) SIGNOFF PASS, 30 checks
Project's own scripts  every one passes in Z1 (section 5)
Signed off             every check passes; the run started with Z0's tile (section 7)
=====================  ====================================================================

2 Contents
==========

``make handoff`` collects the views of both levels under build/handoff/kitale_tile and
build/handoff/kitale_ice, as listed in the table below. Each folder holds a MANIFEST with the
SHA-256 sum of every file, the commit that it was collected from and the runs of record, and the
target refuses to run with a file missing or a tree with changes.

===================================  =======================================================
File                                 Content
===================================  =======================================================
LEVEL.gds                            layout; the top's includes the tile's
LEVEL.lef                            abstract, with the M6 (tile) or M9 (top) supply pins
LEVEL_slow.lib, _typical, _fast      timing views per corner, from the extracted layout,
                                     each written in a session that loads its corner alone
LEVEL.v                              final netlist, scan chains stitched
LEVEL.spef                           parasitics of the final layout (one RC model serves
                                     every corner)
func.sdc, scan_shift.sdc             constraints of the two modes
MANIFEST                             checksums, commit and runs
===================================  =======================================================

The fakeram_256x128 SRAMs have an abstract and a typical-only Liberty in the kit and no layout,
so the top's GDS leaves their cells empty for the SoC's memories. The hand-off also names the
tile's bit-slice placement script (flow/kitale_tile/slice_place.tcl, run by ``make tile-slices``)
and the bit-exact reference model (``python3 model/test_model.py`` for its accuracy test,
``python3 model/gen_cases.py`` for the bench's cases). The repository holds the RTL and its
testbench, the model, the constraints, the flow scripts, the sign-off configuration, the
documents (specification, interface, integration notes, design review and these notes) and the
records of every run that decided something.

3 Rebuilding
============

The release is rebuilt from a clean checkout with the make targets listed in the table below.
OpenROAD's results from global routing on depend on the thread count, so the count is pinned
at THREADS=8, the value of the closure run.

================================  =============================================================
Command                           Result
================================  =============================================================
make THREADS=8 signoff            both levels to GDS, the sign-off command at each level with
                                  --record, and the project's own scripts; fails if any step
                                  fails
make THREADS=8 handoff            the top's views, then build/handoff for both levels
make ci                           the test command: RTL, bench and early checks of both levels
================================  =============================================================

make signoff runs in three phases: the tile to GDS and views (tile-all); then the top's build
(top-finish) beside the tile's sign-off and checks (tile-signoff, tile-scan-shift,
tile-clock-report, tile-check-routed); then the top's sign-off (top-signoff) beside the top's
checks (top-clock-report, top-check-routed, top-tile-pin-slew, top-scan-shift, flat-timing,
vt-share, xcheck). Each step runs even when one before it has failed. In Z0 the tile took 84
minutes to its views; in Z1 the top took 66 minutes from synthesis to GDS and its sign-off
took 68 minutes; Z1's wall time was 135.7 minutes with the tile already built.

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
KLayout                                    0.30.8         GDS streaming, hand-off read-back
Icarus Verilog                             13.0           four-state reset check
Verilator                                  5.046          scan shift simulations, bench
Python                                     3.11.7         reference model, case generator
=========================================  =============  ===================================

5 What was run
==============

The checks behind this release are listed in the table below with the run that made each
figure. Every one ran in the closure run Z1 unless another run is named.

===========================  ===========  ===========  =============================================
Check                        Level        Run          Result
===========================  ===========  ===========  =============================================
Sign-off command, whole run  kitale_tile  S20 on R19   SIGNOFF PASS, 27 checks and the record
                                                       written; setup +20.9 ps, hold +8.1 ps at FF,
                                                       IR 0.156%, 28.35 mW
Sign-off command, whole run  kitale_ice   S21 on R20   SIGNOFF PASS, 29 checks and the record
                                                       written; setup +17.0 ps, hold +5.1 ps at FF,
                                                       IR 1.31% VSS and 1.27% VDD, 283.1 mW
                                                       (estimates: typical-only SRAM model)
Release bars                 kitale_tile  S22 on R19   SIGNOFF PASS, 28 checks
Release bars                 kitale_ice   S23 on R20   SIGNOFF PASS, 30 checks (record compared:
                                                       21 of 21 figures)
DRC, second draw             kitale_ice   D1 on R20    0 violations on another 407 windows (--seed 2)
Bench, bit-exact readouts    both         S20, S21     ten runs, every readout word bit-exact; 21
                                                       cycles a snapshot, 50.6 M/s, switch cost 21
Coverage                     both         S20, S21     top 99.3% lines, 99.0% branches; tile 99.3%
                                                       and 99.1%
Mutants                      both         S20, S21     bars passed; six survivors listed (run U2)
Scan shift simulation        kitale_tile  R19          2 chains of 3,394 flip-flops
Scan shift simulation        kitale_ice   R20          16 chains, 55,753 flip-flops, clocks 1 ns
                                                       apart each way
Clock report                 kitale_tile  R19          every corner and mode; slew 49.2 ps at SS
Clock report                 kitale_ice   R20          every target at every corner and mode;
                                                       slew 49.4 ps at SS
Routed slice check           kitale_tile  R19          15 of 15, worst 0.000 um from the site
Routed floorplan check       kitale_ice   R20          18 of 18, longest scan hop 218.8 um
Tile input pin slew          kitale_ice   R20          worst 62.5 ps at SS (budget 80 ps)
SLVT share                   both         R19, R20     0.08% and 0.75% of cells (limit 32%)
Flat timing                  both         F10          passes both modes at SS and FF; setup
                                                       +20.9 ps, hold +3.1 ps at FF
Four-state reset check       kitale_ice   Z1           XCHECK PASS
Reference model accuracy     model        M1           within every bound
Hand-off read-back           both         c62d6d1      19 of 19 views read back
===========================  ===========  ===========  =============================================

6 What was not run
==================

The following were not run, or were run only in part:

- DRC on the whole die: the sign-off deck runs on a sample of 10 um windows (407 of the top's
  2,035 in S21, 36 of the tile's 153 in S20), and D1 drew another 407 of the top's with
  --seed 2. The other windows were not checked, and the overlap of the two draws was not counted.
- LVS with devices: the kit has no LVS deck, so sign-off traced the GDS's metal and vias to the
  cells' pins, took the SRAMs as their abstracts and did not look inside the tiles at the top.
- Timing of the SRAMs at SS and FF: their Liberty is typical-only and carries 10% of derate, so
  every path that touches an SRAM, and the SRAM clock offsets' hold margin, is an estimate.
- Power of the SRAMs: it is what the SRAM's Liberty states, so the top's power and IR drop are
  estimates. The activity comes from a run without cell delays, so glitch power is left out.
- Gate-level simulation with delays: the sign-off command's gate-level runs take cells from
  Liberty with no delay.
- The release bars were run on commit 515c24e's build in the closure run's clone, before the
  release commit added its records; the release commit changes no input of either run.

7 Open items
============

Every open item stands in signoff/pending with its figure, and is listed in the table below. The
sign-off command's checks and the release bars pass at both levels, so these items are those of
the closure run's form and of the bench's reach.

====================  ============================================================================
Item                  Figure and cause
====================  ============================================================================
make_signoff_one_run  Z1 ran make signoff end to end (status 0, 135.7 minutes) but began with the
                      tile R19 that Z0 had built in the same clone from the same tile inputs, so
                      no make signoff has yet completed from an empty build folder. Z0 began from
                      one and stopped at the top's clock tree stage (finding C15, fixed in
                      515c24e).
mutant_survivors      six survivors, top 28 of 30 and 19 of 20, tile 27 of 30 and 20 of 20 (S20,
                      S21): two proved to change no output, one changes only the timing of flush
                      writes, one needs a power-up state of registers without reset, two need
                      store-port overlaps that the switch rule excludes (run U2); the last two
                      are not proved
====================  ============================================================================

The following are not open items but limit what the figures say:

- Paths through the SRAMs, the SRAM clock leads and the top's power and IR drop rest on the SRAM's
  typical-only Liberty and are estimates.
- The top's least hold slack is +5.1 ps at FF on the snapshot input ports (S21), with the
  combiner's clock balanced to the port registers' mean as the integration notes state.
- The three lock-up latches on core_clock stand 112.7 to 117.0 ps after the top's mean at SS; they
  pass only scan data, and the scan shift simulation passes with the clocks 1 ns apart.
