=============================================================
eco2-05: revision 2 on eco1-05, the release's revision 2
=============================================================

Revision 2 was built on eco1-05's routed database by
``make -k -j2 signoff-eco1 signoff-eco2 NUM_CORES=10 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record`` in full-08's checkout at commit 6de3d89, with the
scan outputs kept (runs/eco2-04.rst). The first build of it in full-08's
``make signoff`` was stopped in its repair stage, since it started from
revision 1's first layout, which had an open diode pin (runs/eco1-05.rst).

Patch, route and repair
=======================

The patch step printed::

  eco_patch: 16 endpoints changed (1 by simulation, 5 by proof, 0 undecided,
  10 on new registers); 2812 proved equal, 34713 equal in structure
  eco_patch: 5 registers added, 0 removed; 41 gates new
  eco: 64 new cells placed, 2 cells of the start resized or moved
  eco: scan chains written, 0 flops out, 5 in

The five RESERVE flops joined leaves of the register tree with a free sink,
each after a register-port flop in scan chain 1. On the extracted
parasitics of the reroute, setup paths outside the patch failed, and the
repair opened 66 of their cells. An antenna round followed for one net, and
its route stopped on DRT-1231 at a base diode (ANTENNA_10/A); the recovery
removed the diode, and the round then stopped on overlapping fill
(DPL-0033), as in revision 1, so the route before it stands. The repair
stage took 31 minutes; the finish stage read WNS +0.083 ns and hold
+0.009 ns.

make eco2-compare::

  gate added         41     flop added      5     buffer added  18
  buffer removed      5     tie added       0     antenna added  9
  cells resized       5     placed cells moved 3 (0.003 % of 105366)
  clock cells added, removed, moved or resized  0 of 6199
  eco_compare: 4 passed, 0 failed

Scan shift (8 of 8 chains, chain 1 with the five RESERVE flops), four-state,
clock-tree slew, TopMetal2 and the SRAM clock advance pass; the skew check
fails at the slow corner as on the base (0.457 ns). make handoff-eco2 wrote
and checked every view (12 of 12), and the views read back with +0.083 and
+0.009 ns at the slow corner, +2.637 and +0.015 ns at the fast one.

Sign-off
========

The first sign-off run of this layout, beside revision 1's and the views of
both revisions, was killed by the kernel's out-of-memory killer after about
17 minutes (the sign-off process held 12.9 GB). The checks that had ended
gave::

  PASS  equiv        6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  power        4 of 4 items passed
  FAIL  antenna      0 of 1 items passed
    fail nets: 1 nets break an antenna rule: net55550 on Metal4 at
    g_bank[6].u_bank/u_select/place38744/A (ratio 254.42, at most 200.00)
  FAIL  frozen       6 of 7 items passed
    fail placement: 1 changes: g_bank[6].u_bank.u_select.place38753
    (was 842.4 1466.64 MX, is 861.12 1466.64 MX)

The antenna net and the moved buffer were put in signoff/pending after these
checks had ended, so they read FAIL, not open. The moved cell is a repair
buffer of the base that the revision's repair sized up on a failing setup
path of bank 6's select and the legaliser moved by 18.7 um; the frozen
check's except list names only the register port and the slot counter.

A second whole run, alone on the machine and with both rows in the pending
list, gave::

  OPEN  antenna      0 of 1 items passed   (net55550, 254.42)
  OPEN  frozen       6 of 7 items passed   (place38753 moved 18.7 um)
  PASS  equiv        6 of 6 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  lvs          12 of 12 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed, 4334 s
  SIGNOFF OPEN mcd-eco2 (not signed off): 27 passed; open: frozen, antenna;
      not applicable: lock, rebuilt, levels, faults, record

runs/signoff.csv holds this run's figures for mcd-eco2: setup +0.083 ns,
hold +0.009 ns, 136.57 mW, 80,049 cells after synthesis. The clock-pin slew
is 77.68 ps, the base's, and the static IR drop 0.10% on VDD and 0.11% on
VSS.
