=============================
Kitale-ICE design review
=============================

1 Plan review
=============

The architecture plan was reviewed against the requirements before design work started, by
working concrete cases through it. Each finding that held is listed in the table below with its
failing case, its severity, the fix now in the specification and the test or run that covers
it. Runs are named as in the table of runs.

====  ========  ==============================  ==========================  ========================
ID    Severity  Failing case                    Fix                         Covered by
====  ========  ==============================  ==========================  ========================
R1    serious   One backward delay in every     Two delays, D_b in every    Tile assertion of one
                tile cannot serve the fold      tile and three fold         issue a cycle into the
                from row 7 to row 8: at L = 36  registers at the top,       rotation unit; bit-exact
                row 8 issues into the rotation  derived from L = 38         readouts of every bench
                unit while row 7 still holds    (specification, section     run (S21: bench 14 of
                it.                             4.3).                       14).
R2    serious   Sixteen micro-rotations reach   Quadrant stage ahead of     Model test (four
                only +-99.9 degrees, so -8000   the phase vectoring and     quadrants); bench run
                + 1000j keeps 73 degrees of     rotation, its flag held     quadrants.
                error.                          per stage.
R3    minor     A theta direction bit drives    The budget names 80         Placed timing of the
                80 add/subtract selects, not    selects.                    theta stages: +218 ps in
                64.                                                         T2.
R4    serious   The kit's SRAM model ORs        The project's overwrite     Bench run readout (a
                writes, so a cleared record     model in every simulation,  record written back
                stays X and no bit ever falls.  named as the macro's model  twice with bits
                                                in sign-off.                falling).
R5    serious   A ring write of k lands while   k sampled when a frame is   Bench runs k_change and
                about 30 snapshots are in the   decided and carried in the  k_in_flight: a k write
                array, mixing two values of f.  frame header                with that carrier's
                                                (specification, section     snapshots in the
                                                8).                         buffers, every readout
                                                                            word against the splits
                                                                            that specification
                                                                            section 8.1 allows.
R6    serious   A compute reset alone returns   Reload through the          Bench run core_reset
                the applied k to its reset      crossing after the reset;   (non-default k before
                value while the ring keeps the  ports not ready until it    the reset).
                written value.                  lands.
R7    serious   A gated tile misses a           Link inputs and wake-up     Bench run gated_reset.
                synchronous reset, and a gated  logic on the free clock;
                link register never wakes the   gate enables forced on in
                tile.                           reset.
R8    serious   A beat or readout word          Ready and valid outputs     Bench runs core_reset
                completes at the first edge of  forced low through logic    and both_resets.
                a reset, and a cut readout has  by the reset; the combiner
                no end marker.                  is reset with the block.
R9    serious   With balanced clocks about      Each SRAM clocked about 70  SRAMs 121.0 to 132.7 ps
                1,380 SRAM inputs miss 50 ps    ps early at FF.             ahead at SS and 73.0 to
                of hold at FF by 30 to 40 ps.                               87.4 ps at FF (R20 clock
                                                                            report); hold at FF met
                                                                            at every SRAM input in
                                                                            S21 and flat timing F10
                                                                            (estimates: typical-only
                                                                            SRAM model).
R10   serious   One point source per 50 um      Sources along 10 um         IR drop 0.156% in the
                feed gives 2.7% drop at the     landings on M9; split 0.3%  tile (S20) and 1.27%
                top.                            tile and 1.7% top.          VDD, 1.31% VSS at the
                                                                            top (S21, estimate).
R11   minor     The logic budget is 750 ps,     Budget corrected;           Setup at SS: +6.0 ps
                not 800.                        compensation structure      placed (T2), +20.9 ps
                                                given.                      routed tile (S20), +17.0
                                                                            ps routed top (S21).
R12   minor     5,000 scan flops and 20,000     60 x 120 um until trial     Trial synthesis (56,459
                other cells need about 7,200    synthesis, then 82.512 x    cells) and the floorplan
                um2 at 58%, more than 56 x 112  164.160 um from 7,443.4     check.
                um.                             um2 of cells
                                                (specification, section
                                                11.1).
====  ========  ==============================  ==========================  ========================

2 Second review of the plan
===========================

A second reading of the plan and the requirements found the cases in the table below.

====  ========  ==============================  ==========================  ========================
ID    Severity  Failing case                    Fix                         Covered by
====  ========  ==============================  ==========================  ========================
S1    serious   The array fed x, not x^H,       The array input negates Q   Model test (x0 = 1000,
                gives the conjugate             of every element, formed    x1 = 1000j against x
                covariance: x0 = 1000, x1 =     in 17 bits so that -32768   x^H); every bit-exact
                1000j gives r01 = +1000j where  becomes +32768 exactly.     bench readout.
                x0 conj(x1) = -1e6 j is
                needed.
