=====================================================
cts-08: gated leaves split at the bank column (trial)
=====================================================

Sign-off of run full-06 found the clock-pin slew at the typical corner over
its limit at five pins, all on one gated leaf::

  fail slew/func/typ_1p20V_25C: 185.39 ps (at most 150),
       g_writer[0].u_writer/g_entry[15].high_half[0]$_DFF_P_/CLK; 5 of 16915 pins over

  net clknet_3_2_0_g_writer[0].u_writer/g_entry[15].high_clk
    clkbuf_3_2_0_...high_clk (sg13g2_buf_16)   1718.88  1640.52 um
    high_half[10], [8], [9]                   1691 to 1702 um, east
    high_half[0]                               828.96  1625.40 um, west

The tree builder clustered one west register with three east ones, and the
leaf's net ran 890 um over bank 6. The tree script's column-crossing step
hands a load across the column to a tree net on its own side, but it leaves
gated nets alone, since their registers can be fed only behind their gate.

Fix
===

After the column-crossing step, a leaf that holds registers on both sides of
the column, within its height, gives the registers on the side of fewer a
sg13g2_buf_8 of their own at their centre, fed from the leaf buffer's input.
Only that buffer's input then crosses, from a strong driver, and the
registers' clock pins see a short net. Gated leaves stay behind their gate.

Trial
=====

The tree stage ran with the change on full-06's placement at 4 threads::

  cts: clknet_3_2_0_g_writer\[0\].u_writer\/g_entry\[15\].high_clk split, 1 west registers on clknet_split_...
  cts: 10 leaves split at the column

All ten are high halves of writers' cell-buffer entries with one register
west of the column. With placement parasitics at the typical corner, the
writers' high-half registers left the list of the worst clock-pin slews
(0.309 to 0.322 ns before, by estimate, under 0.29 ns after), and the
tree's WNS and hold before repair stayed at -2.170 and -0.218 ns (-2.171 and
-0.213 without the split). The change was judged at the tree only: no
routed run or sign-off has taken it, and the next whole run is its test.
