==========================================================
eco1-06: revision 1 on full-08 with the antenna recovery
==========================================================

Revision 1 was built again on full-08's routed database, in full-08's
checkout at commit 12e6b15, by ``make eco1 NUM_CORES=10``. The patch and
route stages were up to date from eco1-05, so the repair stage ran with the
recovery of commit f4f7e69 (fill removed before it is placed again) and the
in-place sizing of commit 12e6b15. It then was signed off by
``make -k -j3 signoff-eco1 signoff-eco2`` at commit fdadbba, the first run
of the sign-off turns (runs/schedule-01.rst).

Repair and antenna round
========================

No path outside the patch failed after the reroute, and the repair sized no
start cell::

  eco_repair: 0 cells of failing paths outside the patch opened
  eco_repair: 22 cells changed, 14 nets to route again
  [INFO ANT-0002] Found 1 net violations.
  eco_repair: 1 cells changed, 1 nets to route again
  [ERROR DRT-1231] Pin ANTENNA_23/A does not have access point
  eco_repair: route attempt 1 stopped on DRT-1231; diodes removed: ANTENNA_23
  [INFO ANT-0002] Found 0 net violations.

The antenna round placed one diode for the net over the ratio, its route
stopped on the pin of the base diode ANTENNA_23 as in eco1-05, and the
recovery removed that diode, removed the fill, placed it again and routed
again. The route passed, and no net is over the ratio. The stage took 32
minutes, the whole build 35 minutes (peak 9.7 GB), and the finish stage read
WNS +0.089 ns and hold +0.009 ns. Why ANTENNA_23 loses its access point is
in section Diode access below.

make eco1-compare::

  gate added        120     flop added      0     buffer added  69
  antenna added      23     antenna removed 1 (ANTENNA_23)
  cells resized       0     placed cells moved 0 (0.000 % of 105251)
  clock cells added, removed, moved or resized  0 of 6199
  start nets with new pins   258
  start nets rerouted        558, of them clock nets 315
  eco_compare: 4 passed, 0 failed

The rerouted count is new in this run. It counts the start's signal nets
whose pins are unchanged but whose wire differs from the start's (a digest
of the encoded wire). The patch stage itself changes no such net. The
detailed router changed 573 of them (189 clock nets) in the first ECO route
while it cleared its violations around the new wires, and the repair's and
the antenna round's routes changed the rest. The router has no setting that
holds a routed net, so this is reported and not bounded.

Sign-off
========

::

  PASS  frozen       7 of 7 items passed
  PASS  antenna      1 of 1 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        39 of 39 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  PASS  drc          3 of 3 items passed, 5352 s
  SIGNOFF PASS mcd-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Setup +0.089 ns and hold +0.009 ns at the slow corner, 136.49 mW, clock-pin
slew 77.68 ps, static IR drop 0.11%. The run took 89.5 minutes beside
revision 2's build and the own checks. Its antenna row left
signoff/pending in commit fdadbba, once this layout showed no net over the
ratio. The run was made without ``--record``, so runs/signoff.csv
keeps eco1-05's row until the release run.

Own checks
==========

Scan shift 8 of 8 chains and four-state pass on the revision's netlist.
The layout-figures and clock-slew checks of this run measured the base's
database: make's FINAL_ODB and FINAL_SPEF reached the revision's sub-make
through the environment with the base's values, so a revision's FLOW alone
did not select its layout. That was so for every revision run before this
one. The own checks now name the revision's files on the command line, and
run again on this layout they gave::

  parasitics slow: 0 nets with loads not annotated, 976 drivers without loads
  core_clk   slow     16832    2.615    2.845    3.070    0.455
  FAIL clock skew within 0.3 ns: 1 problems
  PASS SRAM clock advance within 0.20 ns of 0.45 ns
  PASS clock-path slew limit and propagated clocks

The skew is the base tree's listed miss (0.457 ns on the base).
``make -j3 handoff`` wrote and checked the views of revision 1 (12 of 12),
read back at +0.089 and +0.009 ns (slow), +2.636 and +0.015 ns (fast), with
0 nets with loads unannotated (runs/eco2-06.rst, section Own checks).

Diode access
============

The round that stops places one new diode (eco1_diode_23, MX, at 1971.84,
703.08 um on g_writer[3].u_writer/net42578) and legalises it with every
start cell held. ANTENNA_23 (sg13g2_antennanp, MX, at 1883.52, 1217.16 um on
bank_data[424]) lies 515 um away and has the same neighbours in the base's
route, in the revision's first route and in the round: a buf_16 of the clock
tree to its left, a fill_1 to its right, ANTENNA_25 above and a buf_1 below.
Its pin keeps its preferred access point (0.48, 1.26 um on Metal1) in each.

The placement is therefore not the cause. The round was reproduced from the
database before it in a scratch folder:

- pin_access on the round's database, in a new session, found ANTENNA_23/A's
  access point, and a detailed route in a new session ended without DRT-1231;
- in one session, as in the stage, a route, the round and a second route
  stopped on DRT-1231, on eco2-05's database at 44 diodes, all of them MX
  (none of the 267 R0 diodes);
- pin_access and a route after that, in the same session, ended clean.

The router keeps its design between detailed_route calls in one session
and follows the database through callbacks (the first route logs reading
the design, the round's does not). That kept design loses the access points
of diodes during the round. Which edit of the round does it was not found:
renaming the diodes and back, removing and placing the fill, and a new
diode under a fresh or a reused name each left the second route clean. The
failing diode's name is the one that repair_antennas gives its next new
diode (ANTENNA_23 after 22 in the first pass of revision 1, ANTENNA_10
after 9 in revision 2), while repair_diodes holds the base's diodes under
other names, which points at that rename, but it is not proven.

Removing the diode stands in for a fix: it takes a base cell out (in
revision 2, ANTENNA_10 is its net's only diode) and would have to go on for
each diode that the kept design lost. Commit a8ecb66 runs pin_access before
every route after the session's first, so that the router reads the
database anew, and keeps the removal as a fallback. In eco1-07 the round
then routed without DRT-1231 and removed no diode (runs/eco1-07.rst).
