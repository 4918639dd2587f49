=====================================================================
full-14: the mended RTL through the flow, stopped in the route repair
=====================================================================

The run built commit 8646fd3's RTL (the three port mends of commit 24a0fc5,
runs/ports-01.rst) in the project's build folder with ``make signoff
SIGNOFF_ARGS=--record`` and the Makefile's defaults (NUM_CORES=10,
SIGNOFF_JOBS=6), from 21:01 UTC on 2026-12-28. It was a trial of the
layout, not a clean checkout: synthesis came from a place run of the same
RTL made minutes before, whose stamp matched by content. A CI run and two
testbench work runs shared the machine during placement and routing, so its
stage times are upper bounds.

Stages
======

Times are the stage script's own (seconds); timing is the stage's figure at
the slow corner, hold the worse corner::

  global_place 364, scan_stitch 10, place 319, cts 579, cts_repair 762,
  route_global 717, route_detail 4497

==========================  ============  ============  ============
Stage                       WNS (ns)      TNS (ns)      Hold (ns)
==========================  ============  ============  ============
place (place-06)            -0.624        -4.50         -0.296
cts_repair                  -0.191        -0.84         +0.050
route_global, repaired      +0.013        0.000         +0.013
route_repair, on entry      -0.583        -2.45         -0.071
==========================  ============  ============  ============

The detailed route ended with 0 violations (full-13: 0) and 71 nets over the
antenna ratio, which the route repair stage handles. The tree repair read
-0.708 ns in release 1.2's flow (runs/cts-10.rst, x1), and the global route
closed, so the mended RTL meets the flow's timing up to the route as well
as release 1.2's did.

Stop
====

The route repair stopped after 282 seconds::

  route_repair: 1204 hold cells with slack to spare, 471 removed
  [INFO GRT-0015] Inserted 108 diodes.
  Error: route_repair.tcl, 54 route_repair: no pin u_link/u_memory/u_macro/A_DIN[11] of the violator report
  route_repair: failed after 282 s

The slew violator report listed an input of the link SRAM (0.60 ns limit,
1.04 ns), the first macro pin that any run's report has held. The driver
sizing escaped both brackets of the name, so get_pins looked for a pin
literally named ``A_DIN[11]`` and found none. Commit ee5d049 retries with
the pin's index left as an index. The stage, started again on full-14's
routed database, passed the sizing (11 drivers sized up in pass 1, none in
pass 2). Its timing repair and the stages after it had not ended when the
session's work was committed, so no figure of this run goes beyond the
table above.

Not run
=======

The route repair to the end, the closure rounds, the final stage, the three
sign-off runs and the revisions' builds. ``make signoff`` stopped with the
failed stage (memory log: 2.10 h, peak 9.4 GB in use). runs/signoff.csv
stays release 1.2's.
