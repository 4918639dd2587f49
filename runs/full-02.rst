====================================================
full-02: clean-checkout pass with rows cut at macros
====================================================

`make signoff NUM_CORES=12 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record` ran in a
clean checkout with an empty build folder, first at commit 61e1637. Its global
route, with the Metal2 derating raised to 0.65, had not cleared its overflow
after 50 rounds; the router then dropped the clock tree's non-default rule on
one net (GRT-0273) and began 50 more, and the run was stopped. Commit e63a00b
set Metal2 back to 0.5 and `make signoff` was started again in the same
checkout. Synthesis to placement had unchanged inputs and were kept by their
content digests; the clock tree and every later stage ran again. The RTL is
that of the freeze (ab83d63), and the synthesis netlist is identical to
full-01's.

The one change that this pass was made for is in the floorplan. full-01's lvs
found 267,813 faults at the SRAMs' edges (a wire touching their inner Metal1)
and 1,836 shorts, because the rows ran under every macro and their Metal1
rails lay on the SRAMs' own Metal1. The macro stage now cuts the rows 1.0 um
beside each macro and 0.5 um above and below it (commit bd91c91).

Stage times, at 12 threads:

=============  ======  =================================================
Stage          Time    Result
=============  ======  =================================================
synthesis      282 s   79,872 cells (sign-off's size figure)
global place   773 s
placement      483 s   103,884 cells, WNS -0.087 ns, hold -0.369 ns
clock tree     162 s   report_clock_skew 1.32 ns (placement estimate)
tree repair    449 s   WNS -0.247 ns, TNS -3.902 ns, hold +0.048 ns
global route   2185 s  0 overflow in 15:44, then repair and antennas
detail route   3221 s  51,443, 15,644 and 14,483 violations in 3 rounds
finish, GDS    161 s   OpenRCX, both corners
=============  ======  =================================================

Global routing had no overflow::

  Metal2          604522        264917           43.82%             0 /  0 /  0
  Metal3         1039588        486010           46.75%             0 /  0 /  0
  Total          4018038       1167724           29.06%             0 /  0 /  0

The table follows timing through the back end. Setup is at the slow corner;
hold is the worse corner.

==============  ========  ========  =========  ==========
Stage           WNS (ns)  TNS (ns)  Hold (ns)  Area (mm2)
==============  ========  ========  =========  ==========
placement       -0.087    -0.798    -0.369     2.64
tree repair     -0.247    -3.902    +0.048     2.97
global route    -4.861    -844.7    -2.749     2.97
after repair    -1.071    -10.18    -1.345     3.01
finish          -1.098    -12.70    -0.808     3.01
==============  ========  ========  =========  ==========

At global route the worst setup path was an unbuffered read bus
(g_bank[4] capture[29], 1.06 pF), which repair_design fixed. After repair the
worst setup path is the read address into bank 2, and hold fails inside the
writers' cell buffers::

  -1.071  g_output[7].u_scheduler/read_upper -> g_bank[2] SRAM     (setup)
  -1.345  g_writer[1].u_writer/entry_pending[11] -> g_writer[2] g_entry[2].low_half[0]  (hold, fast)

The hold path shows the second clock fault of this floorplan. The tree
builder puts the 313 clock gates on its own macro tree, clustered in fours
over up to 1,569 um. One of its buffers sits east of the column and feeds a
leaf west of it, so the writer gates' clock crosses the column on a single
wire (fast corner)::

     2    0.870    0.034    0.060    1.056 ^ clkbuf_4_9_0_clk/X (sg13g2_buf_16)
                   4.927    2.345    3.401 ^ clkbuf_leaf_14_clk/A (sg13g2_buf_16)

The gated registers are then clocked at 4.49 ns against 1.32 ns for the
registers that feed them. Their gated nets spread too: sixteen gated clock
nets span more than 950 um (the writers' high-half entries, and the register
file's command clock at 1,695 um), because each register sits near the bank
that it writes. A trial with the gates clustered like registers (six within
60 um) left that net at 1,261 um and the placement skew at 1.93 ns, and is not
committed. The channel trees of runs/cts-05.rst remove the first fault (the
capture registers) but not this one.

The routed layout is runs/mcd_final.png. Detailed routing left 14,483
violations, 12,551 of them on Metal2, and the densest 250 um square
(x 1750 to 2250 um, y 1000 to 1250 um, east of banks 3 and 4 where the read
buses leave their channels) holds 2,935. 69 nets broke the antenna ratio
after detailed routing; the antenna round after routing (commit e3a685c)
came later and is not in this run.

The ungated leaves that the ECOs need were read from the tree (a probe on
4_1_cts.odb, not a check): each pacer has a leaf with a free sink within
37 um, and the register file within 16 um on core_clk and 5 um on reg_clk.

The whole sign-off run (`signoff run signoff/mcd.toml -j 14 --record`) began
at 12:46 once the GDS was written. lock, design, size, bench, placement,
structure, grid, crossings, equiv, coverage, mutants, macros, parasitics,
corners, gatesim, power, exceptions, constrained, sdc, rtl and ir passed
every item. The others:

==========  ======  =====================================================
Check       Result  Figure
==========  ======  =====================================================
antenna     OPEN    69 nets, worst ratio 462 on Metal3 (bank_data[148])
electrical  FAIL    5 of 21 items; read-bus capacitance 485 fF against 300,
                    slew 3.18 ns at a repair buffer, one fanout of 16
slack       OPEN    setup -2.640 ns (673 endpoints, TNS -341.8 ns), hold
                    -0.097 ns slow and -0.066 ns fast
clocks      OPEN    clock slew 540 ps at the typical corner (20 pins)
routing     FAIL    4 of 15 items, 3,842 shorts
lvs         FAIL    10 of 12 items: 1 macro-edge fault (267,813 in full-01),
                    2,022 shorts
drc         open    one deck of the extra rules had not ended at landing;
                    the decks that had ended marked 4,279 back-end shapes
                    (M2.b 4,011, M4.b 118, M3.b 90) and 4 NW.b1
==========  ======  =====================================================

Sign-off's setup path runs from skid_valid in writer 0 to the D pins of its
gated cell-buffer registers, a fan-out to every entry that the flow, with
scan enable free, read at -1.098 ns. The hold misses are SRAM data-in pins
(the route SRAM's from the register file, bank 7's from writer 1).

The run cannot end better than FAIL, since electrical, routing and lvs
failed, for reasons that the pending list of its commit could not carry: full-01's rows for two routing rules and the
typical-corner slew, which nothing fails under now, and the new items of
drc, lvs and routing. signoff/pending has since been written from this run,
and a partial run with it (`--only lock,design,antenna,electrical,slack,
clocks`) ended with each of those checks OPEN. The run's own record
(runs/signoff.csv) is written when its last check ends.

The own checks ran beside sign-off: scan shift passed all eight chains, and
its bad case now fails on chain 2 (length) and chain 5 (order), the swapped
pair that full-01's single snapshot missed. Clock skew
(check-layout-figures) is 0.871 ns at the slow corner and 0.834 ns at the
fast one against 0.30 ns, down from 2.166 and 1.644 ns in full-01; the SRAMs
sit within -0.311 to +0.300 ns of their capture registers. Clock-tree slew
has four problems a mode, worst 1.557 ns at clkbuf_leaf_14_clk/A, the end of
the net that crosses the column. Four-state reset, TopMetal2 (no shape) and
every bad case passed as required; utilization is 53.6%.
