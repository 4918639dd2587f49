=====================================================================
eco2-01: first revision 2 on eco1-03, new flops and the diode fault
=====================================================================

The trial took revision 2 as first written (nine RESERVE bits at 0x049, the
admission verdict in each writer) through ``make eco2`` at four threads on
eco1-03's database, with the ECO scripts of commit 358a9d6. Both the
revision and eco1-03 were later replaced, so the trial served only to try
the stage on new flops.

The patch step put each new flop on an ungated leaf of the register tree
and into the chain after a flop of that leaf, and wrote the chain list::

  eco_patch: 42 endpoints changed, 2372 more equal by simulation only;
  9 registers added, 0 removed; 157 gates new
  eco: u_registers/reserve\[0\]$_DFFE_PN0P_ on leaf clknet_leaf_317_clk_regs
  (7 sinks), scan after u_registers/rdata_core\[31\]$_DFFE_PN0P_
  ...
  eco: scan chains written, 0 flops out, 9 in
  worst slack max -1.396    (placement estimate, after the patch's repair)

The worst path ran from a free flag of the buffer manager through the next
free count (arrival 9.9 ns at u_buffer/_13210_) into the new compare in the
register port and on to a writer's offer register. The patch had taken that
net for the free count itself, because its value on the random patterns was
the same and it came first in order. Of equal old signals, eco_patch.py now
takes the one with fewest gates behind it, and it proves each reuse (design
review, E2 and E6). The 157 gates rested on unproved reuses too: proved, the
same RTL needed 589.

The route took 18 min and left 10 nets over the antenna ratio. The repair
step then stopped::

  [INFO GRT-0012] Found 10 antenna violations.
  Signal 11 received
   2# odb::dbInst::getBBox()
   3# grt::RepairAntennas::setDiodeLoc(...)

The patch had removed diode ANTENNA_56 with its dead net, so the database
held 491 diodes named up to ANTENNA_492, and repair_antennas, which names a
new diode by the count already placed, took ANTENNA_492 again. The ECO
repair now renames the start's diodes around the repair (commit bc1b708). On
this trial's routed database the renamed repair inserted 17 diodes without
the fault. The trial was stopped there.
