========================================================================
full-16: the mended RTL through the corrected tree and closure stages
========================================================================

The run built the base of commit 9226ae0 (the mended RTL of full-15 with
the flow changes of that commit) stage by stage in the project's build
folder, from synthesis on, with the Makefile's defaults (NUM_CORES=10),
on 2026-12-29 from 15:18 UTC. The build folder was empty at the start, so
every stage ran. The tree stage's changes were first tried on a copy of
the placed database (section Tree), and the layout was then built
through to GDS in one ``make picture-final``. ``make signoff
SIGNOFF_ARGS=--record`` followed in the same checkout, which took the
base's stages as built and went on to the revisions. The machine was a
new one of the same kind (15 cores, AMD EPYC, 47 GB). The documents'
edits of that session were uncommitted in the checkout during the run;
no RTL, flow or constraint file differed from commit 9226ae0.

Stages
======

Times are the stage script's own (seconds), against full-15 (the same RTL
and placement flow on a slower machine)::

  stage          full-15  full-16
  synth              129       97
  global_place       534      307
  place              376      246
  cts                600      472
  cts_repair         804      491
  route_global       715      471
  route_detail      4251     2305
  route_repair      5463     1060
  route_close       3680     2061
  finish             254      205

The base took 2 h 10 min to GDS (full-15: 4 h 41 min). The route repair
ran one routing round instead of three, since its antenna rounds are off,
and the closure stage took over its antenna nets (section Closure).

Timing is the stage's own figure at the slow corner, hold the worse corner.
The placement repeats full-15's to the picosecond:

==========================  ============  ============  ============
Stage                       WNS (ns)      TNS (ns)      Hold (ns)
==========================  ============  ============  ============
place                       -0.624        -4.502        -0.296
cts_repair                  -0.225        -0.896        +0.047
route_global, repaired      +0.015        0.000         +0.037
route_repair, on entry      -0.459        -1.735        -0.058
route_repair, repaired      +0.070        0.000         +0.030
route_close, round 3        +0.107        0.000         +0.030
finish                      +0.107        0.000         +0.030
==========================  ============  ============  ============

Global routing ended without overflow at each of its three routes.
Detailed routing went from 49,300 violations after the first iteration
to 0 at the eighth. The design area at the end is 2,868,312 um2 (51%).

Tree
====

The tree stage (flow/scripts/cts.tcl) was run on a copy of full-16's
placed database, and its figures read with the own layout check on
estimated parasitics, before the stage was run in the build. Against the
stage as it stood in full-15, on the same placement:

- The split of wide tree nets found the two 16-way root nets of output
  1's gated entry clocks 6 and 7 and split each into three buffers. The
  stage's new count reads 0 clock nets over eight loads.
- The SRAM buffers' taps now aim at the mean arrival of each SRAM's
  capture registers. After the gate passes, bank 6's buffer was 0.118 ns
  early and got one delay buffer; banks 4 and 7 were 0.308 and 0.219 ns
  late, with no earlier tap in reach, and their channel roots got delay
  buffers in two passes (9 buffers in all). Every SRAM ended within
  0.08 ns of its target. The own check on the tree's database then
  passed the advance (0.359 to 0.478 ns); before the change it failed on
  banks 1, 5 and 7 and the link SRAM (0.203 to 0.662 ns).
- reg_clk's free branch arrived at 0.801 ns and the branch behind the
  register port's clock gate at 1.178 ns. Three delay buffers in front of
  the free branch brought them to 1.127 and 1.147 ns, and the own check
  read a reg_clk skew of 0.029 ns (before: 0.392 ns).

Closure
=======

The route repair removed 629 of 1,432 hold cells with slack to spare, put
94 diodes on the nets over the antenna ratio, put a buffer before one load
of g_writer[0]'s _1668_ (an sg13g2_nor2_2, which has no larger size), sized up 13 drivers over a limit or
its margin, and repaired timing (237 cells changed, 982 nets routed
again). Its single route left 10 nets over the antenna ratio, which it no
longer mends itself. The closure stage then ran three rounds::

  round 1  setup -0.065 ns, hold 0.013 ns, 10 antenna nets
           u_link/u_select/_1434_/Y (sg13g2_nand2_2) has no larger size:
             u_link/u_memory/closebuf_56318 put before 1 of its loads
           tx_data[17] of output 7: capture clock delayed, -0.065 -> +0.121 ns
           24 cells changed, 25 nets routed again
  round 2  setup 0.109 ns, hold 0.031 ns, 4 antenna nets
           11 cells changed, 4 nets routed again
  round 3  setup 0.107 ns, hold 0.030 ns, 0 pins over a slew or capacitance
           limit or its margin, 0 nets over the antenna ratio: met

The buffer at the link SRAM's A_DIN[11] is the one that full-15's closure
could not size away.

Sign-off of the base
====================

