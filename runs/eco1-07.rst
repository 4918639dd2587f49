==========================================================
eco1-07: revision 1 with pin access before the round's route
==========================================================

Revision 1 was built once more on full-08's database, in full-08's
checkout at commit a8ecb66, by ``make eco2 NUM_CORES=10``. It is the first
build with the release's whole ECO code: the finish stage's SPEF names and
annotation check (commit cbba9fa), the repair's read of the escaped SPEF
with the names given back before saving, and pin_access before every route
after the session's first (commit a8ecb66). It was not signed off.

The base's finish stage ran again first, since its script changed. Its
database, DEF and netlist compared byte for byte equal with full-08's, and
it read WNS +0.090 ns, hold +0.009 ns, and 0 nets with loads unannotated at
each corner.

Repair and antenna round
========================

::

  spef_names: 2 names escaped in memory: clone_1_u_registers\/u_command_gate\/u_cell clonenet_1_u_registers\/command_clk
  parasitics slow: 0 nets with loads not annotated, 976 drivers without loads
  spef_names: 2 names given back
  eco_repair: 0 cells of failing paths outside the patch opened
  eco_repair: 22 cells changed, 14 nets to route again
  [INFO ANT-0002] Found 1 net violations.
  eco_repair: 1 cells changed, 1 nets to route again
  [INFO DRT-0149] Reading tech and libs.
  [INFO DRT-0165] Start pin access.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The antenna round's route read the design anew and passed its pin access
without DRT-1231, so no base diode was removed, and it ended with no
violation and no net over the antenna ratio. This confirms the cause found
in eco1-06 (the router's design kept across the round) and the fix at it.
The repair stage took 41 minutes, 9 more than in eco1-06 for the second
pin access and a route that started from the database, and the finish
stage read WNS +0.085 ns and hold +0.009 ns.

make eco1-compare::

  gate added        120     flop added      0     buffer added  69
  antenna added      23     antenna removed 0
  cells resized       0     placed cells moved 0 (0.000 % of 105251)
  clock cells added, removed, moved or resized  0 of 6199
  start nets rerouted        601, of them clock nets 356
  eco_compare: 4 passed, 0 failed

The round's fresh route moved 43 more start nets than eco1-06's.

Revision 2 was started on this database in the same command. Its patch was
eco2-06's, and its repair stage printed::

  worst slack max -0.303
  eco_repair: size round 1, 1 start cells sized back for want of room: {g_bank\[6\].u_bank/u_select/place38753}
  eco_repair: repaired
  worst slack max -0.002

That is 8 ps short of eco2-06's +0.006 ns on the same patch, by the
repair's estimate before its reroute (eco2-06's finish stage then read
+0.012 ns). The stage's route had not ended when this work landed, so its
final slack is not known, and neither revision of this code has been
signed off. With the base buffer held, the repair has little room on bank
6's A_DIN[35] path: if the release run misses there, the next step is the
one that the frozen check allows, sizing that buffer up and naming it
alone in revision 2's except list with this path report.
