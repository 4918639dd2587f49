==========================================================
full-10: first candidate base of release 1.2 (leaves of buf_4)
==========================================================

The run rebuilt the base in the working folder from the clock tree on, with
the tree of runs/cts-10.rst: sink clustering buffer sg13g2_buf_4, the full
buffer list for the branches, at most six loads on a net that drives
registers, and a leaf buffer of its own for registers that find no room.
Synthesis, floorplan and placement reported up to date, so the placement is
full-09's. The flow is that of commit a646b9a with the branch-leaf change of
this record's commit, at NUM_CORES=10. The stages took 6, 16, 10, 30 and
35 minutes (tree, tree repair, global route, detailed route, route repair),
and sign-off ran on the result with ``signoff run signoff/mcd.toml -j 6``.

Power
=====

Sign-off's power check reads 121.65 mW, 14.76 mW (10.8%) below release
1.1's 136.41 mW and 1.12 mW under the base's bar of 122.77 mW. The
project's screen had put the tree's saving at 14.75 mW on the tree
database (runs/cts-10.rst).

=============================  ==========  ==========
Figure (mW unless named)       full-09     full-10
=============================  ==========  ==========
power_mw                       136.410     121.646
clock_power_mw                 49.817      35.445
sequential_power_mw            47.705      47.552
combinational_power_mw         21.020      20.781
macro_power_mw                 17.869      17.869
internal_power_mw              101.840     89.284
switching_power_mw             34.538      32.332
leakage_power_mw               0.032       0.031
workload_ns                    113563.734  113563.734
workload_energy_nj             15491.219   13814.620
=============================  ==========  ==========

workload_ns is release 1.1's, so the window is the same and the energy falls
with the power. By clock role (``make power-breakdown``), the ungated
leaves went from 24.08 to 12.24 mW and the branches from 16.98 to 14.06 mW.
The 120 latency-balance buffers, still sg13g2_buf_16, take 3.34 mW (88 and
2.68 mW in full-09), and they and the branches are the next share.

Timing and sign-off
===================

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 12 s
  PASS  bench        16 of 16 items passed, 45 s
  PASS  equiv        6 of 6 items passed, 186 s
  PASS  electrical   19 of 19 items passed, 311 s
  FAIL  slack        38 of 39 items passed, 314 s
        fail setup/func/slow_1p08V_125C: -0.13017 ns (at least 0), u_buffer/g_cell[215].count[1]$_DFFE_PN0P_/Q to u_buffer/free_count[8]$_DFFE_PN1P_/D; 5 of 34800 endpoints miss, by 0.2711 ns in all
  PASS  power        4 of 4 items passed, 535 s
  PASS  clocks       16 of 16 items passed, 580 s
  PASS  lvs          12 of 12 items passed, 979 s
  PASS  ir           2 of 2 items passed, 1032 s
  PASS  gatesim      24 of 24 items passed, 1130 s
  PASS  mutants      2 of 2 items passed, 1380 s
  PASS  drc          3 of 3 items passed, 3730 s
  PASS  goals        3 of 3 items passed, 0 s
  FAIL  record       14 of 17 items passed, 0 s
  SIGNOFF FAIL mcd (not signed off): 28 passed; failed: slack, record

The record check compares with runs/signoff.csv, which holds release 1.1's
figures, so it fails on the new power (121.65 against 136.41), the setup
slack and excepted_endpoints (9,842 against 9,844); the record is renewed
by the release run. Hold reads +0.027 ns.

The one failing check is setup at the slow corner: -0.130 ns on
u_buffer/g_cell[215].count[1] to u_buffer/free_count[8], five endpoints
missing by 0.271 ns in all. The launching register's clock arrives at
3.148 ns and the capturing one's at 2.887 ns, so the tree's skew between
them costs 0.26 ns less 0.13 ns of common-path credit. The repair after
detailed routing read +0.051 ns on the earlier route's parasitics after it
had placed 538 hold cells (267 endpoints, against 130 cells for 58 in
full-09), and rerouting 1,254 nets around them took the path down by
0.18 ns. The flow's finish stage read the same -0.130 ns.

The own skew check reads 0.622 ns at the slow corner (0.363 typical, 0.238
fast), against 0.457 ns for full-09. Its extremes are one gated group, the
32 low-half registers of g_writer[1]'s entry 3, at 2.684 ns, whose gate
hangs behind a gate delay buffer on a long-wire buffer's net, and the
single registers on split buffers across the bank column at 3.306 ns. On
the tree database the same check had read 0.462 ns with the placement's
estimate, so the spread grew in the repairs and the route.

Cells
=====

``make size-classes`` against full-09 (standard cells):

=====================  ===========  ===========
Class                  full-09      full-10
=====================  ===========  ===========
flops                  16,915       16,915
logic                  52,337       52,337
clock gates            314          314
ties                   5,627        5,627
buffers                21,118       21,112
hold delay cells       2,523        3,095
clock tree             5,895        5,948
antenna diodes         512          531
standard cells         105,241      105,879
=====================  ===========  ===========

The tree has 53 more cells (13 more gate delay buffers, 32 more latency
buffers, the new branch leaves) and 572 more hold cells, so the cell count
rises by 638 while the cell area falls (sign-off's cell_area_um2 2,033,982 against 2,049,991, 0.8% less). No ungated leaf has
seven sinks (16 in full-09).

What follows
============

The candidate meets the power bar of the base but misses setup and the
cell count, and its skew is worse than release 1.1's. The hold cells that
the routed timing does not need are taken out in runs/hold-03.rst. The
setup miss lies on the tree's skew between two register groups of the
buffer manager and on the reroute after the route repair; a closure round
on the repaired route, with the route extracted again, is the next step,
and both revisions are still to be built on the candidate.
