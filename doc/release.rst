=============================
Kitale-ICE release notes
=============================

1 Release
=========

Kitale-ICE 1.2 is the hand-off of the block for chip integration: the interference covariance
estimator kitale_ice on ASAP7 at 1.0625 GHz (941 ps), eight copies of the hardened tile
kitale_tile under a top level with ten fakeram_256x128 SRAMs. Its layouts and figures come from
the closure run Z2, one ``make THREADS=8 signoff`` in a clean checkout of commit 072e67f with an
empty build folder (record: the runs table, Z2). The release commit adds to 072e67f the records of
that run and of the runs after it, the documents, the open-items list (signoff/pending), the
hand-off's default run names, the early and late timing models of the top (section 2) and proofs
for mutant survivors; no input of a database build or of a sign-off check differs.

Release 1.0 (commit 7f880d6) carried the same layouts: Z2's databases are byte-identical to those
of the closure run Z1 (R19 and R20) in their netlists, views and SPEF, and differ in the GDS only
in time stamps. 1.1 adds a proof for the functional mode's scan_in multicycle (``make
func-scan-in``), the flat compare's corrected top session, and the one make signoff from an empty
build folder that 1.0 lacked. 1.2 adds early and late timing models of kitale_ice for chip-level
timing, since the models that OpenROAD writes leave out the block's on-chip variation (run V1), a
third DRC draw (D2), whole-tile proofs for two mutant survivors, and a corrected derivation of the
exchange window (specification section 6.3).

=====================  ====================================================================
Item                   Value
=====================  ====================================================================
Release commit         the commit whose README names this release 1.2 (after 072e67f)
Closure run            Z2 at commit 072e67f: tile R21, top R22, flat timing F11
Sign-off, kitale_tile  S24: SIGNOFF PASS, 27 checks passed, figures recorded
Sign-off, kitale_ice   S25: SIGNOFF PASS, 29 checks passed, figures recorded
Release bars           S28 (tile) SIGNOFF PASS, 28 checks; S29 (top) SIGNOFF PASS, 30 checks
Project's own scripts  every one passes in Z2 (section 5)
Signed off             yes: one make signoff from a clean checkout and an empty build folder,
                       SIGNOFF PASS at both levels, every own script passing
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
took 82 minutes to its views, and the whole run 212.9 minutes (3 h 33 min) from an empty build folder.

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
figure. Every one ran in the closure run Z2 unless another run is named.

===========================  ===========  ===========  =============================================
Check                        Level        Run          Result
===========================  ===========  ===========  =============================================
Sign-off command, whole run  kitale_tile  S24 on R21   SIGNOFF PASS, 27 checks and the record
                                                       written; setup +20.9 ps, hold +8.1 ps at FF,
                                                       IR 0.156%, 28.35 mW
Sign-off command, whole run  kitale_ice   S25 on R22   SIGNOFF PASS, 29 checks and the record
                                                       written; setup +17.0 ps, hold +5.1 ps at FF,
                                                       IR 1.31% VSS and 1.27% VDD, 283.1 mW
                                                       (estimates: typical-only SRAM model)
Release bars                 kitale_tile  S28 on R21   SIGNOFF PASS, 28 checks (record compared:
                                                       19 of 19 figures)
Release bars                 kitale_ice   S29 on R22   SIGNOFF PASS, 30 checks (record compared:
                                                       21 of 21 figures)
DRC, second draw             kitale_ice   D1 on R20    0 violations on another 407 windows (--seed
                                                       2); R20's GDS differs from R22's only in
                                                       time stamps
DRC, third draw              kitale_ice   D2 on R22    0 violations on another 407 windows (--seed
                                                       3)
Timing models at chip level  kitale_ice   V1 on R22    written models optimistic by up to 60.1 ps
                                                       in checks, 116.0 ps on an early output at
                                                       SS; early and late models read back within
                                                       0.00 ps
Bench, bit-exact readouts    both         S24, S25     ten runs, every readout word bit-exact; 21
                                                       cycles a snapshot, 50.6 M/s, switch cost 21
Coverage                     both         S24, S25     top 99.3% lines, 99.0% branches; tile 99.3%
                                                       and 99.1%
