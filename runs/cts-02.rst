==============================================
cts-01 and cts-02: first clock trees and repair
==============================================

Both trees were built on placed designs of the RTL of commit 9a2f5fc, with
clusters of six sinks and the SRAM clock pins held off the net while the tree
builder ran. Timing is at the slow corner with placement parasitics, after the
SDC is read again with propagated clocks.

cts-01 (60 um channels, buffers every 100 um) gave an insertion delay of 3.8 ns.
Each H-tree segment at the top held five buffers of 0.12 ns, and the builder
put seven delay buffers (0.85 ns) ahead of the register tree to match the
gated branches, which start at the clock gates higher up. Each SRAM had a
buffer of its own beside its clock pin, fed from the input of its capture
registers' leaf. That buffer came 0.36 ns late on a long input wire::

  3.665 ^ clkbuf_8_122_0_clk_regs/X (sg13g2_buf_16)
  4.162 ^ clkbuf_macro_g_bank7.u_bank_u_memory_u_macro/X (sg13g2_buf_16)
  0.862   library hold time
 -0.785   slack (VIOLATED)

With the writers' gated flops at 3.42 ns, the SRAM's hold time on A_DIN at the
slow corner (0.86 ns) was not covered, and hold repair stopped after 294
buffers (RSZ-0064).

cts-02 (80 um channels, buffers every 200 um) cut the insertion delay to 2.9 ns.
The SRAM clock pins were tied to a leaf of their capture registers. Hold
repair then met every check with 5,434 buffers. The setup misses left are the
clock-gate enables of the writers' entries, whose gates sit 1.2 to 1.4 ns
earlier in the tree than the flops that drive their enables::

  -0.426   g_writer[1].u_writer/skid_valid -> g_entry[15].u_high_gate/u_cell
  -0.369   g_output[7].u_scheduler/read_upper -> g_bank[4] SRAM
  -0.288   u_buffer/g_cell[159].free -> g_writer[2].u_writer/stock0[0]

cts-02 picked the leaf with the fewest sinks, which for bank 6 and the route
SRAM lay 393 and 317 um away. The tree script now takes the nearest leaf with
a free sink.

The table gives the figures after repair. Hold is the worst of both corners.

========  =========  ========  ========  =========  ============  ==========
Run       Insertion  WNS (ns)  TNS (ns)  Hold (ns)  Hold buffers  Area (mm2)
========  =========  ========  ========  =========  ============  ==========
cts-01    3.8 ns     -0.204    -2.772    -0.785     294           3.03
cts-02    2.9 ns     -0.426    -12.313   +0.042     5,434         2.99
========  =========  ========  ========  =========  ============  ==========
