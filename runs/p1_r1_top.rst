=========================================
P1 and R1: the top placed and routed
=========================================

P1 placed the top at 542.6 x 360.7 um with the tile's views from its clock-tree database: WNS
-28.5 ps at SS with an ideal clock, three failing endpoints, hold +34.2 ps. All three ran from
core_reset_n through the reset mask gates to snapshot_ready, readout_request_ready and
readout_valid, where the 376 ps input budget and the 330 ps output budget leave 207 ps. Before the
port masks were kept off internal transfer terms (commit 82a3ee9) the same port reached internal
registers and the slack was -99 ps.

R1 took the top through scan (16 chains, each through one tile chain, lock-up latches on chains 14
and 15), a clock tree with the tiles on a trunk of the project's own and each SRAM tapped early,
global and detailed routing (0 overflow, 0 router violations, 291,484 um) and GDS. With extracted
parasitics the slow corner missed setup by 231.1 ps (TNS -1,532 ps) and the fast corner missed hold
by 36.2 ps. The causes found were:

- long wires from the top to the eastern tiles (scan_in, gate_enable, core_reset_n) at 150 to
  260 ps for every 100 um on M2 and M3;
- about 100 ps of OCV on every port path, because about 1 ns of clock latency at the top's
  registers gets no common-path credit against the mean-arrival reference;
- the SRAM offsets, set on placement estimates, came out 17 to 19 ps early instead of 70 ps, which
  gives the hold misses at the factor stores;
- register skew of 179 ps and tree-pin slew of up to 243 ps at typical.

The sign-off command's full run passed lock, size, structure, design, coverage, bench, placement,
mutants and lvs, and failed equiv and rtl (the tiles' scan_in pins are tied low in the RTL and carry
the chains in the layout) and gatesim (a tile assertion fired at time 0 from a random start state,
since changed to wait for the first reset). It stopped before timing, routing, grid, power, ir, drc
and electrical reported. The top's figures rest on tile views written from the tile's clock-tree
database and on the typical-only SRAM Liberty, so they are estimates.
