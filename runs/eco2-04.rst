===================================================================
eco2-04: revision 2 on eco1-04, scan outputs kept (scan shift fix)
===================================================================

Run eco2-03 built revision 2 within its targets, but the project's scan
shift check failed on all eight chains of its final netlist, also on the
chains that the revision does not touch::

  chain 0  clk  flops 2404  measured -1  compared 262  mismatches 122  unknown 0  order errors 0  FAIL length
  ...
  chain 7  reg_clk  flops 83  measured -1  compared 2583  mismatches 1297  unknown 0  order errors 0  FAIL length

Diagnosis
=========

Every chain held the right bits at every flop (no order error), yet no
stream came out of its scan output. In eco2-03's final netlist each scan
output's buffer was driven by a new tie cell::

  sg13g2_tielo eco2_tie_1 (.L_LO(eco2_tie_net_1));
  sg13g2_buf_1 output48789 (.A(eco2_tie_net_1), .X(scan_out[0]));

and eco2-03's comparison had counted eight ties added. The patch of
revision 2 is derived against revision 1's final netlist (eco2-02), where
the scan outputs are driven by the ends of the chains that the scan stitch
made. The revision's synthesis of the RTL ties them low, as the RTL does,
so the patch found eight output ports changed and drove them anew. For
revision 1, whose patch is derived against the base's synthesis netlist,
both sides tie them, and nothing changed. Sign-off's equivalence and RTL
checks compare with scan_en and test_mode at 0 and leave the scan outputs
out, so only the project's scan shift check saw the fault.

Fix
===

eco_patch.py reads the start's chain file (the new --chains argument) and
leaves the scan outputs that it names as the database drives them. The new
synthesis must drive each of them from a constant or a tie cell, or the
patch stops. tests/cases/eco_patch_bad.py gained two scan outputs, driven by
flops in its old netlist and tied low in its new one; make eco-patch-bad
fails the old script on them ("the scan outputs left as the old netlist
drives them") and passes the new one.

Run
===

The ECO stages of revision 2 ran again on eco1-04's database in full-07's
build folder, ``make eco2 -o eco1 NUM_CORES=8`` at commit a95fa5d's
eco_patch.py and eco.tcl (the antenna rounds of that commit were not in
this checkout: the stage routed once after its diodes, as in eco2-03)::

  eco_patch: 16 endpoints changed (1 by simulation, 5 by proof, 0 undecided,
  10 on new registers); 2812 proved equal, 34713 equal in structure
  eco_patch: 5 registers added, 0 removed; 41 gates new

Sixteen endpoints changed against eco2-03's 24: the eight scan outputs are
gone. The stages took 36 minutes; the finish stage read WNS +0.005 ns and
hold +0.023 ns. make eco2-compare::

  gate added         41     flop added      5     tie added      0
  antenna added      11     cells resized   3     placed cells moved 2 (0.002 %)
  clock cells added, removed, moved or resized  0 of 6199
  eco_compare: 4 passed, 0 failed

The scan shift check on its final netlist::

  chain 1  clk      flops 2410  measured 2410  compared  256  mismatches 0  unknown 0  order errors 0  PASS
  chain 7  reg_clk  flops   83  measured   83  compared 2583  mismatches 0  unknown 0  order errors 0  PASS
  scan_shift: PASS 8 of 8 chains

No sign-off run was made on this layout: the release's revision 2 is built
again from the base of run full-08 (runs/full-08.rst).
