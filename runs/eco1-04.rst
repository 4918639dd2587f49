==================================================================
eco1-04: revision 1 on full-07, proved patch
==================================================================

The run built revision 1 (eco/eco1-rtl.patch of commit 10958e1, 120 gates by
the proved count) with ``make eco1`` from full-07's routed database, in a
second checkout of the project sharing full-07's build folder. Every base
stage reported up to date but synthesis and the GDS stream, whose command
lines hold the checkout's path (section 1 of runs/full-07.rst). The patch
and route steps ran once. The repair step ran four times, each with the
scripts of a later commit, and the last of them, at eight threads, gave the
layout below.

Patch and route
===============

The patch step printed::

  eco_patch: 8 endpoints changed (8 by simulation, 0 by proof, 0 undecided,
  0 on new registers); 1313 proved equal, 36218 equal in structure
  eco_patch: 0 registers added, 0 removed; 120 gates new; signals reused by
  structure 48, by value 8, inverted 16; reuses by value proved 24,
  refused 0, undecided 0
  eco: 96 cells left driving nothing were removed, 0 of them new
  eco: 189 new cells placed, 0 cells of the start resized or moved
  worst slack max 1.322    (placement estimate, after the patch's repair)

The detailed route took 13 min 18 s and left 10 nets over the antenna ratio.

Repair
======

On the extracted parasitics the base's worst path, the buffer manager's
free count (+0.025 ns at full-07's sign-off), read -0.014 ns: the reroute of
the patch had moved wires of its nets, outside the patch's repair scope. The
four repair runs were as follows.

=====  ===============================================  ================  =============================
Try    Repair scope and routing                         Setup after       End
=====  ===============================================  ================  =============================
1      Patch nets and their cells (commit 10958e1)      -0.014 ns         stopped by hand
2      and the cells of failing paths (22552e7)         -0.005 ns         stopped by hand
3      and the other loads of those nets (c2757c1)       -0.005 ns         DRT-1231 in antenna round 2
4      as 3, one route after the diodes (9f4b3e3)       -0.005 ns         complete
=====  ===============================================  ================  =============================

Sizing reached one cell (u_buffer/_12866_ up), and buffering of the routed
nets failed (RSZ-0075, no estimated parasitics). The reroute of the 13 nets
that the repair changed then gave the path back: the finish stage read WNS
+0.025 ns and hold +0.023 ns, and sign-off agreed. In try 3 the second
antenna round stopped on::

  [ERROR DRT-1231] Pin ANTENNA_24/A does not have access point

which lost the whole stage, so the ECO now routes once after its diodes
(ECO_ANTENNA_ROUNDS = 0). Try 4 put in 22 diodes and left 2 nets over the
ratio, events[15] (304.1) and a pacer net of scheduler 3 (351.5) on Metal4.

Comparison
==========

make eco1-compare printed::

  gate added        120     buffer added   69     antenna added  22
  gate removed       96     flop added      0     cells resized   1
  placed cells moved  0 (0.000 % of 105294 placed cells)
  clock cells added, removed, moved or resized  0 of 6199
  eco_compare: 4 passed, 0 failed

Sign-off
========

The run of ``make signoff-eco1 SIGNOFF_ARGS=--record`` reported every check
but drc and the record, and was then killed by the kernel's OOM killer (a
13 GB sign-off process), while revision 2's sign-off, its own checks and the
hand-off views ran beside it. A stale pending row for the setup miss, which
the repair's reroute had closed, was removed before that run. The checks
reported were::

  PASS  design, size, structure, bench, placement, grid, crossings,
        parasitics, electrical, corners, macros, frozen, coverage,
        exceptions, constrained, sdc, power, routing, gatesim, rtl, ir
  PASS  equiv        6 of 6 items passed
  PASS  slack        39 of 39 items passed   (setup +0.025 ns, hold +0.023 ns)
  PASS  lvs          12 of 12 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  antenna      2 nets (events[15] 304.1, scheduler 3 pacer net 351.5)
  OPEN  clocks       the base's pin, 155.07 ps at the typical corner

drc did not report in that run. A second run of the whole configuration with
--record was started at once and repeated the results above. Its drc passed
(3 of 3, 3,922 s). When this record was written that run was still in its
mutant runs, so its verdict line and revision 1's figures in runs/signoff.csv
are not in.

The own checks of the revision ran beside it: scan shift (8 of 8 chains),
four-state, clock-tree slew, TopMetal2, the SRAM clock advance and the ECO
comparison pass, and the skew check fails as on the base (0.455 ns at the
slow corner), since the tree is the base's. ``make handoff`` wrote and
checked the revision's views (12 of 12), which read back with +0.025 ns setup
and +0.023 ns hold.
