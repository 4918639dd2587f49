========================================================================
full-15: the mended RTL from a clean checkout, stopped after the base
========================================================================

The run cloned commit 2f04020 into an empty folder, put build/ as a link to
an empty folder and the specification's lock beside the clone, and ran
``make signoff SIGNOFF_ARGS=--record`` with the Makefile's defaults
(NUM_CORES=10, SIGNOFF_JOBS=6) under ``/usr/bin/time -v``, from 03:03 UTC
on 2026-12-29. The machine was a new one of the same kind (15 cores,
Intel Xeon at 2.00 GHz, 47 GB). The run was meant as release 1.3, the
sign-off of the RTL that mends the three port faults of runs/ports-01.rst.
The base reached GDS after 4 h 41 min and its sign-off run found three
electrical misses (section Sign-off of the base). The run was stopped after 08:20 UTC,
with the base's sign-off and revision 1's build unfinished, because the
working session ended. No level was signed off, and
runs/signoff.csv stays release 1.2's.

Stages
======

Times are the stage script's own (seconds), against full-13 (release 1.2's
RTL on the earlier machine) and the trial full-14 (the mended RTL, on a
shared machine)::

  stage          full-13  full-14  full-15
  synth               61       -       129
  global_place       213     364       534
  place              226     319       376
  cts                310     579       600
  cts_repair         822     762       804
  route_global       500     717       715
  route_detail      1747    4497      4251
  route_repair      2069       -      5463
  route_close        906       -      3680
  finish             138       -       254

Timing is the stage's own figure at the slow corner, hold the worse corner.
Every figure up to the route repair's entry equals full-14's, so the
stages repeat at 10 threads across machines:

==========================  ============  ============  ============
Stage                       WNS (ns)      TNS (ns)      Hold (ns)
==========================  ============  ============  ============
place                       -0.624        -4.502        -0.296
cts_repair                  -0.191        -0.840        +0.050
route_global, repaired      +0.013        0.000         +0.013
route_repair, on entry      -0.583        -2.450        -0.071
route_repair, repaired      +0.075        0.000         +0.030
route_close, round 2        +0.128        0.000         +0.030
finish                      +0.127        0.000         +0.029
==========================  ============  ============  ============

The route repair removed 471 of 1,204 hold cells with slack to spare, put
108 diodes on 71 nets over the antenna ratio, sized up 11 slew drivers
(the link SRAM's pin that stopped full-14 among the violators, now read
through commit ee5d049's fix) and repaired timing, changing 207 cells.
Its routes ended with 0 violations and 0 antenna violations. The closure
stage delayed one capture clock (g_writer[1] entry 12's high half, setup
+0.055 to +0.155 ns on that path) and ran its two rounds, but ended "not
met", on one pin::

  route_close: round 3 reads setup 0.127 ns, hold 0.029 ns, 1 pins over a slew or capacitance limit: not met after 2 rounds

  u_link/u_memory/u_macro/A_DIN[11]       0.60    0.66   -0.06 (VIOLATED)

The pin's driver is u_link/u_select/_1434_, an sg13g2_nand2_2 with no larger
size in the library, so the stage's sizing (0 drivers sized up in each
round) cannot mend it. The pin was over its limit from placement on
(0.77 ns, with A_DIN[15] at 0.81 ns, which the route repair's sizing
mended). The layout picture is runs/full-15.png.

Why the layout took longer
==========================

The base took 4 h 41 min to GDS, against 1 h 57 min in full-13. Two
stages make most of the difference.

The detailed route ran 62 minutes (full-13: 29). Its first iteration left
48,184 violations and took 17.8 minutes at 9.6 cores busy, and the next
two 17.5 and 14.5 minutes::

  [INFO DRT-0199]   Number of violations = 48184.
  [INFO DRT-0267] cpu time = 02:50:47, elapsed time = 00:17:48, memory = 6462.02 (MB)
  [INFO DRT-0199]   Number of violations = 14063.
  [INFO DRT-0199]   Number of violations = 12494.
  [INFO DRT-0199]   Number of violations = 499.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 09:25:01, elapsed time = 01:01:56, memory = 6530.89 (MB)

full-14 took 75 minutes on the other machine with other work beside it,
so the mended RTL routes slower than release 1.2's there too. Synthesis
(129 s against 61) and global placement (534 s against 213) run mostly on
one core, so this machine is also slower per core. The run does not
separate the two causes.

The route repair ran 91 minutes (full-13: 35), in three routing rounds:
748 nets after the repair, then 5 nets and 1 net for the antenna diodes
that each round added. Every round repeats the router's pin access on the
whole design (7.5 to 8.5 minutes), and its detailed route then took 14.5
to 22.7 minutes, of which the first two iterations took about 7 minutes
each whatever the number of nets. The rounds of 5 nets and of 1 net
therefore cost 24 and 23 minutes::

  route_repair: 207 cells changed, 748 nets to route again
  [INFO DRT-0267] cpu time = 01:14:39, elapsed time = 00:07:37   (pin access)
  [INFO DRT-0267] cpu time = 03:30:12, elapsed time = 00:22:44   (detailed route)
  route_repair: 5 cells changed, 5 nets to route again
  [INFO DRT-0267] cpu time = 02:21:06, elapsed time = 00:15:23   (detailed route)
  route_repair: 1 cells changed, 1 nets to route again
  [INFO DRT-0267] cpu time = 02:18:12, elapsed time = 00:14:35   (detailed route)

An antenna repair with margin in the first round, or a detailed route of the last few nets alone, would
save most of the later rounds. That is a flow change, which needs a new
release run, and was not made here.

Sign-off of the base
====================

