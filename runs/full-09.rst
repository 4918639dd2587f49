==========================================================================
full-09: release 1.1, one clean-checkout make signoff of all three levels
==========================================================================

The run cloned commit 9e33fcd into an empty folder, put build/ as a link
to an empty folder and the specification's lock beside the clone, and ran
``make signoff SIGNOFF_ARGS=--record`` with the Makefile's defaults
(NUM_CORES=10, SIGNOFF_JOBS=6) under ``/usr/bin/time -v``. It built the
base to GDS, revision 1 from the base's routed database and revision 2
from revision 1's, and signed off each beside its own checks. Every level
ended **SIGNOFF PASS**. The command exited 2, because the own skew
check fails on each level (signoff/pending, below).

Parts and times
===============

``make signoff`` printed the summary of build/signoff/memory.log at its
end. It samples every 15 seconds, and the peak counts the resident memory
of each part's processes. The hand-off views (section Hand-off) were
written beside the revisions' sign-off runs, outside ``make signoff``,
and are not among its parts. They added 2.7 GB at most.

::

  memory_log: 1563 samples over 6.52 h; peak in use 41.4 GB at 236 min
    part                   from min  to min minutes peak GB
    build base                    0     131     130     9.6
    signoff mcd                 131     216      85    32.5
    own-checks                  131     161      30     2.9
    build eco1                  131     193      62     9.5
    build eco2                  194     256      62     9.7
    signoff mcd_eco1            216     302      86    32.3
    own-checks-eco1             216     231      15     2.8
    signoff mcd_eco2            302     391      89    30.9
    own-checks-eco2             302     314      12     2.8
    at the peak: build eco2 8.7 GB, signoff mcd_eco1 32.3 GB

The base to GDS took 2 h 11 min (detailed route 46 min, route_repair
30 min). Each revision's build took 62 minutes beside a sign-off run,
against 35 to 47 minutes alone in schedule-01. Each sign-off run took 85
to 89 minutes, most of it in its drc check (5088 s for the base, 5171 s
for revision 1, 5301 s for revision 2). The whole command took
6 h 31 min (wall clock), with a peak of 14.3 GB in one process
(/usr/bin/time). The machine's peak in use was 41.4 GB, while revision
1's sign-off (32.3 GB) ran beside revision 2's build (8.7 GB). Both
goals of the plan are missed: the time by an hour and a half, the memory
by 1.4 GB. Two sign-off runs at once would bring the time under five
hours but need about 65 GB, so on this 47 GB machine the order stays as
it is, and the README states these figures.

Base
====

The base's database, DEF and netlist compared byte for byte equal with
release 1.0's (full-08), so its stages read as in runs/full-08.rst, and
its layout picture is byte for byte runs/mcd_final.png. Its
sign-off, with the lock read this time::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        39 of 39 items passed, 473 s
  PASS  clocks       16 of 16 items passed, 967 s
  PASS  lvs          12 of 12 items passed, 1592 s
  PASS  ir           2 of 2 items passed, 1812 s
  PASS  drc          3 of 3 items passed, 5088 s
  SIGNOFF PASS mcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.089862 ns (bank 6 reader_owner[3] to A_DIN[35]), hold +0.009356 ns
(bank 7 A_DIN[11]), 136.41 mW, 79,872 cells after synthesis: the figures
of release 1.0 to the last digit.

Revision 1
==========

Revision 1's database, DEF and netlist compared byte for byte equal with
eco1-07's, built from the same code. The antenna round passed pin access
without DRT-1231 and kept every base diode::

  eco_repair: 22 cells changed, 14 nets to route again
  [INFO ANT-0002] Found 1 net violations.
  eco_repair: 1 cells changed, 1 nets to route again
  [INFO ANT-0002] Found 0 net violations.

