=============================================================================
full-18: clean-checkout make signoff of commit 2f34d28, base signed off
=============================================================================

The run cloned commit 2f34d28 into an empty folder, put build/ as a link
to an empty folder and the specification's lock beside the clone, and ran
``make signoff SIGNOFF_ARGS=--record`` with the Makefile's defaults
(NUM_CORES=10, SIGNOFF_JOBS=6), from 04:37 UTC on 2026-12-30. It built the
base to GDS, revision 1 from the base's routed database and revision 2
from revision 1's, and signed off each beside its own checks. The base
ended **SIGNOFF PASS mcd (29 checks passed)**, read from the log below.
The whole target had ended by 10:52, with make's error exit that the own
skew check gives (signoff/pending). The machine was replaced before the
revisions' sign-off verdicts, the memory summary and runs/signoff.csv of
this run were read or kept, so this record holds no verdict for revision 1
or 2. Run full-19 (runs/full-19.rst) repeats the whole target from a clean
checkout of the next commit, whose flow is the same.

Commit 2f34d28 carries the mended RTL of runs/ports-01.rst with the flow
of runs/full-16.rst and the ECO stages of runs/full-17.rst. Every database
from synthesis to the final one, the final DEF and netlists of all three
levels, and the final SPEF files apart from their date line, equalled
those of full-16 (base) and full-17 (revisions) byte for byte (md5), and
the layout picture was byte for byte runs/full-16.png.

Parts and times
===============

The base to GDS took 2 h 07 min. A CI run of the same commit (``.ci/run``
in a clone of its own, 1,016 s, passed) ran beside its first 17 minutes.
Its stages, from the stage script's own times (seconds)::

  synth 83, floorplan 4, macros 6, pins 1, pdn 7, global_place 298,
  scan_stitch 6, place 211, cts 461, cts_repair 532, route_global 504,
  route_detail 2349, route_repair 1022, route_close 1920, finish 155,
  gds 28, picture_final 14

  revision 1: synth 100, eco_patch 217, eco_route 681, eco_repair 1073,
              finish 184, gds 28
  revision 2: synth 125, eco_patch 157, eco_route 658, eco_repair 1002,
              finish 177, gds 27

Base
====

Sign-off, with the lock read (06:44:19 to 07:54:40)::

  PASS  lock, design, size, structure, placement, bench, antenna, grid,
        crossings, equiv, coverage, parasitics, electrical, slack,
        corners, power, routing, macros, constrained, clocks,
        exceptions, sdc, rtl, gatesim, ir, lvs, mutants, goals (28 checks)
  PASS  drc          3 of 3 items passed, 4207 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure of its report.json equals full-16's but the bench's
simulation time (7.06 s against 7.88). Worst paths::

  setup func slow +0.1074 ns  g_bank[4].u_bank/capture[17] to output 7's tx_data[17]
  hold  func fast +0.0299 ns  output 1's queue entry 4 to output 3's queue room[0]
  hold  func slow +0.0454 ns  receive lane 2's entry 7 to bank 7's SRAM

The worst clock-pin slew is 140.87 ps at typ (limit 150), the worst static
IR drop 1.04 mV (0.09%) on VDD and 1.59 mV (0.13%) on VSS (limit 3%),
power 121.652 mW at the workload.

The base's own checks were not read from this run's log before the
machine was replaced, and are not recorded here.

Hand-off views
==============

After the target had ended, ``make handoff`` in the same clone wrote and
checked the views of all three levels from this run's databases, one after
another (24 min 14 s, at most 2.8 GB, by /usr/bin/time). Every check line
of the three passed (36 PASS lines, no FAIL), and each read-back annotated
every net. Worst slack of the read-back, ns::

  level       setup slow   hold slow   setup fast   hold fast
  base          +0.107       +0.045      +2.785       +0.030
  revision 1    +0.031       +0.045      +2.785       +0.024
  revision 2    +0.025       +0.045      +2.785       +0.021

The bad cases of the views (``make handoff-bad``) and the port tables were
not run on this run's views.
