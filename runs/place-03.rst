=====================================================
place-02 and place-03: placed timing of the full RTL
=====================================================

Both runs used the flow of commit 90c48a2: ORFS synthesis, a 2927.6 x
1951.7 um die (3:2) with a 2907.4 x 1931.6 um core sized from 45%
utilisation, the bank column from the data flow, eight scan chains, and
timing-driven global and detailed placement. The floorplan and scan check
passed 17 of 17 items (chains of 2,406 or 2,407 flops, and 83 on reg_clk).

place-02 (commit dbf2a07) ended at WNS -0.527 ns, TNS -7.914 ns, 71 failing
endpoints. The endpoint report gave three groups::

  u_buffer/free_count[7]$_DFFE_PN0P_/D                 6.72  7.25  -0.53
  g_bank[2].u_bank/u_memory/u_macro/A_DIN[35]          7.28  7.76  -0.48
  g_writer[3].u_writer/offer[4]$_DFF_PN0_/D            6.74  7.05  -0.31

The first is the release loop: release target, a 256-to-1 count select, the
zero test and the free-count adder in one cycle. The second starts at the
global slot counter, whose fanout buffers alone took 1.2 ns, and runs through
the owner select and the write-through compare. The third is the look-ahead
of the writer's offer from its word index. Commit 3cb77b6 registers a split
one-hot release target with a count-is-one flag per cell, a one-hot owner
decode in each bank, and the writer's last-word terms.

place-03 (commit 3cb77b6) ended at WNS -0.059 ns, TNS -0.410 ns, within the
5% target of -0.37 ns::

  g_writer[0].u_writer/offer[4]$_DFF_PN0_/D            6.68  6.74  -0.06
  u_buffer/g_cell[175].free$_DFFE_PN1P_/D              6.70  6.73  -0.03

=============  ========  ========  ==================
Run            WNS (ns)  TNS (ns)  Failing endpoints
=============  ========  ========  ==================
place-02       -0.527    -7.914    71
place-03       -0.059    -0.410    26
=============  ========  ========  ==================

The remaining free-bit misses are the grant search (free map, lowest free
cell, grant). Hold before the clock tree is -0.394 ns and is left to the
repair after the tree. A trial global route of an intermediate RTL
(groute-02) reached WNS -0.239 ns with 299 overflows, mostly on Metal3 and
Metal5 at the ends of the bank channels, where the read buses leave the
column; detailed routing waits until that is cleared. runs/mcd_place.png is
the layout of place-03.
