===================================================
drt-01: detailed routing with twenty rounds (trial)
===================================================

full-01 to full-03 stopped detailed routing after rounds 0 to 2
(DETAILED_ROUTE_ITERATIONS = 2), because on the machine of full-02 each of
those rounds took 14 to 20 minutes. They left 13,943 to 14,483 violations,
and every routing, lvs and drc miss of those runs follows from them.

The trial ran the same fill and detailed_route call as flow/scripts/route_detail.tcl
on full-03's global route (5_1_groute.odb, commit 10089d4) with
`-droute_end_iter 20`, at 8 threads beside full-03's sign-off run, and
without the antenna round. The router's counts::

  round 0   50,635   11.2 min
  round 1   14,848   10.2 min
  round 2   13,943    9.9 min
  round 3      684    5.2 min
  round 4       73    0.7 min
  round 5       58
  round 6       49
  round 7       49
  round 8       31    1.8 min
  rounds 9 to 19   29 to 35
  total            42.1 min (5.3 CPU-hours)

Rounds 0 to 2 give the same counts as the flow's, so the route is the
flow's; round 3 is the first with the router's wider rip-up, and it removes
95% of what is left. The 35 violations after round 19 are all on Metal2 but
two (Metal3), 33 of them at y = 1183 um between x = 899 and 1654 um, spaced
about 75 um apart (the pitch of the Metal5 stripes), and the other eight at
y = 91 um between x = 634 and 784 um: supply (VSS, VDD) against signal nets
and one macro obstruction, at the pin edges of bank 4 and of the link SRAM.
A probe of the trial's database shows the cause at x = 1125 um: the last
row below bank 4 has its VSS rail at y = 1182.92 to 1183.36 um, 0.66 um
below the bank's pin edge (y = 1184.02 um), and each TopMetal1 strap drops a
3.0 um wide via stack (Via1 to Via5) onto that rail. The link SRAM's pin edge
(y = 91.34 um) has one 0.40 um below it. Every SRAM has its pins on its
bottom edge; below the other eight the nearest rail is 1.32 to 3.78 um away,
and no violation is left there. The floorplan kept every row whose rail
lies more than ROW_CUT_Y = 0.5 um from a macro edge; commit 1211b2c raises
it to 1.5 um, which removes the row below bank 4 and below the link SRAM.

check_antennas after round 19 finds 82 nets (89 pins) over the ratio, so
the antenna round after detailed routing stays; its own detailed route now
has twenty rounds too.

Commit e3265bc sets DETAILED_ROUTE_ITERATIONS = 20; run full-04 takes it.
