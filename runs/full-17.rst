========================================================================
full-17: both revisions rebuilt on full-16's base and signed off
========================================================================

The run rebuilt revisions 1 and 2 on full-16's routed base (commit
9226ae0's base stages, unchanged since) in the project's build folder,
with the patch stage of commit 15e7b9e and the ECO repair stage of commit
49d6b27, on 2026-12-29 and 2026-12-30. Each stage was redone where its
inputs' content had changed, so revision 1's patch and revision 2's
synthesis were taken as built. ``make -k -j2 signoff-eco1 signoff-eco2
SIGNOFF_ARGS=--record`` followed. The base was not signed off again, and
this is not a clean-checkout run. The machine was full-16's (15 cores,
AMD EPYC, 47 GB), with the Makefile's defaults (NUM_CORES=10).

Cause of revision 1's clock-pin miss
====================================

full-16's revision 1 read 150.31 ps against 150 ps at typ at
u_registers/command_wdata[19]'s clock pin. A comparison of the base and
the revision's final databases showed that the pin's leaf
(clknet_3_0_0_u_registers/command_clk, an sg13g2_buf_16 300 um from its six
sinks) kept the base's wire shape for shape, and that its driver's slews
were the same (45.3 and 45.7 ps). Its extracted capacitance had grown from
188.6 to 199.1 fF, all of it coupling to one patch net::

  net                                       base (fF)   revision 1 (fF)
  g_output[5].u_scheduler/cells_left[1]         0.00            13.37

That net reaches the new pacer gates of output 5 and was routed alongside
the leaf. full-16's record put the miss down to the reroute of base nets,
which the comparison does not bear out (full-16's revision 1 had
rerouted 134 of 5,515 clock nets, but not this one).

Fix
===

The ECO repair (flow/scripts/eco_repair.tcl) now reads what the closure
reads. Signal pins over a slew or capacitance limit or the closure's
margins have their drivers opened and are buffered or sized up. A register
clock pin over 150 ps at typ has the patch nets that couple more than
2 fF to its leaf routed again, with the global router's capacity taken
from the gcells of the leaf's wire (design review C21). The stage ends
with an extraction and a reading of its saved route.

Neither mend was called on in this run, since neither revision had such a
pin, so the coupling reroute has not been exercised.

Revisions
=========

Stage times (seconds), and the repair stage's own figures at the slow
corner, hold the worse corner::

  stage        revision 1  revision 2
  eco_patch           251         172
  eco_route           790         820
  eco_repair         1011        1176
  finish              166         214
  gds                  33          31

  eco_repair   before: setup +0.045, hold +0.027   before: +0.026, +0.022
               routed: setup +0.031, hold +0.024   routed: +0.025, +0.021
               0 clock leaves over the limit       0 clock leaves over the limit
               saved route: 0 signal pins, 0 clock pins over a limit or margin

Revision 1's patch sized back three cells_left registers in one round, and
no start cell moved (173 cells added, 97 removed, 12 resized in place).
Revision 2's patch placed 61 cells and resized or moved no start cell.
Both detailed routes ended with 0 violations.

Sign-off
========

Revision 1's run started at 01:00 and ended with drc after 4,368 s::

  SIGNOFF PASS mcd-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS  frozen       7 of 7 items passed
  PASS  clocks       16 of 16 items passed

Its figures in runs/signoff.csv (rows named mcd-eco1), against release
1.2's revision 1::

  figure            release 1.2   full-17
  setup_slack_ns    +0.0795       +0.031306
  hold_slack_ns     +0.029799     +0.024137
  power_mw          121.654       121.733
  cell_area_um2     2.02521e+06   2.04599e+06
  wire_length_um    7.98338e+06   8.02144e+06
  synth_cells       80040         80975

Clock-pin slew at typ reads 141.16 ps. The frozen figures are 173 cells
added, 97 removed, 12 resized, 0 moved and 762 nets rerouted.

Revision 2's first sign-off run failed frozen on a stale exception::

  FAIL  frozen       6 of 7 items passed
        fail listed: 1 frozen.except names that match no change: u_slot.slot*

The slot counter flop that eco2-03 moved stays in place since the patch
stage's size-back rounds, so the entry was taken out of
signoff/mcd_eco2.toml and its reason, and the run was stopped and started
again at 02:42. It ended with drc after 3,879 s::

  SIGNOFF PASS mcd-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures in runs/signoff.csv (rows named mcd-eco2), against release
1.2's revision 2::

  figure            release 1.2   full-17
  setup_slack_ns    +0.101338     +0.024933
  hold_slack_ns     +0.029145     +0.021397
  power_mw          121.73        121.819
  cell_area_um2     2.02617e+06   2.04676e+06
  wire_length_um    7.99871e+06   8.03456e+06
  synth_cells       80049         81234

Clock-pin slew at typ reads 142.30 ps. The frozen figures are 61 cells
added, 15 removed, 0 resized, 0 moved and 205 nets rerouted.

The own checks of both revisions pass except core_clk's skew, the listed
miss of every release (revision 1 0.756 ns slow, 0.471 typ, 0.325 fast,
revision 2 0.756, 0.470 and 0.325 ns, the base's figures within 2 ps):
SRAM clock advance, clock-tree slew in both modes, TopMetal2, and the ECO
comparison (120 gates and 0 flops, and 44 gates and 5 flops, 0.000%
moved, the clock tree unchanged).

Pictures: runs/full-17-eco1.png and runs/full-17-eco2.png.

Not run
=======

The base was not signed off again, the hand-off views, size classes and
power table were not rebuilt, and the three levels have not been signed
off in one clean-checkout ``make signoff``.