``signoff run signoff/mcd.toml -j 6 --record`` started at 18:57 beside
revision 1's build and ended at 20:06 (drc, the last check, after 4,138 s)
with **SIGNOFF PASS mcd: 29 passed** (not applicable: frozen, rebuilt,
levels, faults, record). Its checks, as they ended::

  PASS  lock, design, size, structure, placement, bench, antenna,
        crossings, equiv, grid, coverage, parasitics
  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  corners, power, macros, exceptions, constrained
  PASS  clocks       16 of 16 items passed
  PASS  sdc, routing, rtl, ir, gatesim, lvs, mutants

  PASS  drc          3 of 3 items passed, 4138 s
  PASS  goals        3 of 3 items passed

The electrical, clocks and slack checks that failed in full-15 pass. The
figures it wrote to runs/signoff.csv (the rows named mcd), against
release 1.2's base::

  figure            release 1.2   full-16
  setup_slack_ns    +0.105763     +0.107427
  hold_slack_ns     +0.030018     +0.029886
  power_mw          121.584       121.652
  cell_area_um2     2.02323e+06   2.04425e+06
  wire_length_um    7.90791e+06   7.9458e+06
  synth_cells       79872         81027

The own checks of the base, run beside the sign-off (``make own-checks``):
the floorplan check (17 of 17, utilization 46.5% after placement), the
scan shift (8 of 8 chains) and the four-state check pass, and each bad
case fails as it must. The layout figures on the final SPEF::

  core_clk slow  16922 sinks  2.917 to 3.674 ns  skew 0.758  (full-15 0.740)
  core_clk typ                                   skew 0.472
  core_clk fast                                  skew 0.326
  reg_clk  slow     83 sinks  1.117 to 1.138 ns  skew 0.021  (full-15 0.394)
  PASS SRAM clock advance within 0.20 ns of 0.45 ns
       (bank means 0.381 to 0.643 ns, link 0.486, route 0.450)

core_clk's skew stays over the project's 0.30 ns, the listed miss of
every release.

One bad case failed to fail. ``eco-compare-bad`` (a copy of the base with
a leaf clock buffer and every 50th cell moved) stopped in
scripts/clock_roles.tcl instead of failing on moved cells and the tree::

  clock_roles: max_length24657 carries a clock-tree name but is on no clock net of clk, reg_clk

The tree builder and repair_design both name their long-wire buffers
max_length, and this base has one such buffer on a signal net (net55703 to
net24657, an sg13g2_buf_8 from the tree stage's repair). The classifier now
counts a max_length cell as a tree cell only where its input is on a clock
net (section Revisions gives the rerun).

Revisions
=========

Revision 1 was built on this base beside the base's sign-off: eco_patch
179 s, eco_route 738 s, eco_repair 1,911 s (setup +0.026 ns, hold
+0.028 ns by its own report), finish 175 s. Its sign-off run started at
20:06 when the base's ended. By the session's stop it had passed 27
checks (slack 39 of 39, electrical 19 of 19, lvs, equivalence and the
rest) and failed two; drc had not ended::

  FAIL  frozen  6 of 7 items passed
        fail placement: 6 changes: g_output[0].u_scheduler.u_pacer.place37469 (removed),
        g_output[5].u_scheduler.cells_left[0] (was 292.8 253.26 R0, is 292.32 253.26 R0),
        g_output[6].u_scheduler.cells_left[0] (was 783.84 400.68 MX, is 788.64 389.34 R0), ...
  FAIL  clocks  14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 150.31 ps (at most 150),
        u_registers/command_wdata[19]$_DFF_P_/CLK; 1 of 17005 pins over

The frozen miss has two causes. The patch stage's own repair
(flow/scripts/eco.tcl) sized up cells_left registers of outputs 5 and 6
where their rows had no room, and its legaliser moved them up to 22 um;
the rule that gives such a cell its master back (E11) ran only in the
repair after the route. And the patch removed a placement buffer of
output 0's pacer, place37469, which drove only the old credit test, and
which the frozen check's exception for the pacers' synthesised gates does
not name. In the commit of this record the patch stage runs the same
size-back rounds (flow/scripts/eco_crowded.tcl, shared with
eco_repair.tcl), and revision 1's frozen exception names the pacers'
placement buffers, with the reason. The patch stage alone was rerun on
this base in a folder of its own: it sized back three registers in one
round, and no start cell moved (12 resized in place, 0 moved). The
revision's route, repair and sign-off were not rerun.

The clocks miss is 0.31 ps over the typical clock-pin slew limit, on a
leaf of the register port's command clock that the ECO's reroute of base
nets changed; the ECO stages do not read the clock-pin slew that the base
closure now reads. It is open.

Revision 2 was building (its repair after the route) at the stop, on
revision 1's database of before these changes, and was not signed off.
runs/signoff.csv holds this run's figures for the base (rows named mcd)
and release 1.2's for the revisions.
