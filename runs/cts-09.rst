=====================================================
cts-09: registers moved off branch nets (trial)
=====================================================

Sign-off of run full-07 left one clock pin over the typical-corner slew
limit::

  fail slew/func/typ_1p20V_25C: 154.88 ps (at most 150),
       g_output[4].u_scheduler/release_entry1[5]$_DFFE_PN0P_/CLK; 1 of 16915 pins over

The project's clock-tree slew check of the same run named the same pin at
the typical and fast corners, and at the slow corner another,
g_output[6].u_scheduler/u_queue/write_pointer[0] (0.185 ns). A script read
full-07's 4_1_cts.odb and listed every clock net that drives both a register
and a tree buffer other than a balancing load. It found 24 such nets, all
branch nets of the register tree (clknet_7_*__leaf_clk_regs), each with one
or two registers beside four to six leaf buffers::

  clknet_7_75__leaf_clk_regs drv clkbuf_7_75__f_clk_regs (sg13g2_buf_16)
      regs 1 (g_output[4].u_scheduler/release_entry1[5])
      bufs 5 (clkbuf_leaf_249, _247, _246, _239, _229)
  clknet_7_72__leaf_clk_regs drv clkbuf_7_72__f_clk_regs (sg13g2_buf_16)
      regs 1 (g_output[6].u_scheduler/u_queue/write_pointer[0])
      bufs 6 (clkbuf_leaf_786, _785, _784, _783, _782, _777)

Both pins of the two checks sit on such nets. The tree builder attaches a
register that no sink cluster took straight to the branch above the leaf
buffers, so its clock pin sees the branch's wire of several hundred microns.

Fix
===

A step after the gated-branch balance in flow/scripts/cts.tcl moves every
register (a sequential cell that is not a clock gate) on a net that a tree
buffer drives and that also feeds leaf buffers to the nearest of those leaves
(by the leaf buffer's output pin) that drives fewer than CTS_LEAF_LIMIT (7)
sinks. The register keeps its gate and its branch and arrives one buffer
later, level with its neighbours. A register with no such leaf stays and is
named in the log.

Trial
=====

The tree stage ran with the change on full-07's placement (3_3_place.odb) at
six threads::

  cts: 28 registers moved from branch nets to leaves, 0 left
  cts: leaves with  7 sinks     19

The count is 28, not 24, since some of the 24 nets carry two registers. The
tree's timing before repair, with placement parasitics, was the same as
full-07's: WNS -2.156 ns (-2.170), hold -0.218 ns (-0.218), core_clk setup
skew 1.36 ns (1.35). The repair stage was stopped after the tree, since the
change was judged at the tree; its routed test is run full-08.
