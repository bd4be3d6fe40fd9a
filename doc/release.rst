=============================
Kitale-ICE release notes
=============================

1 Release
=========

Kitale-ICE 1.3 is the hand-off of the block for chip integration: the interference covariance
estimator kitale_ice on ASAP7 at 1.0625 GHz (941 ps), eight copies of the hardened tile kitale_tile
under a top level with ten fakeram_256x128 SRAMs. Its layouts and figures come from the closure run
Z4, one ``make THREADS=8 signoff`` at commit 0348554 (tile R23, top R25; record: the runs table,
Z4), whose build folder the hand-off and the release bars read. Z4's tile came from ``make
tile-all`` in the same build folder; Z5, one make THREADS=8 signoff in a clean clone of commit
6bb0cf8 with an empty build folder, rebuilt both layouts with the same netlists, DEF, SPEF and
tile views; it was stopped during the top's sign-off (section 3). The release commit adds to
0348554 the records of these runs, the documents, the hand-off's default run names and the figures
of the top's early and late models on R25 (run V2); no input of a database build or of a sign-off
check differs. After the tag, the specification (sections 6.3, 9.1, 11 and 12) and the integration
notes (sections 6 and 7) were corrected, and Z6 and the DRC draws D3 and D4 ran on main; the
hand-off's files are unchanged.

Release 1.2 (commit b879ab1) carried the layouts from before the RTL change of commit bc00cfb
(tile R21, top R22). 1.3 carries that change (record B2): the status handshake of the
configuration crossing runs through a compute reset, and a readout request that has waited 1,344
cycles is taken even when beat 3 of a snapshot of its group is the next beat. kitale_tile is
unchanged (R23 reads as R21 in every figure); the top was laid out again with a link ECO stage
(R25). 1.3 also corrects the interface description: readiness after a late ring reset, and the
cycle in which snapshot_ready is low for a forced readout take. Releases 1.1 and 1.2 added the
proof for the functional mode's scan_in multicycle, one make signoff from an empty build folder
(Z2), and the early and late timing models of kitale_ice (run V1, now V2 on R25).

=====================  ====================================================================
Item                   Value
=====================  ====================================================================
Release commit         the commit whose README names this release 1.3 (after 0348554)
Closure run            Z4 at commit 0348554: tile R23, top R25, flat timing F13
Sign-off, kitale_tile  S32: SIGNOFF PASS, 27 checks passed, record unchanged
Sign-off, kitale_ice   S33: SIGNOFF PASS, 29 checks passed, figures recorded
Release bars           S34 (tile) SIGNOFF PASS, 28 checks; S35 (top) SIGNOFF PASS, 30 checks
Project's own scripts  every one passes in Z4 (section 5)
Repeat from scratch    Z5 at 6bb0cf8 and Z6 at 2f48d36, empty build folders: tiles R26 and
                       R28 and tops R27 and R29, the same netlists, DEF, SPEF and tile views
                       as R23 and R25; S36 and S38 SIGNOFF PASS, every own script passing;
                       both stopped during the top's sign-off (S37, S39)
Signed off             yes: SIGNOFF PASS at both levels in Z4 and with the release bars,
                       every own script passing
=====================  ====================================================================

2 Contents
==========

``make handoff`` collects the views of both levels under build/handoff/kitale_tile and
build/handoff/kitale_ice, as listed in the table below. build/handoff holds one MANIFEST with the
size and SHA-256 sum of every file, the commit that it was collected from and the runs of record
(and SHA256SUMS for sha256sum -c), and the target refuses to run with a file missing or a tree
with changes.

===================================  =======================================================
File                                 Content
===================================  =======================================================
LEVEL.gds                            layout; the top's includes the tile's
LEVEL.lef                            abstract, with the M6 (tile) or M9 (top) supply pins
LEVEL_slow.lib, _typical, _fast      timing views per corner, from the extracted layout,
                                     each written in a session that loads its corner alone
