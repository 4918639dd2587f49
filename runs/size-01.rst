=========================================
size-01: first synthesis and queue depth
=========================================

The full RTL (commit a8a1f0e) was synthesised with Yosys and ABC against the
typical Liberty, SRAMs as black boxes, at three queue depths. The count
includes ten macros and about 370 hierarchy markers.

============  =======
QUEUE_DEPTH   Cells
============  =======
8             58,466
16            61,927
32            68,044
============  =======

The customer requirements plan about 32,000 cells, and the depth can only
move the count by about 10,000. QUEUE_DEPTH was set to 8, the depth nearest
the plan. The excess comes from the fixes of the second review: 8 x 10 x 64
transmit-buffer bits with their enable multiplexers (20,000 cells at
depth 16) and the two-entry writer cell buffers. Clock gates on the transmit
entries (commit dbf2a07) took the count to 53,784 at depth 8. The ORFS
synthesis of commit 3cb77b6 reports 80,509 cells with its buffers and ties,
which is within 1.5 times the specification's size limit of 64,000.

Zero-wire timing of this RTL after OpenROAD repair was -0.95 ns (TNS
-2,121 ns). The worst path ran from a writer's skid register through the
combinational move and enqueue logic into a scheduler's pacer credit, and
most other failing endpoints were transmit-buffer entries fed by tx_ready.
That led to the registered move decision and offer of commit dbf2a07.