The base's sign-off run started at 07:45 beside revision 1's build. By the
stop, these checks had ended::

  PASS  lock, design, size, structure, bench, equiv, crossings, coverage,
        antenna, grid, parasitics, slack, corners, placement (14 checks)
  FAIL  electrical   9 of 19 items passed, 663 s
  N/A   frozen, rebuilt

Sign-off's worst paths, from its timing folder::

  setup func slow +0.12667 ns  to g_bank[0].u_bank/u_memory/u_macro/A_DIN[26]
  hold  func fast +0.02863 ns  to g_output[6] u_transmit g_entry[7].data[7]/SCD
  hold  func slow +0.03436 ns  to g_bank[7].u_bank/u_memory/u_macro/A_DIN[5]

The electrical check failed on three items, each at the slow corner and
the last at every corner, in both modes::

  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_link/u_memory/u_macro/A_DIN[11] 0.6555 ns (at most 0.5952)
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_bank[0].u_bank/capture[26]$_DFF_P_/Q 300.7 fF (at most 300)
  fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_g_output[1].u_scheduler/u_transmit/g_entry[6].entry_clk/X 16 (at most 8), clkbuf_0_g_output[1].u_scheduler/u_transmit/g_entry[7].entry_clk/X 16 (at most 8)

The slew miss is the one that the closure stage reported and could not
size away. The capacitance miss is of the kind that full-11's base had at
a bank capture register. The flow's final report lists no capacitance
miss, and sign-off notes that it takes the nominal extraction's
capacitance times 1.12 as its maximum. The
fanout miss lies in the clock tree: the root buffers of two gated entry
clocks of output 1's transmit buffer drive 16 sinks each, against the
Liberty limit of 8 that sign-off applies to clocks too. Read from the
final database, each of those two sg13g2_buf_16 roots drives 16 buffers of
a fourth tree level (clkbuf_4_12__f_ to clkbuf_4_15__f_ and the rest),
where the same entries of output 0 have 8 of a third level. The tree
stage's split of wide leaves counts only register and macro sinks, so it
leaves a trunk net of 16 buffers alone. The flow's own report lists the
miss, but the flow acts only on slew and capacitance. Release
1.2's layout had none of these, so they come with the mended RTL's netlist.

Later checks of the same run, before the stop, added a fourth miss and
passed three more::

  PASS  constrained  19 of 19 items passed, 1476 s
  FAIL  clocks       14 of 16 items passed, 1476 s
        fail slew/func/typ_1p20V_25C: 217.54 ps (at most 150), g_output[0].u_scheduler/flight_data$_DFF_PN0_/CLK; 5 of 17005 pins over
  PASS  sdc          23 of 23 items passed, 1478 s
  PASS  routing      6 of 6 items passed, 2009 s

Release 1.2's worst clock-pin slew was 88.51 ps. The base's own checks
beside the sign-off show the tree itself has moved from release 1.2's
(full-13 figures in brackets)::

  core_clk slow  16922 sinks  2.925 to 3.665 ns  skew 0.740  (0.770)
  core_clk typ                                   skew 0.473  (0.438)
  core_clk fast                                  skew 0.326  (0.276)
  reg_clk  slow     83 sinks  0.776 to 1.171 ns  skew 0.394  (0.015)
  FAIL SRAM clock advance within 0.20 ns of 0.45 ns: 4 problems
     g_bank[1]: advance 0.682 ns, g_bank[3]: 0.671, g_bank[5]: 0.240, g_bank[7]: 0.214

The scan shift (8 of 8 chains), the four-state check, the clock-tree slew
of both modes (worst sink 0.348 ns slow against the project's 0.50 ns) and
the floorplan check pass, and each bad case fails as it must. The reg_clk
spread and the SRAM clock advance were within their bounds in release 1.2
with the same tree stage. For reg_clk the tree log shows a likely cause.
The mended register port loads its held flag, address and data through a
clock gate of its own, so the tree builder sees a gated net beside the
free one::

  [INFO CTS-0011]  Clock net "reg_clk_regs" for registers has 40 sinks.
  [INFO CTS-0010]  Clock net "u_registers/held_clk" has 43 sinks.

Release 1.2's reg_clk had no gate, and the tree builder balances a gated
branch against a free one only coarsely. The run did not trace which of the
83 sinks arrive late, nor why four SRAMs' clock advance and five clock
pins' slew moved.

Each needs a change of the flow: a buffer at the pin where the driver
cannot grow, the closure stage's capacitance read with sign-off's 1.12
factor, and the tree stage's split extended to any clock net whose driver
has more than 8 loads, buffers included. The layout has to be built again from
the tree onwards, then the revisions and every sign-off run.

Projection
==========

In full-13 the three sign-off runs took 62 to 64 minutes each, one after
another, and the revisions' builds about half an hour each beside the
base's sign-off. With this machine's pace the whole command needs about
nine hours, longer than a working session. The next clean-checkout run
has to start from a flow whose route repair takes fewer rounds, or be
taken up again in the same clone, whose stages are redone only when the
content of their inputs changes.

Not run
=======

The base's sign-off run did not end (drc, lvs, power, IR and the other long
checks were still running at the stop). Revision 1's build had reached its patch
route, and revision 2's build, both revisions' sign-off runs, the hand-off
views, ``make size-classes`` and the power figures were not run. The own
checks of the base ran beside its sign-off (section Sign-off of the base)
and the TopMetal2 check had not run by the stop.

A CI run of commit d8cf902 (``.ci/run`` in a clone of its own, with an
empty HOME) shared the machine from 07:23 to about 08:00, during the
closure stage and the start of the base's sign-off, and passed. The memory
log's "signoff mcd" entry from minute 3 counts the bench work and that CI
run with the base's sign-off.