S2    serious   Factor entries in snapshot LSB  Factor LSB = 64 snapshot    Model test (steady
                saturate at k = 10 once the     LSB, in an internal word    diagonal at full scale,
                rms of x0 exceeds 1,448, about  of 22 bits with 4 guard     k = 10); bench run
                27 dB below full scale.         bits (run M1).              quadrants.
S3    serious   A readout requested in mid-run  The request is taken only   Bench run workload (mid-
                holds the rest of the run for   once the input has moved    run requests): 50.6 M/s
                about 33 frames and idles the   to another group, or after  in B1 and S21.
                array: 46.6 M/s against 49.2.   64 frames.
S4    serious   A scan chain passing from       Chains grouped by clock, a  Scan shift simulation
                ring_clock to core_clock        lock-up latch at each       with the clocks 1 ns
                registers loses a bit when the  change of clock, chains     apart each way: passes
                ring clock arrives 200 ps       ending on core_clock, skew  on R20 (Z1).
                early in the SoC.               tolerance stated.
====  ========  ==============================  ==========================  ========================

3 Findings in closure
=====================

Implementation and sign-off found the cases in the table below. Each changed the design, its
flow or its sign-off, or stays open with its figure among the open items of the release.

====  ========  ==============================  ==========================  ========================
ID    Severity  Failing case                    Fix                         Covered by
====  ========  ==============================  ==========================  ========================
C1    serious   The tile's timing views were    The views read the finish   R20 and S21 on the
                written without parasitics      stage's SPEF (266.4 to      routed tile's views;
                (clock path 209.9 to 280.3 ps   337.8 ps at SS).            flat timing F10 passes
                at SS against the tile's own                                at SS and FF (tile to
                297.5 to 359.5 ps), so the top                              top hold +42.7 ps at
                clocked its register root and                               FF).
                channel registers 57 ps early
                (F4: tiles_flushed -75.7 ps).
