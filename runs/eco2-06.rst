==========================================================
eco2-06: revision 2 on eco1-06 with start cells sized in place
==========================================================

Revision 2 was built on eco1-06's routed database by
``make -k -j3 signoff-eco1 signoff-eco2`` in full-08's checkout at commit
fdadbba (the ECO code of 832ace5, ten threads), beside revision 1's sign-off
run, and signed off after it at commit 961eaa6.

Repair
======

The patch was eco2-05's (16 endpoints changed, 41 gates and 5 RESERVE flops
new). After the reroute the extracted parasitics gave::

  eco_repair: 66 cells of failing paths outside the patch opened
  worst slack max -0.326
  eco_repair: size round 1, 1 start cells sized back for want of room: {g_bank\[6\].u_bank/u_select/place38753}
  eco_repair: repaired
  worst slack max 0.006

Two paths of the patch (u_registers/rdata_core[29] and [23]) failed, and one
path of the base outside it: bank 6's data input A_DIN[35], from +0.085 ns
on revision 1 to -0.013 ns. That path's wires are the same as on revision 1;
the load of u_select/_2091_ grew from 0.020 to 0.027 pF, so the delay came
from the new wires routed beside its net (+0.063 ns on that stage, +0.029
ns on the next). As in eco2-05, the repair first sized up the base buffer
place38753 on it, which has no room in its row. The repair now gave it its
master back, held it, and repaired again, which closed the paths by other
cells and buffers at +0.006 ns. No antenna round was needed (0 nets over the
ratio after the first route), and no diode pin lost its access point. The
build took 47 minutes (peak 9.3 GB), and the finish stage read WNS
+0.012 ns and hold +0.009 ns.

make eco2-compare::

  gate added         41     flop added      5     buffer added  18
  buffer removed      5     antenna added   9
  cells resized       4     placed cells moved 2 (0.002 % of 105366)
    resized: u_registers/_2271_, u_registers/_2618_, u_slot/slot[0], fanout49444
    moved:   u_registers/_2618_, u_slot/slot[0]
  clock cells added, removed, moved or resized  0 of 6199
  start nets with new pins    52
  start nets rerouted        141, of them clock nets 44
  eco_compare: 4 passed, 0 failed

The two moved cells lie in the patch (the register port and the slot
counter, named in the frozen check's except list). fanout49444, a base
buffer outside the patch, was sized in place.

Sign-off
========

::

  PASS  frozen       7 of 7 items passed
  PASS  antenna      1 of 1 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        39 of 39 items passed
  PASS  lvs          12 of 12 items passed
  PASS  drc          3 of 3 items passed, 4277 s
  SIGNOFF PASS mcd-eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

Setup +0.012 ns (g_output[7].u_scheduler/read_cell[6] into bank 6's
A_DIN[35], the path above) and hold +0.009 ns at the slow corner, 136.57 mW, clock-pin
slew 77.68 ps, static IR drop 0.11%, sign-off's nets_rerouted 279. The run
took 72 minutes, alone on the machine, and peaked at 34.6 GB. The setup
margin is 71 ps less than eco2-05's, where the moved buffer had been sized
up: this is the price of keeping the base's placement, and it is met. The
pending list lost its antenna and frozen rows for this revision before the
run (commit 961eaa6), so the list now holds only the base's own skew row.
The run was made without ``--record``.

Own checks
==========

Scan shift 8 of 8 chains and four-state pass. Run again with the
revision's own layout files (runs/eco1-06.rst, section Own checks)::

  parasitics slow: 0 nets with loads not annotated, 976 drivers without loads
  core_clk   slow     16837    2.615    2.846    3.070    0.455
  FAIL clock skew within 0.3 ns: 1 problems
  PASS SRAM clock advance within 0.20 ns of 0.45 ns
  PASS clock-tree slew in mode func
  PASS clock-tree slew in mode shift
  PASS TM2.bR: 0 markers on 0 TopMetal2 polygons

The skew is the base tree's listed miss. ``make -j3 handoff`` then wrote and
checked the views of the base and of both revisions (12 of 12 each), and
read them back with 0 nets with loads unannotated: revision 2 at +0.012 and
+0.009 ns (slow), +2.636 and +0.015 ns (fast). These revisions' SPEFs come
from the finish stage before commit cbba9fa, so they name the cloned gate
without escapes; the flat hand-off netlist reads them completely, and the
database sessions rename the two objects in memory. ``make handoff-bad``
failed as expected, on the SPEF without net48752 too.
