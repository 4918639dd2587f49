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

Revisions on full-11
====================

``make signoff`` built both revisions on full-11's base with the ECO
stages (``make eco1``, ``make eco2``; the flow's finish read +0.080 and
+0.101 ns of setup) while the base was signed off, and signed them off in
turn.

Revision 1::

  PASS  29 checks, drc 3824 s, slack (setup +0.080 ns, hold +0.030 ns)
  FAIL  electrical   the base's capture[29], 302.1 fF (at most 300)
  FAIL  record       power_mw 121.66 against 136.49, excepted_endpoints 9842 against 9844
  SIGNOFF FAIL mcd-eco1 (not signed off): 29 passed; failed: electrical, record

=============================  ===============  ===============
Figure                         full-09 eco1     full-11 eco1
=============================  ===============  ===============
power_mw                       136.49           121.656
clock_power_mw                 n/a              35.482
sequential_power_mw            n/a              47.562
combinational_power_mw         n/a              20.744
macro_power_mw                 n/a              17.869
workload_ns                    113563.734       113563.734
workload_energy_nj             n/a              13815.703
setup (ns)                     +0.085           +0.080
hold (ns)                      +0.009           +0.030
cell_area_um2                  n/a              2,025,206
standard cells                 105,357          105,327
=============================  ===============  ===============

(n/a: not copied into this record from release 1.1's run; its power by
group is in runs/power-01.rst.) The standard-cell counts are both from
``make size-classes`` on the two final databases. eco1-compare: 120 gates
and no flop added, no placed cell moved, no clock cell changed (6,266
clock cells with gates, dummy loads and the four useful-skew cells), and
245 start nets rerouted, 85 of them clock nets, against 601 and 356 on
release 1.1's base. The power bar of revision 1 is 122.84 mW.

Revision 2::

  PASS  29 checks, drc 3743 s, slack (setup +0.101 ns, hold +0.029 ns)
  FAIL  electrical   the base's capture[29], 302.1 fF (at most 300)
  FAIL  record       power_mw 121.73 against 136.57, excepted_endpoints 9852 against 9854
  SIGNOFF FAIL mcd-eco2 (not signed off): 29 passed; failed: electrical, record

=============================  ===============  ===============
Figure                         full-09 eco2     full-11 eco2
=============================  ===============  ===============
power_mw                       136.57           121.734
clock_power_mw                 n/a              35.523
sequential_power_mw            n/a              47.592
combinational_power_mw         n/a              20.751
macro_power_mw                 n/a              17.869
workload_ns                    113563.734       113563.734
workload_energy_nj             n/a              13824.620
setup (ns)                     +0.006           +0.101
hold (ns)                      +0.009           +0.029
cell_area_um2                  n/a              2,026,144
standard cells                 105,411          105,376
=============================  ===============  ===============

eco2-compare: 41 gates and 5 flops added, 2 placed cells moved (0.002%,
both in the patch), no clock cell changed, and 104 start nets rerouted,
22 of them clock nets, against 193 and 95 on release 1.1's base. The
power bar of revision 2 is 122.92 mW. Its setup margin rose from
+0.006 ns in release 1.1 to +0.101 ns: the hold cells hold55608 and
hold55609 that held bank 6's A_DIN[35] path are gone from the base.
The own skew check reads 0.764 ns (revision 1) and 0.760 ns (revision 2)
at the slow corner; the other own checks of both revisions pass.

Summary
=======

On full-11 every level meets the power bar (121.585, 121.656 and
121.734 mW against 122.77, 122.84 and 122.92), setup of at least
+0.050 ns (+0.106, +0.080, +0.101), hold of at least 0 (+0.030, +0.030,
+0.029), and fewer cells and less cell area than release 1.1, with
workload_ns unchanged. All three fail sign-off's capacitance check at the
same base pin, fixed in full-12, and the record check until the release
run renews runs/signoff.csv. The skew target is missed.
