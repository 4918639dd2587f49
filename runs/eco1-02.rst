===================================================================
eco1-02: revision 1 on full-06, new cells at their connections' centre
===================================================================

The run took revision 1 (eco/eco1-rtl.patch as of commit 7cb87f4) through the
ECO stage of mk/eco_flow.mk on full-06's routed database at six threads, with
the ECO scripts of commit 80d9d0d. It was stopped in the repair step after the
route, because the patch step had already shown the cause below and the fix
was cheaper to judge on a new patch step.

Patch
=====

The patch step printed::

  eco_patch: 8 endpoints changed, 1315 more equal by simulation only;
  0 registers added, 0 removed; 144 gates new
  eco: 96 cells left driving nothing were removed, 0 of them new
  eco: 224 new cells placed, 63 cells of the start resized or moved
  worst slack max -0.808
  tns max -2.518

The eight endpoints are the credit_ok registers of the eight pacers. At the
placement estimate after the patch's own repair, all eight missed setup,
output 5 by most. Its path runs from the pace rate register in the register
file through the credit adder (3.70 ns to the adder's last inverter) and then
through nine new gates to credit_ok::

  eco1_99  nor2b_2  (334.6, 669.1)   input cells_left[0] from the scheduler
  eco1_94  nand3_1  (390.7, 877.0)   0.535 ns
  eco1_93  and2_2   (426.2, 1013.0)  0.484 ns
  eco1_92  o21ai_1  (433.4, 1368.4)  slew 0.953 ns, 62 fF, 0.877 ns
  eco1_91  nand3_1  (597.6, 1239.8)  slew 0.896 ns, 1.095 ns
  credit_ok           (461.8, 1368.4)  arrival 8.122, required 6.499 (ideal clock)

The pacer of output 5 stands at y = 1,390 um and its scheduler's cells_left
register at y = 306 um. Each new cell started at the centre of the cells that
it connects to, so the compare of the credit against cells_left was spread
over the 1 mm between them, in gates of the smallest size, and repair of the
patch could not buffer it back.

Fix
===

New cells now start at the register that their cone feeds, the hint that
eco_patch.py gives each cell (commit 840254e). The far inputs then arrive as
single nets, which repair can buffer, while the adder's late output stays
local to the compare. The patch step of the same revision on the same
database then read as follows, at the placement estimate after repair.

=====================================  ============  ===========
Figure                                 eco1-02       Fixed
=====================================  ============  ===========
New cells placed (with repair's)       224           210
Start cells resized or moved           63            0
Nets rerouted                          334           288
WNS (ns)                               -0.808        +1.321
TNS (ns)                               -2.518        0.000
=====================================  ============  ===========

The route of eco1-02 took 1,048 s (detailed routing 11 min 47 s at six
threads, clean) and left 30 nets over the antenna ratio. The fixed placement
was taken to the end in eco1-03.
