=============================
Kitale-ICE design review
=============================

1 Plan review
=============

The plan was reviewed against the requirements before design work started, by working concrete
cases through it. Each finding that held is listed in the table below with its failing case, its
severity, the fix now in the specification and the test or run that covers it.

====  ========  =================================================  ====================================  ===================================
ID    Severity  Failing case                                       Fix                                   Covered by
====  ========  =================================================  ====================================  ===================================
R1    serious   One backward delay in every tile cannot serve the  Two delays: D_b in every tile and     Tile assertion (one issue a cycle
                fold from row 7 to row 8; at L = 36 row 8 issues   three fold registers at the top,      into the rotation unit); bit-exact
                into the rotation unit while row 7 still holds it  derived from L = 38 (specification    readouts of every bench run
                                                                   section 4.3)
R2    serious   16 micro-rotations reach only +-99.9 degrees, so   Quadrant stage ahead of the phase     Model test (four quadrants);
                -8000 + 1000j keeps 73 degrees of error            vectoring and rotation, its flag      bench run quadrants
                                                                   held per stage
R3    minor     A theta direction bit drives 80 add/subtract       Budget names 80 selects               Placed timing report of the theta
                selects, not 64                                                                          stage
R4    serious   The kit's SRAM model ORs writes, so a cleared      The project's overwrite model in      Bench run readout (record written
                record stays X and no bit ever falls               every simulation                      back twice with bits falling)
R5    serious   A ring write of k lands while about 30 snapshots   k sampled when a frame is decided     Bench run k_change
                are in the array, mixing two values of f           and carried in the frame header
R6    serious   A compute reset alone returns the applied k to     Reload through the crossing after     Bench run core_reset (non-default
                its reset value while the ring keeps the written   the reset, ports not ready until it   k before the reset)
                value                                              lands
R7    serious   A gated tile misses a synchronous reset, and a     Link inputs and wake-up logic on      Bench run gated_reset
                gated link register never wakes the tile           the free clock, gate enables forced
                                                                   on in reset
R8    serious   A beat or readout word completes at the first      Ready and valid outputs forced low    Bench runs core_reset and
                edge of a reset, and a cut readout has no end      combinationally by the reset; the     both_resets
                marker                                             combiner is reset with the block
R9    serious   With balanced clocks about 1,380 SRAM inputs miss  Each SRAM clocked about 70 ps early   Hold at FF on SRAM inputs in the
                50 ps of hold at FF by 30 to 40 ps                 (at FF)                               top's timing and flat timing (not
                                                                                                         run yet)
R10   serious   One point source per 50 um feed gives 2.7% drop    Sources along 10 um landings on M9,   Power and IR runs at both levels
                at the top                                         split 0.3% tile and 1.7% top          (not run yet)
R11   minor     Logic budget is 750 ps, not 800                    Budget corrected, compensation        Placed timing at SS within 5%
                                                                   structure given
R12   minor     5,000 scan flops and 20,000 other cells need       60 x 120 um tile until trial          Trial synthesis and floorplan check
                about 7,200 um2 at 58%                             synthesis
====  ========  =================================================  ====================================  ===================================

2 Second review of the plan
===========================

A second reading of the plan and the requirements found the cases in the table below.

====  ========  =================================================  ====================================  ===================================
ID    Severity  Failing case                                       Fix                                   Covered by
====  ========  =================================================  ====================================  ===================================
S1    serious   The array fed x, not x^H, gives the conjugate      The array input negates Q of every    Model test (x0 = 1000,
                covariance: x0 = 1000, x1 = 1000j gives r01 =      element, formed in 17 bits so that    x1 = 1000j against x x^H); every
                +1000j where x0 conj(x1) = -1e6 j is needed        -32768 becomes +32768 exactly         bit-exact bench readout
S2    serious   Factor entries in snapshot LSB saturate at k = 10  Factor LSB = 64 snapshot LSB, 2      Model test (steady diagonal at full
                once rms |x0| exceeds 1,448, about 27 dB below     guard bits in a 20-bit internal       scale, k = 10); bench run quadrants
                full scale                                         word
S3    serious   A readout requested in mid-run holds the rest of   The request is accepted only once     Bench run workload (mid-run
                the run for about 33 frames and idles the array,   the input has moved to another        requests), throughput figure
                46.6 M/s against 49.2                              group, or after 64 frames
S4    serious   A scan chain passing from ring_clock to            Chains grouped by clock, a lock-up    Scan shift simulation with 1 ns of
                core_clock registers loses a bit when the ring     latch at each clock change, skew      skew each way (not built yet: scan
                clock arrives 200 ps early in the SoC              tolerance stated (section 10.1)       is stitched after placement)
====  ========  =================================================  ====================================  ===================================
