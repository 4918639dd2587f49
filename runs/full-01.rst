================================================
full-01: first pass of the frozen RTL toward GDS
================================================

The run took the RTL of commit ab83d63 from a clean checkout through
synthesis, floorplan, scan stitching and placement with `make signoff`
(NUM_CORES 6). Its placed database went on in a second build folder with the
flow of the later commits: the clock tree of commit ff11f4e, global routing
of commit 916fa10 and detailed routing of commit 7d7c89c (NUM_CORES 8, and 12
for detailed routing), and the finish and GDS stages of commit 504dbb7. The
stages before the clock tree have the same inputs in all those commits, so the
clean checkout's results stand for them. The clock tree's own log was lost
when its stage record was renewed after a settings change that did not touch
it; the tree of the clean checkout (cts-03) had the same placement.

Stage times on the clean checkout were 140 s for synthesis, 476 s for global
placement, 368 s for placement, 164 s for the clock tree and 691 s for its
repair. Synthesis gave 79,872 cells (sign-off's size figure), placement
103,851 standard cells, 83,749 of them neither buffers nor inverters.

Global routing had no overflow in 7 minutes 47 seconds::

  Total          4018038       1166528           29.03%             0 /  0 /  0
  route_global: 0 congested cells after 5_groute_congestion.rpt

Timing fell at global route, and repair won back setup but not hold::

  worst slack max -1.770      (global route, before repair)
  worst slack min -2.913
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  worst slack max -0.450      (after repair and antennas)
  worst slack min -2.162

The hold misses are the capture registers in the bank channels. A channel
can be entered only at its ends, because the banks above and below block
Metal1 to Metal4, but the tree builder fed the channels' leaves from buffers
above the banks. Routed, those nets run out to the column's edge and back::

   2    0.399    0.022    0.063    1.315 ^ clkbuf_5_25_0_clk_regs/X
   4    0.110    0.057    0.792    2.107 ^ clkbuf_6_50_0_clk_regs/X
   4    0.788    0.034    0.106    2.213 ^ clkbuf_8_200_0_clk_regs/X
   6    0.038    0.104    2.484    4.697 ^ clkbuf_leaf_858_clk_regs/X
                 0.104    0.002    4.698 ^ g_bank[1].u_bank/capture[59]$_DFF_P_/CLK
                                  -2.913   slack (VIOLATED)

The capture registers of bank 1 are clocked 3.3 ns after those of bank 0 at
the fast corner, so the scan path between them misses hold by 2.9 ns, and the
read data that they launch misses setup into the transmit buffers::

  -0.450  g_output[6].u_scheduler/read_cell[4] -> g_bank[2] SRAM
  -0.390  g_bank[2].u_bank/capture[56] -> g_output[7] transmit entry 1
  -2.162  g_bank[0].u_bank/capture[62] -> g_bank[1].u_bank/capture[59] (hold)
  -2.020  g_bank[1].u_bank/capture[56] -> g_bank[1].u_bank/capture[58] (hold)

The table gives the figures by stage. Timing is at the slow corner for setup
and the worst of both corners for hold.

==============  ========  ========  =========  ========  ==========
Stage           WNS (ns)  TNS (ns)  Hold (ns)  Overflow  Area (mm2)
==============  ========  ========  =========  ========  ==========
placement       -0.190    -2.258    -0.349     n/a       2.64
global route    -1.770    -659.7    -2.913     0         3.00
after repair    -0.450    -10.38    -2.162     0         3.00
==============  ========  ========  =========  ========  ==========

A trial tree (cts-04, not committed) took the capture registers off the tree
builder and gave each channel a tree of its own from the channel end, rooted
beside the parent of a register-tree leaf. At global route it read WNS
-3.718 ns, TNS -441 ns and hold -1.519 ns, worse in setup than full-01, and was
set aside until its paths are read.

Detailed routing ran 64 rounds at first. The first three took 19, 15 and 14
minutes and left 51,143, 15,489 and 13,997 violations, so the run was stopped
and repeated with two rounds (commit 1fc863d), which ended in 58 minutes::

  [INFO DRT-0199]   Number of violations = 13997.
  Viol/Layer      Metal2 Metal3 Metal4 Metal5
  Metal Spacing     6056    166    175     30
  Short             5761    826    465    516

Most are Metal2 spacing and shorts. Signal routing starts on Metal2, so every
cell pin is reached through Metal2, and the global route's Metal2 derating was
lowered from 0.65 to 0.5 in the same change that cleared the overflow. The
next pass should give Metal2 back its derating and keep the lower one on
Metal3 and Metal5, and be judged at the first round of detailed routing.

The finish stage extracted the routed layout with OpenRCX and read, over both
corners, WNS -1.179 ns, TNS -10.221 ns and hold -0.906 ns. The GDS was
streamed from the routed database (158 MB). runs/mcd_final.png is the routed
layout, with fill cells in grey.

The whole sign-off run (`signoff run signoff/mcd.toml -j 14 --record`)
started at 07:25 and had not ended when the session closed at 08:10, with drc
and lvs still running. Its checks that ended:

==========  ======  ==================================================
Check       Result  Figure
==========  ======  ==================================================
lock, design, size, bench, coverage, mutants, gatesim, structure, equiv, rtl, crossings
            PASS    every item
placement   PASS    3 of 3
macros      PASS    15 of 15
grid        PASS    7 of 7
ir          PASS    2 of 2, feed points at the chip grid's crossings
power       PASS    4 of 4
parasitics  PASS    3 of 3
corners     PASS    12 of 12
sdc, constrained, exceptions
            PASS    every item
antenna     FAIL    75 nets, worst ratio 218 against 200
electrical  FAIL    3 of 19 items
slack       FAIL    setup -1.619 ns (353 endpoints), hold -0.464 ns fast
clocks      FAIL    clock slew 374 ps at the typical corner (11 pins)
routing     FAIL    4 of 15 items, 3,853 shorts
==========  ======  ==================================================

The project's own checks on the final netlist and layout: scan shift through
all eight chains passed, four-state reset passed (scan_out now known after
reset), TopMetal2 passed with no shape. Clock skew (2.166 ns slow) and
clock-tree slew (27 pins over 0.5 ns) failed, and the scan-shift bad case's
swapped pair was not caught on this netlist.
