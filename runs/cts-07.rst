===================================================
cts-07: SRAM clock advance and gated branches
===================================================

Three clock-tree runs on the placement of run full-05 (commits 518bec2 to
35db6b5: tie cells shared, three corners with sign-off's capacitance scale):
cts-07a with SRAM_CLOCK_ADVANCE = 0.70 ns, full-05's own tree with 0.45 ns
and delay buffers on early clock gates, and cts-07b with early gates delayed
and late gates moved up. Figures are at the slow corner with placement
parasitics, from the tree stage's log and check-layout-figures with
PARASITICS=estimate.

SRAM clock advance
==================

Each SRAM now has a buffer of its own (clkbuf_sram_*), fed from the register
tree net whose arrival, with the buffer and its wire, lands the advance ahead
of the median register within 250 um. The first try of the section failed on
the escaped bank names (g_bank\\[0\\]) and placed the bank buffers inside the
channels; the names are now read without escapes. cts-07a then placed every
bank buffer beside its west channel root::

  cts: clkbuf_sram_g_bank_0_u_bank_u_memory_u_macro tap clknet_3_1_1_clk_regs
       316.8 um, tap 2.348, sinks 2.587, around 2.553, off +0.034

A review of the plan on full-04's netlist (design review C2-1 to C2-5) found
that 0.70 ns breaks A_MEN setup at banks 0, 1 and 7 by up to 0.451 ns, and
measured the hold bound at 0.42 to 0.50 ns. The advance became 0.45 ns. The
tree of full-05 then gave, from capture register to SRAM:

==========  ===========  ==========  ===========
SRAM        Mean (ns)    SRAM        Mean (ns)
==========  ===========  ==========  ===========
bank 0      0.437        bank 5      0.433
bank 1      0.381        bank 6      0.373
bank 2      0.425        bank 7      0.300
bank 3      0.450        link        0.451
bank 4      0.418        route       0.549
==========  ===========  ==========  ===========

All ten lie within 0.2 ns of the plan. Worst hold before repair went from
-0.619 ns (full-04) to -0.212 ns, and the delay cells after tree repair fell
from 5,451 to 4,070. Of those, 1,754 are on scan inputs (shift-mode hold
between neighbouring flops) and about 1,800 in the bank selects, where the
launching registers on the writers' gated branches are clocked up to 0.2 ns
ahead of the reference.

Gated branches
==============

A clock gate whose registers arrive over CTS_GATE_BALANCE = 0.1 ns ahead of
the median register gets a buf_2 in front of its clock pin, one per pass::

  cts: pass 1, median register arrival 2.994 ns, 22 of 314 gates early
  cts: pass 3, median register arrival 2.997 ns, 4 of 314 gates early

cts-07b also moved a late gate's clock pin one buffer up the tree::

  cts: pass 1, median register arrival 2.994 ns, 22 of 314 gates early, 59 late
  cts: pass 3, median register arrival 2.989 ns, 4 of 314 gates early, 37 late
  cts: 31 gate delay buffers, 66 gate clock pins moved up

==================  ===========  ===========
Skew (ns)           full-05      cts-07b
==================  ===========  ===========
slow                0.555        0.546
typical             0.452        0.452
fast                0.390        0.390
==================  ===========  ===========

Neither moves the extremes. The earliest registers are ungated ones of
writer 1 (2.720 ns: parity, stray_event, rx_ready), and the latest are the
high half of one of its cell-buffer entries (3.265 ns), whose gate found no
free load one buffer up. Of the sinks outside 2.85 to 3.15 ns, 1,506 late
ones sit in the schedulers, behind the transmit entries' gates. The spread is
in the register tree itself, not only behind the gates, so C8 stays open:
the gate taps of cts-06, the delay buffers and the moves up are three
attempts that did not bring it under 0.30 ns. Both balancing steps stay in
the flow, since they bring the gates' enables and registers nearer the
median, which the setup of the gate enables needs.

The gate-tap code of cts-06, which never ran with CTS_GATE_TAPS = 0, is
removed (design review C10).
