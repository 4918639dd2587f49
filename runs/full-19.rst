=============================================================================
full-19: release 1.3, one clean-checkout make signoff of all three levels
=============================================================================

The run cloned commit ee8b799 into an empty folder, put build/ as a link
to an empty folder and the specification's lock beside the clone, and ran
``make signoff SIGNOFF_ARGS=--record`` with the Makefile's defaults
(NUM_CORES=10, SIGNOFF_JOBS=6), from 22:26 UTC on 2026-12-30, on a
15-core, 47 GB machine. It built the base to GDS, revision 1 from the
base's routed database and revision 2 from revision 1's, and signed off
each beside its own checks. Every level ended **SIGNOFF PASS** (mcd 29
checks passed, mcd-eco1 30, mcd-eco2 30). The target failed (make exited
2) because the own skew check fails on each level, as signoff/pending
lists.

Commit ee8b799 is commit 2f34d28 of run full-18 with the port-timing
reader (scripts/port_timing.py) added, so its flow is that of
runs/full-16.rst with the ECO stages of runs/full-17.rst. The layout
picture that the run drew (build/flow/mcd_final.png) is byte for byte
runs/full-16.png, which the README shows, and the 15 figures that
``--record`` wrote left runs/signoff.csv unchanged. The base's and the
revisions' figures below equal those of full-16 and full-17 wherever both
give one.

Parts and times
===============

The whole target took 5 h 04 min 30 s (/usr/bin/time), at most 36.4 GB in
use on the machine (126 minutes in), with the hand-off views of the base
and both revisions written beside it from 00:23 on (section Hand-off
views). Its memory summary (build/signoff/memory.log)::

  part                   from min  to min minutes peak GB
  build base                    0     108     107     9.7
  signoff mcd                   1     182     181    28.3
  own-checks                  108     136      28     2.7
  build eco1                  109     150      42     9.4
  build eco2                  151     184      33     9.5
  own-checks-eco1             182     192      10     2.7
  signoff mcd_eco1            182     243      61    30.4
  signoff mcd_eco2            244     304      61    34.9
  own-checks-eco2             244     253      10     2.7
  at the peak: build eco1 6.8 GB, other 2.7 GB, own-checks 1.5 GB, signoff mcd 25.2 GB

A sign-off part counts from the start of the target, while it waits for
its turn; the base's sign-off ran from minute 108 to 182 (00:14:07 to
01:28:06), revision 1's from 01:28:06 to 02:29:29 and revision 2's from
02:29:29 to 03:30:30.

Stages, from the stage script's own times (seconds)::

  base:       synth 77, floorplan 3, macros 5, pins 1, pdn 5,
              global_place 285, scan_stitch 8, place 197, cts 371,
              cts_repair 407, route_global 333, route_detail 1745,
              route_repair 951, route_close 1878, finish 173, gds 31,
              picture_final 16
  revision 1: synth 106, eco_patch 230, eco_route 879, eco_repair 1146,
              finish 163, gds 27
  revision 2: synth 141, eco_patch 160, eco_route 567, eco_repair 953,
              finish 158, gds 25

A CI run of the same commit (``.ci/run`` in a clone of its own, with an
empty HOME) ran beside the first 15 minutes and passed in 883 s.

Base
====

Sign-off, with the lock read (00:14:07 to 01:28:06)::

  PASS  lock, design, size, structure, bench, crossings, equiv,
        placement, antenna, parasitics, electrical, corners, slack,
        coverage, grid, power, exceptions, clocks, constrained, sdc,
        routing, macros, rtl, ir, gatesim, lvs, mutants, goals
        (28 checks)
  PASS  drc          3 of 3 items passed, 4332 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths::

  setup func slow +0.1074 ns  g_bank[4].u_bank/capture[17] to output 7's tx_data[17]
  hold  func fast +0.0299 ns  output 1's queue entry 4 to output 3's queue room[0]
  hold  func slow +0.0454 ns  receive lane 2's entry 7 to bank 7's SRAM

The worst clock-pin slew is 140.87 ps at typ (limit 150), the worst static
IR drop 1.04 mV (0.09%) on VDD and 1.59 mV (0.13%) on VSS (limit 3%),
power 121.652 mW at the workload, 106,206 placed cells, 81,027 after
synthesis. Mutants 26 of 30 (86.7%) and 19 of 20 control (95%); lines
100%, branches 99.7%; bench time 8.3 s.

