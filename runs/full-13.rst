==========================================================================
full-13: release 1.2, one clean-checkout make signoff of all three levels
==========================================================================

The run cloned commit 82a4702 into an empty folder, put build/ as a link
to an empty folder and the specification's lock beside the clone, and ran
``make signoff SIGNOFF_ARGS=--record`` with the Makefile's defaults
(NUM_CORES=10, SIGNOFF_JOBS=6) under ``/usr/bin/time -v``, from 00:26 UTC
on 2026-12-28. It built the base to GDS, revision 1 from the base's routed
database and revision 2 from revision 1's, and signed off each beside its
own checks. Every level ended **SIGNOFF PASS** (mcd 29 checks
passed, mcd-eco1 30, mcd-eco2 30). The command exited 2, because the own
skew check fails on each level (signoff/pending). runs/signoff.csv is this
run's.

Parts and times
===============

``make signoff`` printed the summary of build/signoff/memory.log at its
end (samples every 15 seconds; the peak counts the resident memory of each
part's processes). The hand-off views (section Hand-off) were written
beside revision 1's sign-off run, outside ``make signoff``.

::

  memory_log: 1224 samples over 5.10 h; peak in use 37.4 GB at 131 min
    part                   from min  to min minutes peak GB
    build base                    0     117     117    11.3
    signoff mcd                  91     181      91    28.3
    build eco1                  118     149      32     9.1
    own-checks                  118     136      19     2.7
    build eco2                  150     179      30     9.4
    signoff mcd_eco1            181     244      63    34.6
    own-checks-eco1             182     190       9     2.7
    signoff mcd_eco2            244     306      62    30.0
    own-checks-eco2             244     253       8     2.6
    at the peak: build eco1 6.7 GB, own-checks 2.7 GB, signoff mcd 27.6 GB

The base to GDS took 1 h 57 min, against 2 h 11 min in full-09. Its
stages, from the stage script's own times (seconds)::

  synth 61, floorplan 3, macros 4, pins 1, pdn 5, global_place 213,
  scan_stitch 6, place 226, cts 310, cts_repair 822, route_global 500,
  route_detail 1747, route_repair 2069, route_close 906, finish 138,
  gds 21, picture_final 17

The whole command took 5 h 06 min (wall clock; /usr/bin/time: 634% CPU,
14.2 GB at most in one process), against 6 h 31 min in full-09. The
machine's peak in use was 37.4 GB, while the base's sign-off (27.6 GB) ran
beside revision 1's build and the base's own checks (full-09: 41.4 GB).
Each revision's build took about half an hour beside the base's sign-off
(62 minutes in full-09) and each sign-off run 62 to 64 minutes (85 to 89),
most of it in the drc check (3818, 3760 and 3697 s).

The sampler reads every process on the machine. The short "signoff mcd"
entry from 91 to 95 minutes is not the base's sign-off, which ran from
117 to 181 minutes (02:23:38 to 03:27:30 by its own log), but a CI run of
the same commit (``.ci/run`` in a clone of its own, whose ``signoff run
signoff/mcd.toml --only ...`` matches the part's pattern), started during
the route repair and done in 16 minutes; the hand-off sessions fall under
"other". Both took cores and memory from the run, so its times are an
upper bound for the command alone.

Base
====

The base's synthesis netlist and every database from the floorplan to the
final one, with the final DEF and netlist, compared byte for byte (md5)
equal with those of full-10 (synthesis to detailed route) and full-12
(route repair, closure and final), so the stamps that full-11 renewed by hand stand for what a clean
build makes, and the stages read as in runs/full-11.rst and
runs/full-12.rst. The layout picture that the run drew
(build/flow/mcd_final.png) is byte for byte runs/full-11.png, which the
README shows.

Sign-off, with the lock read::

  PASS  lock, design, size, bench, structure, placement, antenna, grid,
        crossings, equiv, coverage, parasitics, electrical, slack,
        corners, exceptions, constrained, clocks, sdc, routing, power,
        macros, gatesim, rtl, lvs, ir, mutants, goals (28 checks)
  PASS  drc          3 of 3 items passed, 3818 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off run took 64 minutes (02:23:38 to 03:27:30). Its worst
paths::

  setup func slow +0.10576 ns  u_buffer/g_cell[68].free to g_writer[0].u_writer/stock0[2]
  hold  func fast +0.030018 ns g_writer[2] g_entry[15].high_half[8] to g_writer[3] g_entry[7].high_half[11]/SCD
  hold  func slow +0.034861 ns g_writer[1] g_entry[10].low_half[30] to bank 2's A_DIN[30]

The largest capacitance is 286.2 fF at g_bank[2].u_bank/capture[46]
(limit 300; full-11's miss at capture[29] is gone), the worst clock-pin
slew 88.51 ps (limit 150), the worst static IR drop 0.111% on VDD and
0.117% on VSS (limit 3%).

The base's own checks beside its sign-off (build/flow/logs/own-checks.log):
floorplan 17 of 17, scan shift through 8 of 8 chains, the four-state
check, clock-tree slew in both modes, TopMetal2 (no shape) and the SRAM
clock advance pass, and each bad case fails as it must. The layout
figures fail on skew alone, as listed in signoff/pending; utilization is
50.8%::

  clock insertion delay and skew, ns, late arrival at register clock pins
       clock      corner   sinks      min     mean      max     skew
       core_clk   slow     16832    2.682    3.107    3.452    0.770
       core_clk   typ      16832    1.734    1.967    2.172    0.438
       core_clk   fast     16832    1.196    1.339    1.472    0.276
       reg_clk    slow        83    0.519    0.525    0.533    0.015

The slow corner's spread is full-11's: the two free-count registers whose
capture clocks the closure stage delays on purpose arrive at 3.452 and
3.415 ns, and without them it would be 0.626 ns (runs/full-11.rst).

Power
=====

Sign-off's power check, typical corner, the workload of the locked bench
(workload_ns 113563.734 on every level of both releases), in mW unless
named. Release 1.1's figures are those of full-09's report.json files.

======================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                    1.1 base    1.2 base   1.1 rev 1   1.2 rev 1   1.1 rev 2   1.2 rev 2
======================  ==========  ==========  ==========  ==========  ==========  ==========
power_mw                   136.410     121.584     136.487     121.654     136.574     121.730
clock_power_mw              49.817      35.458      49.839      35.480      49.887      35.524
sequential_power_mw         47.705      47.560      47.707      47.562      47.738      47.592
combinational_power_mw      21.020      20.698      21.072      20.744      21.080      20.745
macro_power_mw              17.869      17.869      17.869      17.869      17.869      17.869
internal_power_mw          101.840      89.228     101.842      89.230     101.873      89.260
switching_power_mw          34.538      32.325      34.613      32.393      34.669      32.438
leakage_power_mw             0.032       0.031       0.032       0.031       0.032       0.031
workload_ns             113563.734  113563.734  113563.734  113563.734  113563.734  113563.734
workload_energy_nj         15491.2     13807.5     15500.0     13815.5     15509.9     13824.1
setup_slack_ns              +0.090      +0.106      +0.085      +0.080      +0.006      +0.101
hold_slack_ns               +0.009      +0.030      +0.009      +0.030      +0.009      +0.029
placed_cells               105,241     105,221     105,357     105,328     105,411     105,381
cell_area_um2            2,049,991   2,023,230   2,052,027   2,025,213   2,052,966   2,026,173
======================  ==========  ==========  ==========  ==========  ==========  ==========

Cells by class from ``make size-classes`` on each final database, with
release 1.1's (full-09's databases, kept on the machine)::

  | Figure                  |   1.1 base |   1.2 base | 1.1 rev. 1 | 1.2 rev. 1 | 1.1 rev. 2 | 1.2 rev. 2 |
  | standard cells          |    105,241 |    105,221 |    105,357 |    105,328 |    105,411 |    105,381 |
  | flops                   |     16,915 |     16,915 |     16,915 |     16,915 |     16,920 |     16,920 |
  | logic                   |     52,337 |     52,337 |     52,345 |     52,345 |     52,370 |     52,370 |
  | clock gates             |        314 |        314 |        314 |        314 |        314 |        314 |
  | ties                    |      5,627 |      5,627 |      5,627 |      5,627 |      5,627 |      5,627 |
  | buffers                 |     21,118 |     21,112 |     21,203 |     21,197 |     21,217 |     21,212 |
  | hold delay cells        |      2,523 |      2,429 |      2,523 |      2,429 |      2,523 |      2,429 |
  | clock tree              |      5,895 |      5,952 |      5,895 |      5,952 |      5,895 |      5,952 |
  | antenna diodes          |        512 |        535 |        535 |        549 |        545 |        557 |

The base has 20 cells and 26,761 um2 of cell area fewer than release
1.1's: 94 hold cells and 6 buffers fewer, 57 tree cells and 23 diodes
more. The tree's cells are smaller (leaves of sg13g2_buf_4), so the clock
power fell by 14.36 mW, 96.9% of the saving of 14.83 mW.
``make power-breakdown`` on the base puts the 2,429 hold cells at
0.629 mW and the four useful-skew cells at 0.015 mW.

Revision 1
==========

``make eco1`` built revision 1 on the base beside the base's sign-off in
32 minutes (eco_patch 128 s, eco_route 773 s, eco_repair 793 s, finish
139 s). The repair found no failing path outside the patch (worst setup
+0.079 ns, hold +0.030 ns before and after), changed 14 cells and routed
10 nets again; the antenna rounds found no net over the ratio.

Sign-off (03:27:30 to 04:30:25)::

  PASS  frozen       7 of 7 items passed, 324 s (ports, pins, pin order,
                     outline, clock tree and placement without a change)
  PASS  slack        39 of 39 items passed, 316 s
  PASS  drc          3 of 3 items passed, 3760 s
  SIGNOFF PASS mcd-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.0795 ns (u_slot/slot[0] to u_buffer/release_high[14]), hold
+0.029808 ns (fast corner, a scan input of u_registers/rdata_core[29]),
121.654 mW against the bar of 122.84. make eco1-compare::

  gate added        120     flop added      0     buffer added  69
  antenna added      14     antenna removed 0
  cells resized       0     placed cells moved 0 (0.000 % of 105231)
  clock cells added, removed, moved or resized  0 of 6266
  start nets with new pins 257, rerouted 244, of them clock nets 85
  eco_compare: 4 passed, 0 failed

The ECO route rewired 244 start nets, 85 of them clock nets, against 601
and 356 on release 1.1's base (full-11's revision 1: 245 and 85). The own
checks pass except skew: 0.764 ns at the slow corner and 0.433 ns typical;
scan shift 8 of 8, the four-state check, clock-tree slew in both modes,
SRAM clock advance and TopMetal2 pass.

Revision 2
==========

``make eco2`` built revision 2 on revision 1 in 30 minutes (eco_patch
165 s, eco_route 604 s, eco_repair 785 s, finish 144 s). The patch's
reroute left -0.265 ns on paths outside the patch; the repair opened 39
of their cells, read +0.100 ns after its rounds, changed 10 cells and
routed 11 nets again, with no net over the antenna ratio.

Sign-off (04:30:25 to 05:32)::

  PASS  lock         (the bench equals the lock's)
  PASS  frozen       7 of 7 items passed, 325 s
  PASS  equiv        222 s
  PASS  lvs          12 of 12 items passed, 1184 s
  PASS  drc          3 of 3 items passed, 3697 s
  SIGNOFF PASS mcd-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.10134 ns (u_buffer/g_cell[176].count[1] to u_buffer/free_count[8]),
hold +0.029154 ns (fast corner, the scan input of
u_registers/rdata_core[29]), 121.730 mW against the bar of 122.92. The
worst setup path no longer runs to bank 6's A_DIN[35] (release 1.1:
+0.006 ns through hold55608 and hold55609, which the hold trim removed).
make eco2-compare::

  gate added         41     flop added      5     buffer added  19
  antenna added       8     cells resized   4
  placed cells moved  2 (0.002 % of 105338): u_registers/_2618_ and u_slot/slot[0],
                      both within the revision's frozen.except list
  clock cells added, removed, moved or resized  0 of 6266
  start nets with new pins 52, rerouted 116, of them clock nets 24
  eco_compare: 4 passed, 0 failed

The ECO route rewired 116 start nets, 24 of them clock nets, against 193
and 95 on release 1.1 (full-11's revision 2: 104 and 22). The own checks
pass except skew, 0.765 ns at the slow corner and 0.435 ns typical; scan
shift 8 of 8 (chain 1 now 2,410 flops with the five RESERVE flops), the
four-state check, clock-tree slew, SRAM clock advance and TopMetal2 pass.
Bench figures 16 and 12 cycles, mutants 27 of 30 and 19 of 20, coverage
615 of 615 lines and 280 of 280 branches.

Hand-off
========

``make handoff-base``, ``handoff-eco1``, ``handoff-eco2`` and
``handoff-bad`` ran one after another in the clone from 03:30, beside
revision 1's sign-off run, each under ``/usr/bin/time -v``: about 7 minutes
and 2.7 GB per revision. Each revision's views pass their check, 12 of 12,
and read back with every net annotated::

  revision  setup slow  hold slow  setup fast  hold fast
  base      +0.106      +0.035     +2.915      +0.030
  eco1      +0.079      +0.037     +2.913      +0.030
  eco2      +0.101      +0.036     +2.913      +0.029

  clock latency, ns, from the clock pin (base)
  clock      sinks        pins   slow min  slow max  fast min  fast max
  core_clk   SRAM           10     2.081     2.312     0.920     1.039
  core_clk   register    16832     2.250     2.960     1.053     1.311
  reg_clk    register       83     0.385     0.399     0.172     0.189

``make handoff-bad`` took the first register output with two loads from
the base's SPEF, bank_data[100] (driver g_bank[1].u_bank/capture[36]), left
it out of a copy, and the read-back failed on that net alone; its damaged
views failed 7 of 11 items. doc/integration.rst carries these figures, and
the port timing that a probe script read from the base's Liberty views
(it gives release 1.1's published figures to the last digit on release
1.1's views).

Targets of the recovery
=======================

==============================  ====================  ==========================  =====================
Target                          Release 1.1           Bar                         Release 1.2 (full-13)
==============================  ====================  ==========================  =====================
power_mw, base                  136.410               at most 122.77              121.584
power_mw, revision 1            136.487               at most 122.84              121.654
power_mw, revision 2            136.574               at most 122.92              121.730
own skew, slow corner           0.457 (0.455)         at most 0.30 on each level  0.770, 0.764, 0.765 (missed)
placed standard cells, base     105,241               lower                       105,221
cell_area_um2, base             2,049,991             lower                       2,023,230
setup, slow corner              +0.090 +0.085 +0.006  at least +0.050 each        +0.106 +0.080 +0.101
hold, every corner              +0.009 each           at least 0                  +0.030 +0.030 +0.029
workload_ns, each level         113563.734            unchanged                   113563.734
==============================  ====================  ==========================  =====================

Every target is met but the own skew check, which stays in
signoff/pending with its figure, its cause and the attempts made on both
trees. Placed cells and cell area are also lower on both revisions
(105,328 and 105,381 cells against 105,357 and 105,411; 2,025,213 and
2,026,173 um2 against 2,052,027 and 2,052,966). The bench, the [power]
tables and the revisions' bench patches are release 1.1's (sign-off's
lock check passed on each level, and workload_ns is equal).
