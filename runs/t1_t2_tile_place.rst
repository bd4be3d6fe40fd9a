==================================================
T1 and T2: first placements of kitale_tile
==================================================

Both runs take the full tile from ORFS synthesis through the project's floorplan, grid, scan
flip-flop swap, bit-slice placement, timing-driven global placement and detailed placement, at
58% starting utilization. Timing is read with the sign-off SDC (scan flip-flops, clock gates, 5%
derates, 28 ps setup and 8 ps hold uncertainty) at SS with an ideal clock.

T1 (RTL before the registered bank read, ABC speed script) placed at WNS -228.1 ps with 389
failing endpoints. Its worst path ran from a tag register through the bank's read multiplexer
into the forgetting scale's adder in one cycle:

::

    Startpoint: u_boundary.tag_q[0][34]
    Endpoint:   u_boundary.u_scale.result_q[15]
    ...         _50783_/Y (MAJx2_ASAP7_75t_L)   784.9
    ...         u_boundary.u_scale.result_q[15]/D   1112.6 data arrival
                                                    -228.1 slack (VIOLATED)

The next class (-135 to -154 ps) was the theta micro-rotation stages, where ABC's speed script had
turned the Kogge-Stone carry network into chains of MAJ gates.

Two fixes went into T2. The bank entry is now read one cycle ahead and registered in the
forgetting scale, which makes the diagonal recursion 20 cycles (the limit) and leaves the row
latency at 38. Synthesis uses ABC_AREA = 1, whose ORFS script maps for delay, which kept the
prefix adders.

==================================  ============  ============
Figure                              T1            T2
==================================  ============  ============
Synthesized cells                   53,495        56,281
Cell area after scan swap (um2)     7,571         7,429
Die (um)                            81.2 x 162.0  82.5 x 164.2
WNS (ps)                            -228.1        +6.0
TNS (ps)                            -19,310       0
Hold, ideal clock (ps)              n/a           +40.7
Worst path                          bank to scale store merge to store_write_data
==================================  ============  ============

In T2 the worst path runs from the context bank's landing register through the shared-word merge
to store_write_data (6 to 22 ps of slack). Its select fans out through four buffer levels to
128 bits, so it is the path to watch after routing. The theta stages have +218 ps, the phase
stages +255 ps, the phase compensation +75 ps and the output compensation +152 ps.

The tile is 2.2 times the plan's 25,000 cells: 6,788 flip-flops, 160 adders of 22 bits in the
CORDIC stages, eight compensations and the bank multiplexers. CONTEXT_GROUPS stays at 2, the
value nearest the plan. The flow's own report of T2 read -93.9 ps because it timed scan_enable
at 55% of the period; the flow now gives that port no input delay, since sign-off holds it at 0
in the func mode.