kitale_ice_CORNER_early.lib, _late   the top's models for hold and for setup at chip level,
                                     with the block's 5% on-chip variation (integration
                                     notes, section 9.4)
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
make THREADS=8 handoff            the top's views and their early and late models, then
                                  build/handoff for both levels
make ci                           the test command: RTL, bench and early checks of both levels
================================  =============================================================

make signoff runs in three phases: the tile to GDS and views (tile-all); then the top's build
(top-finish) beside the tile's sign-off and checks (tile-signoff, tile-scan-shift,
tile-clock-report, tile-check-routed); then the top's sign-off (top-signoff) beside the top's
checks (top-clock-report, top-check-routed, top-tile-pin-slew, top-scan-shift, func-scan-in,
flat-timing, vt-share, xcheck). Each step runs even when one before it has failed. In Z2 the tile
took 82 minutes to its views, and the whole run 212.9 minutes (3 h 33 min) from an empty build
folder. Z5 ran 347 minutes (21:29 to 03:17 UTC) from an empty build folder, beside the release bars
and hand-off runs of this release, and was stopped during the top's sign-off. Z6, beside two DRC
draws for its first 155 minutes, took 124 minutes to the tile's views, 280 minutes to the top's
GDS and 333 minutes to the end of the top's own checks, and was stopped 67 minutes into the top's
sign-off.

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
figure. Every one ran in the closure run Z4 unless another run is named.

===========================  ===========  ===========  =============================================
Check                        Level        Run          Result
===========================  ===========  ===========  =============================================
Sign-off command, whole run  kitale_tile  S32 on R23   SIGNOFF PASS, 27 checks, record unchanged;
                                                       setup +20.9 ps, hold +8.1 ps at FF, IR
                                                       0.156%, 28.35 mW
Sign-off command, whole run  kitale_ice   S33 on R25   SIGNOFF PASS, 29 checks and the record
                                                       written; setup +6.6 ps, hold +7.1 ps at FF,
                                                       IR 1.31% (9.2 mV), 283.3 mW (estimates:
                                                       typical-only SRAM model)
Release bars                 kitale_tile  S34 on R23   SIGNOFF PASS, 28 checks (record compared:
                                                       19 of 19 figures)
Release bars                 kitale_ice   S35 on R25   SIGNOFF PASS, 30 checks (record compared:
                                                       21 of 21 figures)
Sign-off command, repeat     both         S36 to S39   Z5 and Z6 from empty build folders: S36
                                                       and S38 SIGNOFF PASS (S38 27 checks, lock
                                                       included); S37 and S39 stopped before
                                                       their DRC ended
DRC, second and third draw   kitale_ice   D3, D4       0 violations on another 407 windows each
                                                       (--seed 2 and 3) on R25, as D1 and D2 on
                                                       the earlier tops R20 and R22
Timing models at chip level  kitale_ice   V2 on R25    written models optimistic by up to 59.6 ps
                                                       in checks, 108.9 ps on an early output at
                                                       SS; early and late models read back within
                                                       0.01 ps
Bench, bit-exact readouts    both         S32, S33     twelve runs at the top, every readout word
                                                       bit-exact; 21 cycles a snapshot, 50.6 M/s,
                                                       switch cost 21
Coverage                     both         S32, S33     top 99.3% lines, 99.0% branches; tile 99.3%
                                                       and 99.1%
Mutants                      both         S32, S33     bars passed; six survivors listed (run U2)
Mutant proofs                kitale_tile  b0196d8      18 of 18 SBY tasks proved (make
                                                       mutant-proofs), the store-port ones for
                                                       every tile index; the tile is unchanged
Scan shift simulation        kitale_tile  R23          2 chains of 3,394 flip-flops
Scan shift simulation        kitale_ice   R25          16 chains, 56,294 bits, clocks 1 ns apart
                                                       each way
Func mode reads no scan_in   both         R23, R25     FUNC SCAN_IN PASS (proof for the scan_in
                                                       multicycle)