Mutants                      both         S24, S25     bars passed; six survivors listed (run U2)
Mutant proofs                kitale_tile  b0196d8      18 of 18 SBY tasks proved (make
                                                       mutant-proofs), the store-port ones for
                                                       every tile index
Scan shift simulation        kitale_tile  R21          2 chains of 3,394 flip-flops
Scan shift simulation        kitale_ice   R22          16 chains, 55,753 flip-flops, clocks 1 ns
                                                       apart each way
Func mode reads no scan_in   both         R21, R22     FUNC SCAN_IN PASS (proof for the scan_in
                                                       multicycle)
Clock report                 kitale_tile  R21          every corner and mode; slew 49.2 ps at SS
Clock report                 kitale_ice   R22          every target at every corner and mode;
                                                       slew 49.4 ps at SS
Routed slice check           kitale_tile  R21          15 of 15, worst 0.000 um from the site
Routed floorplan check       kitale_ice   R22          18 of 18, longest scan hop 218.8 um
Tile input pin slew          kitale_ice   R22          worst 62.5 ps at SS (budget 80 ps)
SLVT share                   both         R21, R22     0.08% and 0.75% of cells (limit 32%)
Flat timing                  both         F11          passes both modes at SS and FF; setup
                                                       +20.9 ps, hold +3.1 ps at FF
Four-state reset check       kitale_ice   Z2           XCHECK PASS
Reference model accuracy     model        M1           within every bound
Hand-off read-back           both         b0196d8      25 of 25 views read back
===========================  ===========  ===========  =============================================

6 What was not run
==================

The following were not run, or were run only in part:

- DRC on the whole die: the sign-off deck runs on a sample of 10 um windows (407 of the top's
  2,035 in S25, 36 of the tile's 153 in S24), D1 drew another 407 of the top's with --seed 2
  and D2 another 407 with --seed 3. The other windows were not checked, and the overlap of the
  three draws was not counted.
- LVS with devices: the kit has no LVS deck, so sign-off traced the GDS's metal and vias to the
  cells' pins, took the SRAMs as their abstracts and did not look inside the tiles at the top.
- Timing of the SRAMs at SS and FF: their Liberty is typical-only and carries 10% of derate, so
  every path that touches an SRAM, and the SRAM clock offsets' hold margin, is an estimate.
- Power of the SRAMs: it is what the SRAM's Liberty states, so the top's power and IR drop are
  estimates. The activity comes from a run without cell delays, so glitch power is left out.
- Gate-level simulation with delays: the sign-off command's gate-level runs take cells from
  Liberty with no delay.
- The release bars were run at commit c53a477 on Z2's build, before the release commit added
  their records and the mutant proofs; the release commit changes no input of either run.

7 Open items
============

The one item in signoff/pending is listed in the table below with its figure. The sign-off
command's checks pass at both levels, the mutants' bars included, so it records the bench's
reach, not a failed check.

====================  ============================================================================
Item                  Figure and cause
====================  ============================================================================
mutant_survivors      six survivors, top 28 of 30 and 19 of 20, tile 27 of 30 and 20 of 20 (S24,
                      S25): three proved to change no output, one changes only the timing of
                      flush writes, one needs a power-up state of registers without reset that no
                      bench within the sign-off command's rules can set, and one (top 30) is
                      proved to cut no prefetch but may let a waiting flush or readout take the
                      store port up to 2 cycles sooner, which is not proved harmless (run U2)
====================  ============================================================================

The following are not open items but limit what the figures say:

- Paths through the SRAMs, the SRAM clock leads and the top's power and IR drop rest on the SRAM's
  typical-only Liberty and are estimates.
- The top's least hold slack is +5.1 ps at FF on the snapshot input ports (S25), with the
  combiner's clock balanced to the port registers' mean as the integration notes state.
- The three lock-up latches on core_clock stand 112.7 to 117.0 ps after the top's mean at SS; they
  pass only scan data, and the scan shift simulation passes with the clocks 1 ns apart.
- The tile's timing models leave out the variation inside the tile, so the top's own timing is
  optimistic at the tiles' input checks (23.6 ps at SS on the hold path from the fold registers
  into tile 7, run F12). Flat timing F11 applies the variation inside the tiles and passes.
- The three combinational arcs from core_reset_n to outputs stay as OpenROAD wrote them in the
  early and late models.
