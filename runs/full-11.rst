==========================================================
full-11: second candidate base of release 1.2, with closure rounds
==========================================================

The run rebuilt the base from the repair after detailed routing on, on
full-10's tree and detailed route (runs/full-10.rst), with the flow of
commit ff4d9ee at NUM_CORES=10:

- the hold trim on (HOLD_TRIM=1), with the cells on the paths of least
  setup slack taken first (runs/hold-03.rst);
- a net whose pins change in a repair (a pin swap, or loads that a hold
  cell takes over) is routed again, besides the nets of new, resized and
  moved cells (flow/scripts/route_procs.tcl);
- a new stage, route_close, of closure rounds on the repaired route
  (flow/scripts/route_close.sh and route_close.tcl, settings in
  flow/close.mk).

The tree and the first route are full-10's: flow/backend.mk gained only
the route stages' settings after full-10 was built, so the stamps of the
stages from the tree to the detailed route were renewed by hand rather
than rerun (stage.sh fingerprints the whole file). A clean build of the
same commit repeats them at the same thread count.

The stages took 35 minutes (route repair) and 15 minutes (closure, two
rounds), and sign-off ran on the result with ``make signoff``, which also
built and signed off both revisions (below).

Closure rounds
==============

The route repair read +0.015 ns after its repair and the route after it
-0.111 ns (full-10: +0.051 and -0.130). Three tries of the closure stage
were needed before it served, each found by reading its log and paths:

1. Extraction in the stage's own session, before a second detailed route,
   stopped that route with DRT-1010 (non-orthogonal wires): extraction
   rewrites the router's patches in memory. Each round now extracts in a
   process of its own (route_close.sh).
2. A round with the full move set read +0.082 ns and its route -0.043 ns.
   Its 14 pin swaps (5 on the worst path) leave the swapped pin outside its
   net's SPEF parasitics, so the repair read that wire as free: the same
   sizes without the swaps read -0.117 ns on the old parasitics. The rounds
   now size only, and sizing alone took the worst path to -0.092 ns, since
   no cell on it can grow further.
3. The worst paths end at u_buffer's free count (bits 8 and 7) and start at
   buffer cells' counts on another branch. The two clocks arrive within
   0.03 ns of each other without derates, but their paths part after 1.3 ns
   of tree, so the 5% derates cost 0.28 ns, less 0.13 ns of common-path
   credit. The free count's outputs have 3.9 ns of setup slack or more. The
   round now delays the capture clock of a failing register whose outputs
   keep 0.5 ns after the delay (a clkskew_ cell between its leaf and its
   clock pin, the smallest of sg13g2_buf_1, dlygate4sd1_1 and dlygate4sd2_1
   that brings the endpoint to the target).

The third try's first round delayed four capture clocks::

  free_count[8]     dlygate4sd1_1  setup -0.111 -> +0.088 ns, outputs keep 5.144 ns
  free_count[7]     dlygate4sd1_1  setup -0.079 -> +0.114 ns, outputs keep 5.225 ns
  g_cell[62].free   buf_1          setup +0.009 -> +0.100 ns, outputs keep 0.509 ns
  release_high[13]  buf_1          setup +0.015 -> +0.105 ns, outputs keep 0.868 ns

Seven more g_cell[].free registers needed 0.011 to 0.092 ns but their
outputs keep only 0.27 to 0.44 ns, so they were left to sizing. The round
sized 11 cells and added 9 hold cells; its incremental global route gave
two of the 13 new nets no guide, with the antenna repair run after the new
cells, and the finish stage stopped on their missing parasitics. With the
antenna repair ahead of the new cells, as in the route repair, all 13 nets
got guides (a probe of the same round printed them), and the stage now
routes a net left without a wire once more and stops on one left after
that. Round 2 read setup +0.106 ns and hold +0.030 ns and saved the
database; finish read the same.

Sign-off of the base
====================

::

  PASS  lock, design, size, bench, structure, equiv, slack, corners, macros,
        power, exceptions, constrained, clocks, sdc, routing, gatesim, rtl,
        ir, lvs, mutants, drc (3936 s), goals
  FAIL  electrical   17 of 19 items passed, 429 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_bank[3].u_bank/capture[29]$_DFF_P_/Q 302 fF (at most 300)
        fail capacitance/shift/slow_1p08V_125C: (the same pin)
  FAIL  record       15 of 17 items passed, 0 s
        fail excepted_endpoints: 9842, recorded as 9844 (within 0.02)
        fail power_mw: 121.59, recorded as 136.41 (within 2.73)
  SIGNOFF FAIL mcd (not signed off): 28 passed; failed: electrical, record

Setup reads +0.106 ns and hold +0.030 ns. The record check compares with
release 1.1's runs/signoff.csv and is renewed by the release run. The
capacitance miss is the driver sizing's: it looked the checker's names up
as patterns, so every name with brackets matched no pin and was skipped
(the route repair sized 11 drivers, none of them with a bracket in its
name). Commit 0f71055 escapes the names, stops on a name that matches no
pin, and lets a closure round run while any pin is over a limit; its
result is full-12 (runs/full-12.rst).

Power
=====

=============================  ==========  ==========  ==========
Figure (mW unless named)       full-09     full-10     full-11
=============================  ==========  ==========  ==========
power_mw                       136.410     121.646     121.585
clock_power_mw                 49.817      35.445      35.459
sequential_power_mw            47.705      47.552      47.560
combinational_power_mw         21.020      20.781      20.698
macro_power_mw                 17.869      17.869      17.869
internal_power_mw              101.840     89.284      89.228
switching_power_mw             34.538      32.332      32.326
leakage_power_mw               0.032       0.031       0.031
workload_ns                    113563.734  113563.734  113563.734
workload_energy_nj             15491.219   13814.620   13807.694
=============================  ==========  ==========  ==========

The hold trim took 0.06 mW off the combinational share; the 2,429 hold
cells take 0.63 mW (``make power-breakdown``), and the four clkskew_
cells 0.015 mW.

Cells
=====

``make size-classes`` against full-09 (standard cells):

=====================  ===========  ===========
Class                  full-09      full-11
=====================  ===========  ===========
flops                  16,915       16,915
logic                  52,337       52,337
clock gates            314          314
ties                   5,627        5,627
buffers                21,118       21,112
hold delay cells       2,523        2,429
clock tree             5,895        5,952
antenna diodes         512          535
standard cells         105,241      105,221
=====================  ===========  ===========

cell_area_um2 is 2,023,228 against 2,049,991. The tree's 5,952 cells
include the four clkskew_ cells (role "useful skew" in
scripts/clock_roles.tcl). The trim removed 677 hold cells, among them
hold55608 and hold55609 on revision 2's path of release 1.1; the route
repair added 540 and the closure round 9.

Own checks
==========

The own checks pass except the skew check: 0.770 ns at the slow corner
(2.682 to 3.452 ns) and 0.438 ns typical. The two latest registers are
the free-count bits behind their delay cells (3.452 and 3.415 ns); the
next is at 3.308 ns, so without them the spread would be 0.626 ns, about
full-10's 0.622 (late arrivals at every register clock pin, read on the
final database with its SPEF by a probe script, not a project check). Clock-tree slew,
clock-pin slew, SRAM clock advance, scan shift (8 of 8 chains), the
four-state check, TopMetal2 and utilization (50.8%) pass.