Its finish stage read +0.085 ns, and its sign-off::

  PASS  frozen       7 of 7 items passed, 554 s
  PASS  slack        39 of 39 items passed, 369 s
  PASS  drc          3 of 3 items passed, 5171 s
  SIGNOFF PASS mcd-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.085066 ns (the base's bank 6 A_DIN[35] path), hold +0.009307 ns,
136.49 mW. make eco1-compare::

  gate added        120     flop added      0     buffer added  69
  antenna added      23     antenna removed 0
  cells resized       0     placed cells moved 0 (0.000 % of 105251)
  clock cells added, removed, moved or resized  0 of 6199
  start nets with new pins 257, rerouted 601, of them clock nets 356
  eco_compare: 4 passed, 0 failed

Revision 2
==========

The patch's reroute left -0.303 ns on bank 6's A_DIN[35] path outside the
patch. The repair sized bank 6's buffer place38753 up in its first round,
found no room beside it, gave the cell its master back and held it, and
repaired the rest::

  eco_repair: 66 cells of failing paths outside the patch opened
  eco_repair: size round 1, 1 start cells sized back for want of room: {g_bank\[6\].u_bank/u_select/place38753}
  eco_repair: repaired
  worst slack max -0.002

After the repair's routes the finish stage read +0.006 ns, and sign-off::

  PASS  antenna      1 of 1 items passed, 148 s
  PASS  slack        39 of 39 items passed, 402 s
  PASS  frozen       7 of 7 items passed, 435 s
  PASS  lvs          12 of 12 items passed, 1433 s
  PASS  drc          3 of 3 items passed, 5301 s
  SIGNOFF PASS mcd-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.005809 ns, hold +0.0093 ns, 136.57 mW. The worst setup path runs
through the held buffer (sign-off's setup report, slow corner)::

  Startpoint: g_output[7].u_scheduler/read_cell[6]$_DFF_PN0_
     3  261.1626    0.2071    0.3104    7.0597 ^ g_bank[6].u_bank/u_select/place38753/X (sg13g2_buf_8)
     7   90.8823    0.5748    0.7014    7.7611 ^ g_bank[6].u_bank/u_select/place38745/X (sg13g2_buf_1)
     1    3.4737    0.0594    0.6021    8.6526 ^ g_bank[6].u_bank/u_select/hold55608/X (sg13g2_dlygate4sd3_1)
     1    9.2317    0.0881    0.6601    9.3682 v g_bank[6].u_bank/u_select/hold55609/X (sg13g2_dlygate4sd3_1)
                    0.2509    0.0260    9.9295 ^ g_bank[6].u_bank/u_memory/u_macro/A_DIN[35] (RM_IHPSG13_1P_256x64_c2_bm

The margin is 6 ps less than eco2-06's (+0.012 ns) on release 1.0's
database with the same patch. The only difference in its inputs is
revision 1 under it, which now keeps every base diode and whose fresh
antenna route rewired 43 more base nets than eco1-06's. The margin is
thin but met, so no base cell had to move, and revision 2's except list
stays at the patch's own modules. Note that the path carries two hold
delay cells of the base's hold repair (1.26 ns), which were not
examined here.

make eco2-compare::

  gate added         41     flop added      5     buffer added  18
  antenna added      10     antenna removed 0
  cells resized       4     placed cells moved 2 (0.002 % of 105367)
  clock cells added, removed, moved or resized  0 of 6199
  start nets with new pins 52, rerouted 193, of them clock nets 95
  eco_compare: 4 passed, 0 failed

The two moved cells are in the patch's own modules (u_registers/_2618_
and u_slot/slot[0]), which revision 2's except list names. The one base
cell resized in place is fanout49444.

Own checks
==========

Each level's own checks ran beside its sign-off. Floorplan (17 items), scan
shift (8 of 8 chains on each level), four-state, clock-tree slew,
TopMetal2 and the SRAM clock advance pass on every level. The bad cases,
which run with the base's checks, each failed as expected, and so did
eco-compare-bad and eco-patch-bad. The skew check fails at the slow corner, as
listed in signoff/pending::

  base        core_clk   slow     16832    2.614    2.846    3.070    0.457
  revision 1  core_clk   slow     16832    2.615    2.847    3.070    0.455
  revision 2  core_clk   slow     16837    2.615    2.847    3.070    0.455

Hand-off
========

``make handoff-base handoff-eco1 handoff-eco2`` and ``make handoff-bad``
ran in the release checkout on this run's databases. Each revision's check
passed 12 of 12 items, and every view read back with no net unannotated:

=========  ==============  ==============  ==============  ==============
Revision   Setup slow      Hold slow       Setup fast      Hold fast
=========  ==============  ==============  ==============  ==============
base       +0.090 ns       +0.009 ns       +2.638 ns       +0.015 ns
eco1       +0.085 ns       +0.009 ns       +2.638 ns       +0.015 ns
eco2       +0.006 ns       +0.009 ns       +2.637 ns       +0.015 ns
=========  ==============  ==============  ==============  ==============

The read-back slack is sign-off's to within 5 ps at every level.
handoff-bad failed on each damage as
expected, and on the SPEF without net48752. One view session peaked at
2.7 GB and a revision took 9 minutes.

Not run
=======

Nothing in ``make signoff`` was skipped. The held-wire ECO route
(hold-01) is not part of this run.
