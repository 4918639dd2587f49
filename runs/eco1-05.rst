==========================================================
eco1-05: revision 1 on full-08, the release's revision 1
==========================================================

Revision 1 was built twice on full-08's routed database, in full-08's
checkout, at ten threads.

First layout (commit f2a4db3)
=============================

``make signoff`` built revision 1 after the base. Its patch was the same as
in eco1-04 (8 endpoints changed, 120 gates new, 0 registers). After the
first route the repair found one net over the antenna ratio and ran an
antenna round, whose route stopped on DRT-1231::

  [ERROR DRT-1231] Pin ANTENNA_23/A does not have access point
  eco_repair: route attempt 1 stopped on DRT-1231 at 2 pins, wires of 1 nets destroyed: {bank_data\[424\]}

ANTENNA_23 is one of four base diodes on bank_data[424], the output of bank
6's capture register 40. The recovery of that commit destroyed the net's
wire and routed again. The route passed and left no net over the ratio, but
sign-off failed its parasitics check on that net::

  FAIL  parasitics   0 of 3 items passed
    fail slow_1p08V_125C: 1 of 104788 loaded nets have no or partial
    parasitics (unrouted or open?): bank_data\[424\]

The net had a wire of 84 elements and guides, but the SPEF connected only
three of its four diodes: the router had routed the net without ANTENNA_23's
pin, which had no access point. The project's own checks passed (scan shift
8 of 8, four-state), since an open diode pin changes no logic.

Commit 6de3d89 changed the recovery: a diode whose pin has no access point
is removed, and any other pin stops the round; no database with a net
without wire is saved.

Second layout (commit 6de3d89)
==============================

``make -k -j2 signoff-eco1 signoff-eco2`` in the same checkout reran the
repair stage (the patch and route stages were up to date)::

  eco_repair: 22 cells changed, 14 nets to route again
  [INFO ANT-0002] Found 1 net violations.
  eco_repair: 1 cells changed, 1 nets to route again
  [ERROR DRT-1231] Pin ANTENNA_23/A does not have access point
  eco_repair: route attempt 1 stopped on DRT-1231; diodes removed: ANTENNA_23
  [ERROR DPL-0033] detailed placement checks failed.
  eco_repair: antenna round 1 stopped (DPL-0033); the database of the route before it stands

The recovery placed fill over the fill already in the rows (the check
listed overlapping FILLER cells), so the placement check in the round
failed, and the database of the first route stood, with one net over the
ratio. The repair stage took 31 minutes, and the finish stage read WNS
+0.085 ns and hold +0.009 ns.

make eco1-compare::

  gate added        120     flop added      0     buffer added  69
  antenna added      22     cells resized   0     placed cells moved 0 (0.000 % of 105251)
  clock cells added, removed, moved or resized  0 of 6199
  eco_compare: 4 passed, 0 failed

Scan shift (8 of 8 chains), four-state, clock-tree slew, TopMetal2 and the
SRAM clock advance pass; the skew check fails at the slow corner as on the
base (0.457 ns), since the tree is the base's.

Sign-off of this layout with --record gave::

  PASS  equiv        6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  frozen       7 of 7 items passed
  PASS  lvs          12 of 12 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  antenna      0 of 1 items passed
    fail nets: 1 nets break an antenna rule: g_writer[3].u_writer/net42578
    on Metal3 at g_writer[3].u_writer/place42574/A (ratio 1319.23, at most 200.00)
  PASS  drc          3 of 3 items passed, 4234 s
  SIGNOFF OPEN mcd-eco1 (not signed off): 28 passed; open: antenna; not
      applicable: lock, rebuilt, levels, faults, record

This is the second sign-off run of the layout: the first, beside revision
2's build, was killed by the out-of-memory killer in its drc decks (the sign-off
process held 12.5 GB), and its
finished checks were the same as above, except that the antenna row was not
yet in signoff/pending, so antenna read FAIL. runs/signoff.csv holds the
second run's figures for mcd-eco1: setup +0.085 ns, hold +0.009 ns,
136.49 mW, 80,040 cells after synthesis. The clock-pin slew is 77.68 ps,
the base's, and the static IR drop 0.10% on VDD and 0.11% on VSS.

make handoff-eco1 wrote and checked every view (12 of 12), and the views
read back with +0.085 and +0.009 ns at the slow corner, +2.638 and
+0.015 ns at the fast one.