The base's own checks beside its sign-off: floorplan 17 of 17
(utilization 46.5% after placement, 51.2% final), scan shift through 8 of
8 chains, the four-state check, clock-tree slew in both modes (worst
0.350 ns at clkbuf_0_clk, limit 0.50), TopMetal2 (no shape) and the SRAM
clock advance (a mean of 0.381 to 0.643 ns by SRAM at the slow corner,
against 0.45 +- 0.20 ns) pass, and each bad case fails as it must, eco-compare-bad and
eco-patch-bad included. The layout figures fail on skew alone, as listed
in signoff/pending::

  clock insertion delay and skew, ns, late arrival at register clock pins
       clock      corner   sinks      min     mean      max     skew
       core_clk   slow     16922    2.917    3.218    3.674    0.758
       core_clk   typ      16922    1.843    2.041    2.316    0.472
       core_clk   fast     16922    1.250    1.393    1.576    0.326
       reg_clk    slow        83    1.117    1.130    1.138    0.021
       reg_clk    typ         83    0.705    0.715    0.723    0.018
       reg_clk    fast        83    0.483    0.486    0.489    0.007

Revision 1
==========

Sign-off (01:28:06 to 02:29:29), 30 checks passed, drc in 3664 s,
frozen 7 of 7 (the placement's exception allows 97 changes)::

  SIGNOFF PASS mcd-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.0313 ns at the slow corner (receive lane 0's word_index[1] to the
gate of its entry 14), hold +0.0241 ns at the fast corner (lane 0's
skid_data[12] to saved_tag[6]) and +0.0454 ns at the slow one; clock-pin
slew 141.16 ps; IR 1.04 mV on VDD, 1.59 mV on VSS; power 121.733 mW;
106,318 placed cells, 80,975 after synthesis; mutants 27 of 30 and 19 of
20; lines 100%, branches 99.7%; bench time 5.3 s. Own checks: scan shift
8 of 8, four-state, clock-tree slew in both modes, TopMetal2 and the SRAM
clock advance pass; the skew reads 0.756 ns slow, 0.471 ns typical and
0.325 ns fast. eco1-compare against the base::

  PASS gates added: 120, at most 150
  PASS flops added: 0, at most 5
  PASS cells moved: 0.000%, under 1.0%
  PASS clock tree: 0 cells added, removed, moved or resized
  start nets rerouted 228, of them clock nets 64

Revision 2
==========

Sign-off (02:29:29 to 03:30:30), 30 checks passed, drc in 3640 s, frozen
7 of 7 with no change to ports, pins, pin order, outline, clock tree or
placement::

  SIGNOFF PASS mcd-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.0249 ns at the slow corner (the same path as revision 1's), hold
+0.0214 ns at the fast corner (the same pin as revision 1's) and +0.0454
ns at the slow one; clock-pin slew 142.30 ps; IR 1.04 mV on VDD, 1.59 mV
on VSS; power 121.819 mW; 106,368 placed cells, 81,234 after synthesis;
mutants 27 of 30 and 19 of 20; lines 100%, branches 99.7%; bench time
6.1 s. Own checks: scan shift 8 of 8, four-state, clock-tree slew in both
modes, TopMetal2 and the SRAM clock advance pass; the skew reads 0.756 ns
slow, 0.470 ns typical and 0.325 ns fast. eco2-compare against revision
1::

  PASS gates added: 44, at most 150
  PASS flops added: 5, at most 5
  PASS cells moved: 0.000%, under 1.0%
  PASS clock tree: 0 cells added, removed, moved or resized
  start nets rerouted 73, of them clock nets 21

The bench's pacing and reserve cases gave the figures of
doc/verification.rst, section 8.3 (revision 1: 54 frame starts and 828
cells checked against the bucket, latest start 16 cycles after its credit;
revision 2 the same, and 54 admissions, 18 drops and 4 frames left to
either outcome in the reserve's traffic part).

Hand-off views
==============

In the same clone, beside the sign-off runs, ``make handoff-base`` (from
00:23, 11 min 01 s, at most 2.78 GB) and then ``make -j2 handoff-eco1
handoff-eco2`` (from 01:36, 6 min 51 s, at most 2.81 GB), by /usr/bin/time. Each
level's check passed 12 of 12 and each read-back annotated every net.
Worst slack of the read-back, ns::

  level       setup slow   hold slow   setup fast   hold fast
  base          +0.107       +0.045      +2.785       +0.030
  revision 1    +0.031       +0.045      +2.785       +0.024
  revision 2    +0.025       +0.045      +2.785       +0.021

Base clock latency from the views' sessions, one corner each, ns::

  clock      sinks        pins  slow min  slow max  fast min  fast max
  core_clk   SRAM           10     2.256     2.522     1.023     1.120
  core_clk   register    16922     2.473     3.174     1.105     1.416
  reg_clk    register       83     0.978     0.998     0.431     0.438

``make handoff-bad`` failed as it must on every damage of the base views,
``make handoff-ports`` gave the port tables of doc/integration.rst,
section 5, from the base views, and ``make handoff-ports-bad`` failed on
each damaged view. ``make size-classes`` on the three final databases gave
the cell classes of the README (standard cells 106,206, 106,318 and
106,368; flops 17,005, 17,005 and 17,010).
