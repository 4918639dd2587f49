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

SIGNOFF_ECO1
