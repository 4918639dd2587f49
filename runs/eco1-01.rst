===================================================================
eco1-01: revision 1 as a physical ECO on full-04's database (trial)
===================================================================

The trial ran the ECO stage of mk/eco_flow.mk on a copy of full-04's routed
database (commit 2e223c7) at three threads, with revision 1 as
eco/eco1-rtl.patch stood when the trial began. That version dropped
credit_ok for a new register, credit_full, and made the pacer's ready
combinational. The patch was revised during the trial, and the last section
gives the revised version's patch step.

The patch and route steps ran through make. Their eco.tcl still counted the
supply nets among the changed nets, so every cell was open to the repair
before routing, and 225 cells of the start were resized or moved. The script
now leaves the supply nets out. After the route, the repair, finish and GDS
steps were started by hand with the same commands, with ANTENNA_DRT_ROUNDS =
0 and ECO_REPAIR_ANTENNAS = 0 to fit the trial's time.

Patch
=====

The revision was synthesised with the flow's settings in 64 s. The patch
script compared it with full-04's synthesis netlist and printed::

  eco_patch: 272 endpoints changed, 6713 more equal by simulation only;
  8 registers added, 8 removed; 1620 gates new; signals reused by structure
  367, by value 282, inverted 123

The 272 endpoints are 25 pacer registers and nine scheduler and transmit
registers in each of the eight outputs. The gates of 6,713 more endpoints
differ while their function does not, because Yosys maps unchanged modules
differently once another has changed (buffer_manager, whose RTL is the
same, came out with 61 more cells). Each new credit_full flop went onto a leaf
of the register tree with a free sink, and into the chain after a credit
register on the same leaf::

  eco: g_output\[1\].u_scheduler/u_pacer/credit_full$_DFF_PN0_ on leaf
  clknet_leaf_381_clk_regs (6 sinks), scan after
  g_output\[1\].u_scheduler/u_pacer/credit\[1\]$_DFF_PN0_

Three of the eight leaves reached seven sinks, the limit. The old logic that
drove nothing any more, 1,327 cells, was removed.

Timing
======

The table gives the worst setup and hold slack of the whole design at the
slow corner after each step, in ns.

=======================================  ========  =========  ========
Step                                     WNS       TNS        Hold
=======================================  ========  =========  ========
full-04 final (flow SPEF)                -0.498    -4.0       -0.190
Patch placed, placement estimate         -23.439   -4926      n/a
Patch repaired, global-route estimate    -7.870    -1490      -0.829
Routed, extracted                        -8.538    -1792      -0.086
Repaired after route, extracted          -8.048    -1779      -0.086
Final, after the reroute                 -8.065    -1780      -0.086
=======================================  ========  =========  ========

The worst path runs from the descriptor queue's read pointer through the
new frame_cells select, the pacer's credit compare, ready, the scheduler's
start decision and back into the pacer's credit, about 40 cells. Output 4's
pacer registers stand at y = 1417 um and its scheduler's near y = 620 um,
and the path runs between them twice. The revision made ready a function of
the frame's cell count in the same cycle, where full-04 read a register.
Repair on the patch's nets did not close it. The setup repair after the
route stopped on RSZ-0074 (a net that it rebuilt from the global route),
and the hold misses left are full-04's own, at SRAM data pins outside the
repair's scope.

Route
=====

The patch changed 3,545 nets, 1,621 of which lost their wires. Their
incremental global route and the detailed route took 45 minutes (2,726 s).
The router visits the whole die in rounds 0 to 2::

  round 0   11,714
  round 1    4,628
  round 2    4,650
  round 3       87
  round 4        6
  final          0

check_antennas then found 33 nets (41 pins) over the ratio. repair_antennas
stopped with a segmentation fault in setDiodeLoc on that database, so the
repair step ran without it.

Final figures
=============

The repair after the route changed 19 cells and rerouted 28 nets. Its
detailed route took rounds 0 to 7 (1,045, 856, 856, 28, 5, 2, 2 and 0
violations) and ended clean. The finish step read::

  Design area 2996850 um^2 53% utilization.
  worst slack max -8.065
  tns max -1779.727
  worst slack min -0.086

scripts/eco_compare.tcl on full-04's database and the final one printed the
figures below (fill and antenna diodes are counted apart, buffers, delay
cells and ties are not gates).

==============================  ========
Figure                          eco1-01
==============================  ========
Gates added, removed            1,620, 1,251
Flops added, removed            8, 8
Buffers added, removed          288, 76
Ties added                      6
Antenna diodes removed          4
Cells resized                   1,145
Placed cells moved              126 (0.108%)
Clock-tree cells changed        0 of 6,149
Routing violations              0
Antenna nets, pins              33, 41
==============================  ========

The comparison failed on gates added (1,620 against 150) and passed flops,
moved cells and the clock tree. The four diodes sat on nets that the patch
removed. The 1,145 resized cells follow from the open scope before routing.

The steps took 64 s (synthesis), 221 s (patch), 2,726 s (route), 2,401 s
(extraction, repair and reroute), 158 s (finish) and 24 s (GDS), 93 minutes
in all at three threads.

Revised patch
=============

The revised revision 1 registers the start condition in credit_ok and keeps
every register. Its patch step alone, on the same start, printed::

  eco_patch: 8 endpoints changed, 1315 more equal by simulation only;
  0 registers added, 0 removed; 144 gates new; signals reused by structure
  16, by value 104, inverted 0

After the patch's repair the global-route estimate read -1.481 ns and TNS
-3.27 ns, and scripts/eco_compare.tcl passed every target on the patched,
unrouted database: 144 gates and 78 buffers added, 96 gates removed, no
flop, 208 cells resized, 43 moved (0.037% of 116,896) and no clock-tree
cell changed. The route and repair of this version were not run.

Revision 2's patch against the revised revision 1, from the patch script
alone, adds nine flops (RESERVE) and 157 gates on 42 endpoints, one flop and
seven gates over the ECO targets.

Not checked
===========

Sign-off was not run on the final database or GDS. The endpoints that the
patch takes as unchanged because 8,192 random patterns agree are not proved
equal, which is left to the equivalence check of sign-off. No bench ran on
the patched netlist. The 33 antenna nets were not repaired. Revision 2 was
not run through the layout steps. Since the trial, eco.tcl also starts its
incremental global route with -allow_congestion, as the flow's repair does,
and these steps were not rerun with it.
