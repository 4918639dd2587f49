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