C2    serious   The top drives tile input pins  The tile is timed with an   Tile-pin slew check on
                with slow edges (205 ps at      80 ps edge at every input,  R20 (worst 62.5 ps of
                tile 3's backward header, 394   its views carry 80 ps as    3,103 pins, none over 80
                of 3,373 data inputs over 100   each input's                ps); flat timing F10
                ps on R10), which the tile's    max_transition, and the     (tile to tile setup
                scalar input constraints do     top's repair holds every    +52.4 ps at SS).
                not see: F5 misses two tile-    tile input pin to it at
                to-tile paths by 28.6 ps.       SS.
C3    minor     Each tile's scan output feeds   Chains ordered so that no   Scan stage and routed
                the top's part of its chain up  hop exceeds 230 um          floorplan check: longest
                to about 450 um away, and func  (specification, section     hop 218.8 um against 230
                mode times that hop at one      9.3); the scan stage stops  um on R20.
                period: F4 missed by 109.0 ps   on a longer hop.
                at the readout buffer's SI
                pins.
C4    serious   The clock trunk to the tiles    A trunk from a west-edge    Top clock report on R20:
                reaches 176.1 ps of tree-pin    entry along the channel,    every tree pin within 60
                slew at TT on R10 (177.5 ps on  repeaters every 50 um, a    ps (49.4 ps at SS);
                R9), against the 60 ps of the   pin buffer per tile, a      every group target met
                top clock report. Repeaters     third balance on the        at SS, TT and FF in both
                every 50 um cost 150 ps of      routed extraction           modes (tile pins 19.2,
                insertion and the port paths'   (specification, section     9.8 and 16.2 ps).
                margin (R8 trial).              10.2).
C5    minor     A leaf buffer input in the      The tile's constraints      Tile clock report on
                tile's clock tree reaches 68.5  limit clock-path slew to    R19: 49.2 ps worst at
                ps at TT on R6 against the 60   60 ps, and the tree stage   SS, passes every corner
                ps of the tile clock report;    splits every tree net over  and mode.
                register clock pins see 35.6    45 ps at SS between two
                ps.                             drivers.
C6    serious   The bank read multiplexer and   The entry is read a cycle   T2 (+6.0 ps); tile
                the forgetting scale did not    ahead and registered; the   assertion of the
                fit in one cycle: T1 missed by  diagonal recursion becomes  20-cycle recursion in
                228.1 ps.                       20 cycles, the limit.       every bench run.
C7    serious   With 2 guard bits the           Internal word of 22 bits    Model accuracy test
                truncation bias, multiplied by  with 4 guard bits (run      (0.0224 at k = 10, bound
                the forgetting loop, gave a     M1).                        0.028).
                relative error of 0.097 in R^H
                R at k = 10.
C8    serious   The readout fetch to tile 4     Each tile's fetch strobe    Setup met in R8 to R20;
                crossed the die in one cycle:   passes one more register    bench 14 of 14 (S21).
                R7 missed setup by 109.7 ps.    in the channel, the one
                                                RTL change after freeze.
C9    serious   The first routed tile read      M5 pitch halved to 2.7 um   IR drop 0.156% VDD and
                0.349% VDD and 0.369% VSS of    and the strap sets centred  0.136% VSS (S20 on R19).
                drop against 0.3% (R3).         (specification, section
                                                12.1).
C10   serious   The top's grid read 2.41% VDD   M7 and M8 twice as dense,   IR drop 1.27% VDD and
                and 2.50% VSS against 1.7%      and an M7 pair on each      1.31% VSS (S21 on R20,
                (R9), worst at the tiles'       tile's centre line          estimate).
                pins.                           (specification, section
                                                12.2).
C11   serious   Scan chains 14 and 15 ended on  A second lock-up latch      Crossings check in S21;
                ring_clock registers, so        returns each such chain to  scan shift simulation on
                scan_out crossed clocks (R7     core_clock registers.       R20, with the clocks 1
                crossings check).                                           ns apart each way.
C12   minor     Flat, six port paths miss hold  A third clock balance on    Flat timing F10 (R19
                at FF by up to 9.7 ps (F5),     the routed extraction       with R20): passes in
                because flat timing counts the  (specification, section     both modes at SS and FF,
                ports' budgets from a register  10.2) brings the tiles'     hold +3.1 ps at FF on a
                55 ps before the top's mean,    registers to the top's      port path that the top's
                while sign-off counts them      mean.                       own timing reads at +2.6
                from that mean.                                             ps.
C13   serious   A path from tile 3 into tile 4  Paths into a tile are held  F10: tile to tile setup
                read +15.3 ps in the top's own  to 5 ps plus 5% of the      +52.4 ps at SS in func;
                timing and -2.3 ps flat (F8):   tile's longest clock tree   the worst setup path
                the view's setup arc keeps the  path in the ECO.            lies inside the tiles
                capturing tile's clock path                                 (+20.9 ps).
                out of the 5% early derate.
C14   serious   The ECO and final stages read   The constraints are read    Sign-off S21 on R20.
                the constraints before the      again after the SPEF in
                SPEF, so the port budgets       the ECO and final stages.
                counted from a register chosen
                without parasitics: R16 read
                +7.2 ps in the flow and -0.4
                ps in sign-off S17.
C15   serious   make signoff from a clean       Each make decides the       Z1: the top built
                checkout (Z0) built the top     tile's views again when     against the routed
                against the placed tile's       the choice comes from the   tile's views from
                views: the first make chose     environment (commit         synthesis on, and signed
                them before the tile had its    515c24e).                   off (S21).
                own and exported the choice,
                which every make below it
                inherited. The clock tree
                stage stopped on the missing
                clock path.
C16   minor     The functional constraints      A proof on the final        Z2: FUNC SCAN_IN PASS on
                give paths from scan_in a       netlists (make              R21 and R22; fails on a
                second period for setup,        func-scan-in, a step of     scratch copy with one SE
                backed only by the bench's      make signoff): with         pin or one tile's
                random scan_in, which would     scan_enable and test_mode   scan_enable tied to 1.
                show a register taking scan_in  at 0, the kit's Liberty
                only where that changed a       functions folded by Yosys
                readout.                        and ABC leave no register
                                                reading scan_in.
C17   minor     The flat compare's top session  The session reads the SPEF  F11: port paths differ
                read the constraints before     first, as the flow's ECO    by 10.7 ps, the
                the SPEF, so its port           and sign-off sessions do    difference of the two
                references came from estimated  (commit 072e67f).           register sets' means
                clock arrivals: port paths                                  (record Z2).
                differed from flat by 13.6 ps
                (F10).
C18   serious   The timing models that          The hand-off adds an early  V1: every figure of the
                OpenROAD writes leave out the   and a late model of         early and late models
                5% on-chip variation and give   kitale_ice at each corner,  reads back at chip level
                each clock-to-output arc one    every clocked arc moved to  within 0.00 ps, and the
                table, the late arrival. At     the session's figure with   check fails on a model
                chip level the top's models     the variation (make         tampered by 5 ps. F11
                were optimistic by up to 60.1   view-margins, commit        covers the tile's models
                ps in checks and 116.0 ps on    b8151ae).                   inside the top (F12).
                an early output at SS (V1),
                and the tile's inside the top
                by 23.6 ps on a hold check
                (F12).
C19   minor     Specification section 6.3       Both documents now state    Proofs of every tile
                derived the exchange window     the landing, the 29 cycles  (make mutant-proofs): no
                from a landing 12 cycles        from row 0's landing to     prefetch is cut, and
                before the row's start of the   its diagonal read, and      every bank is loaded at
                previous frame, where the       that the prefetch           each diagonal and entry
                tile's landing counter (34 + E  completes before the row's  read; the tile's read
                cycles from a use) puts it up   first read, not before its  assertions in every
                to 8 cycles after that start,   start.                      bench run.
                and the interface notes said a
                row's start cannot meet its
                bank's prefetch, which it does
                in tiles 0 to 2.
====  ========  ==============================  ==========================  ========================
