==================================================================
eco2-02: revision 2 on eco1-04, free-cell reserve
==================================================================

The run built revision 2 (eco/eco2-rtl.patch of commit 52463fd: RESERVE in
bits 28:24 of FREE_COUNT, one compare in the register port, VALID cleared at
the lookup) with ``make eco2`` at eight threads from eco1-04's final
database, in the same checkout and build folder, and then started its sign-off
with --record. The stage took 40 minutes from the patch to the GDS. The
layout is not equivalent to the revision's RTL, for the cause given below.

Patch and route
===============

The patch step printed::

  eco_patch: 16 endpoints changed (1 by simulation, 5 by proof, 0 undecided,
  10 on new registers); 2664 proved equal, 34869 equal in structure
  eco_patch: 5 registers added, 0 removed; 63 gates new; signals reused by
  structure 3, by value 1, inverted 9; reuses by value proved 10,
  refused 2, undecided 0
  eco: u_registers/reserve\[0\]$_DFFE_PN0P_ on leaf clknet_leaf_317_clk_regs
  (7 sinks), scan after u_registers/rdata_core\[31\]$_DFFE_PN0P_
  ...
  eco: 20 cells left driving nothing were removed, 0 of them new
  eco: 87 new cells placed, 6 cells of the start resized or moved
  eco: scan chains written, 0 flops out, 5 in
  worst slack max 0.406    (placement estimate, after the patch's repair)

The five endpoints that simulation called equal and proof did not are
rdata_core[28:24], the read-back of RESERVE, whose old and new values differ
only when RESERVE is not zero. The count against eco1-04's database is 63
gates, four more than against the base's cell list. Each RESERVE flop went
onto a different ungated leaf of the register tree near the register port,
which then held seven sinks, and chain 1 grew from 2,405 to 2,410 flops.

The detailed route took 14 min 46 s and left 15 nets over the antenna
ratio. On the extracted parasitics no path failed (WNS +0.011 ns, hold
+0.023 ns), so the repair opened no cell outside the patch. It put in
diodes, changed 15 cells and rerouted 15 nets in 8 min 20 s, which left one
net over the ratio, u_registers/command_address[6] on Metal2 (259.5, at most
200). The finish stage read a design area of 2,877,535 um2, WNS +0.008 ns and
hold +0.023 ns.

Sign-off
========

The sign-off run of signoff/mcd_eco2.toml ran beside revision 1's and was
stopped after 14 minutes, with every check but gatesim, rtl, mutants, power,
ir, drc and lvs reported, because the machine's memory was nearly used up (a
run of revision 1's sign-off had been killed by the kernel's OOM killer a
little earlier) and equivalence had already failed. The reported checks were::

  PASS  design, size, structure, placement, bench, grid, crossings,
        coverage, parasitics, electrical, corners, exceptions,
        constrained, sdc, macros, routing
  PASS  slack        39 of 39 items passed   (setup +0.008 ns, hold +0.023 ns)
  OPEN  antenna      1 net (command_address[6], 259.5 on Metal2)
  OPEN  clocks       the base's pin, 154.82 ps at the typical corner
  FAIL  frozen       placement: 9 changes; listed: u_route._*_ matches none
  FAIL  equiv        5 of 16920 registers' next states differ from the
                     synthesised netlist: u_registers.reserve[0] ... [4]

The five RESERVE flops are the only registers whose next state differs. Their
load enable is taken from cells of the register port, and the patch was
derived against revision 1's synthesis netlist, which mk/eco_flow.mk passes as
the start's netlist. Revision 1's database, however, holds the base's
synthesised gates under the base's names and revision 1's patch cells, so a
gate of revision 1's netlist that the patch reuses by name can be another gate
of the same function in the database. The proof in eco_patch.py compares the
two netlists, not the database, so it cannot see this. The fix is to derive
the patch against the start database's own netlist. A trial of that on this
run's inputs (eco1-04's 6_final.v as the old netlist) counted 41 gates and 5
flops, but also listed the clock gate that timing repair had cloned as a
removed register, which the ECO would have taken out, so it was not run. The
frozen placement changes are three command_address flops shifted by 0.48 um,
two repair buffers of the register port removed, and four more, all from the
legalisation and the dead-logic sweep of the patch. gatesim, rtl, mutants,
power, ir, drc and lvs of this layout were not run.

make eco2-compare printed::

  gate added         63     flop added      5     buffer added  19
  gate removed       15     buffer removed  5     antenna added 15
  cells resized       6     placed cells moved 4 (0.004 % of 105409)
  clock cells added, removed, moved or resized  0 of 6199
  eco_compare: 4 passed, 0 failed

``make handoff`` wrote and checked the views of this layout (12 of 12), which
read back with +0.009 ns setup at the slow corner and +0.023 ns hold at the
fast one. They are not views of a correct revision 2.
