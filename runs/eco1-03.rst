==================================================================
eco1-03: revision 1 on full-06, new cells at their endpoint
==================================================================

The run took revision 1 (eco/eco1-rtl.patch as of commit 7cb87f4) through
``make eco1`` on full-06's routed database at six threads, with the ECO
scripts of commit 840254e, in which new cells start at the register that
their cone feeds (runs/eco1-02.rst). It ran from the patch to the GDS in 41
minutes. The sign-off run of signoff/mcd_eco1.toml then showed that the
patch was not equivalent to the revision's RTL.

Layout
======

The patch step printed::

  eco_patch: 8 endpoints changed, 1315 more equal by simulation only;
  0 registers added, 0 removed; 144 gates new; signals reused by
  structure 16, by value 104, inverted 0
  eco: 96 cells left driving nothing were removed, 0 of them new
  eco: 210 new cells placed, 0 cells of the start resized or moved

The detailed route took 11 min 32 s and left 14 nets over the antenna
ratio. The repair after it inserted 30 diodes, found nothing to repair in
its scope, and rerouted 14 nets clean with no antenna violation left. The
finish stage read a design area of 2,875,987 um2, WNS 0.000 ns and hold
+0.020 ns. make eco1-compare printed::

  gate added        144     buffer added   66     antenna added  30
  gate removed       96     flop added      0
  placed cells moved  0 (0.000 % of 105204 placed cells)
  clock cells added, removed, moved or resized  0 of 6192
  eco_compare: 4 passed, 0 failed

Sign-off
========

The run of ``signoff run signoff/mcd_eco1.toml -j 4`` passed design, size,
structure, placement, antenna, grid, crossings, coverage, bench, parasitics,
electrical, slack (worst setup +0.0001 ns at the slow corner, on the buffer
manager's free-count path of the base, hold +0.020 ns at the fast one),
corners, power, constrained, exceptions, sdc and routing. clocks failed on
the base's five clock pins at the typical corner (185.24 ps). frozen could
not run, because the start database was not at the configured path, and
failed in a run of its own on 96 removed pacer gates, which the
configuration now lists under except. equiv failed::

  fail registers: 8 of 16915 registers' next states differ from the
  synthesised netlist: g_output[0].u_scheduler.u_pacer.credit_ok, ...

The eight registers are the patched endpoints. eco_patch.py had taken 104
signals from the database because their values over 8,192 random patterns
equalled those of the new netlist's signals, without proof. The proof that
eco_patch.py now runs on each such reuse (commit df2a2b9) refuses 15 of them,
pacer nets in every output whose functions differ on patterns that random
simulation did not reach, and the correct patch of the same RTL counts 264
gates, over the ECO's 150. The run stopped there, before drc and lvs, and its
layout is not kept as revision 1.

==============================  ==============  ==============
Figure                          eco1-03         Limit
==============================  ==============  ==============
Gates added                     144 (unproved)  150
Flops added                     0               a few
Placed cells moved              0.000 %         under 1 %
Clock-tree cells changed        0               0
Setup, hold at sign-off (ns)    +0.0001, +0.020 0, 0
Equivalence                     fails, 8 regs   proved
==============================  ==============  ==============