Clock report                 kitale_tile  R23          every corner and mode; slew 49.2 ps at SS
Clock report                 kitale_ice   R25          every target at every corner and mode;
                                                       slew 56.7 ps at SS
Routed slice check           kitale_tile  R23          15 of 15, worst 0.000 um from the site
Routed floorplan check       kitale_ice   R25          18 of 18, longest scan hop 215.8 um
Tile input pin slew          kitale_ice   R25          worst 61.2 ps at SS (budget 80 ps)
SLVT share                   both         R23, R25     0.08% and 1.19% of cells (limit 32%)
Flat timing                  both         F13          passes both modes at SS and FF; setup
                                                       +1.1 ps at SS, hold +7.3 ps at FF
Four-state reset check       kitale_ice   Z4           XCHECK PASS
Reference model accuracy     model        M1           within every bound
Hand-off read-back           both         bac9973      25 of 25 views read back
===========================  ===========  ===========  =============================================

6 What was not run
==================

The following were not run, or were run only in part:

- DRC on the whole die: the sign-off deck runs on a sample of 10 um windows (407 of the top's
  2,035 in S33 and S35, 36 of the tile's 153 in S32). On R25, D3 drew another 407 of the top's
  windows with --seed 2 and D4 another 407 with --seed 3, with 0 violations. The overlap of the
  three draws was not counted, and the other windows were not checked.
- LVS with devices: the kit has no LVS deck, so sign-off traced the GDS's metal and vias to the
  cells' pins, took the SRAMs as their abstracts and did not look inside the tiles at the top.
- Timing of the SRAMs at SS and FF: their Liberty is typical-only and carries 10% of derate, so
  every path that touches an SRAM, and the SRAM clock offsets' hold margin, is an estimate.
- Power of the SRAMs: it is what the SRAM's Liberty states, so the top's power and IR drop are
  estimates. The activity comes from a run without cell delays, so glitch power is left out.
- Gate-level simulation with delays: the sign-off command's gate-level runs take cells from
  Liberty with no delay.
- The release bars were run at commit 6bb0cf8 on Z4's build, before the release commit added
  their records; the release commit changes no input of either run.
- The status handshake's sweep of compute resets is checked by an RTL assertion, which the
  gate-level runs do not see.

7 Open items
============

The one item in signoff/pending is listed in the table below with its figure. The sign-off
command's checks pass at both levels, the mutants' bars included, so it records the bench's
reach, not a failed check.

====================  ============================================================================
Item                  Figure and cause
====================  ============================================================================
mutant_survivors      six survivors, top 28 of 30 and 19 of 20, tile 27 of 30 and 20 of 20 (S32,
                      S33): three proved to change no output, one changes only the timing of
                      flush writes, one needs a power-up state of registers without reset that no
                      bench within the sign-off command's rules can set, and one (top 30) is
                      proved to cut no prefetch but may let a waiting flush or readout take the
                      store port up to 2 cycles sooner, which is not proved harmless (run U2)
====================  ============================================================================

The following are not open items but limit what the figures say:

- Paths through the SRAMs, the SRAM clock leads and the top's power and IR drop rest on the SRAM's
  typical-only Liberty and are estimates.
- The top's least hold slack is +7.1 ps at FF, the removal check of core_reset_n at the compute
  reset synchronizer (S33), with the combiner's clock balanced to the port registers' mean as the
  integration notes state.
- The three lock-up latches on core_clock stand 110.2 to 113.8 ps after the top's mean at SS (R25); they
  pass only scan data, and the scan shift simulation passes with the clocks 1 ns apart.
- The tile's timing models leave out the variation inside the tile, so the top's own timing is
  optimistic at the tiles' input checks (23.6 ps at SS on the hold path from the fold registers
  into tile 7, run F12 on R22). Flat timing F13 applies the variation inside the tiles and passes;
  its least setup slack is +1.1 ps at SS, on the link from tile 3's forward header output into
  tile 4, where the top's own timing reads +24.2 ps.
- The three combinational arcs from core_reset_n to outputs stay as OpenROAD wrote them in the
  early and late models.
