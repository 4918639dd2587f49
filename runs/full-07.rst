=====================================================
full-07: clean checkout to GDS and the whole sign-off
=====================================================

The run cloned commit 85909bb into an empty folder, with build/ a link to an
empty folder, and ran ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record``, which at that commit builds the base from the
synthesis of the frozen RTL (ab83d63) to GDS and then runs the project's own
checks and the whole sign-off run side by side. Against full-06 the flow
adds the split of gated leaves at the bank column (runs/cts-08.rst). The
flow took 2 h 14 min to GDS at eight threads, with 44 min in detailed
routing and 55 min in route_repair (three antenna rounds).

Stages
======

The table gives the flow's own figures at the slow corner (hold at the worst
of the three corners), and sign-off's at the end.

===============================  ============  ============  ===================
Stage                            WNS (ns)      Hold (ns)     Note
===============================  ============  ============  ===================
Placement                        -0.667        n/a           5,627 tie cells
Clock tree, before repair        -2.170        -0.218        10 leaves split
Tree repair                      -0.780        +0.047        1,894 hold buffers
Global route, before repair      -0.535        -0.135        no overflow
Global route, after repair       -0.381        +0.028        519 hold buffers
Detailed route, extracted        -0.012        -0.109        47,285 to 0
route_repair, after repair       +0.051        +0.030        8 drivers up, 128
                                                             hold buffers
Finish (per-corner SPEF)         +0.025        +0.023
Sign-off                         +0.026        +0.023
===============================  ============  ============  ===================

Detailed routing left 85 nets over the antenna ratio. route_repair put in
diodes and rerouted 394 nets, and the antenna rounds then found 7, 1 and 0
nets. scripts/size_classes.py counted 105,284 standard cells: 5,627 ties,
2,541 hold delay cells, 14,969 repair buffers, 5,866 clock-tree cells and 548
diodes. The design area is 2,874,369 um2 (51.3% of the core).

Sign-off
========

The whole run in both modes with --record, with the pending list of commit
85909bb, gave the following. Every check but clocks passed::

  PASS  equiv        6 of 6 items passed
  PASS  slack        39 of 39 items passed
  PASS  electrical   19 of 19 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  lvs          12 of 12 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed, 4204 s
  OPEN  clocks       14 of 16 items passed
    fail slew/func/typ_1p20V_25C: 154.88 ps (at most 150),
      g_output[4].u_scheduler/release_entry1[5]$_DFFE_PN0P_/CLK;
      1 of 16915 pins over

  SIGNOFF OPEN mcd (not signed off): 27 passed; open: clocks; not
      applicable: lock, frozen, rebuilt, levels, faults, record

The run took 70 minutes, most of it the drc decks. The clock rows stood in
the pending list with full-06's figure, so clocks read open. runs/signoff.csv
is this run's record: setup +0.025 ns, hold +0.023 ns, 136.5 mW, 79,872
cells after synthesis.

The worst path of each mode and corner is given below, in ns.

=====  ======  =====  =======  ===========================================================
Mode   Corner  Check  Slack    Path
=====  ======  =====  =======  ===========================================================
func   slow    setup  +0.026   u_buffer/release_low[5] to u_buffer/free_count[8]
func   slow    hold   +0.025   g_writer[2] g_entry[7].low_half[11] to bank 7 SRAM
func   typ     setup  +2.043   rx_sof[3] to g_writer[3] offer[4]
func   typ     hold   +0.034   g_writer[2] g_entry[7].low_half[11] to bank 7 SRAM
func   fast    setup  +2.617   xbus_in[43] to u_xbus/north_stage[43]
func   fast    hold   +0.023   g_writer[3] g_entry[7].low_half[12] to bank 7 SRAM
shift  slow    setup  +3.074   as in full-06 (reset to the writers)
shift  slow    hold   +0.025   as in func
shift  typ     setup  +4.678
shift  typ     hold   +0.034   as in func
shift  fast    setup  +5.614
shift  fast    hold   +0.023   as in func
=====  ======  =====  =======  ===========================================================

Clock-pin slew
==============

The split of gated leaves at the column cleared full-06's leaf (185.4 ps at
five pins of writer 0's entry 15). The one pin over the limit now is a
register of scheduler 4 that the tree builder left as a direct sink of a
branch net, clknet_7_75__leaf_clk_regs, which its level-7 buffer at (1325.8,
366.7) um drives to five leaf buffers around (725 to 806, 548 to 624) um
and to a balancing load beside the buffer. The register sits at (744.5,
612.4) um, at the far end of about 600 um of that net. It was on that net
in 4_1_cts.odb already, and no step of the tree script moves a register off
a net that drives tree buffers. The fix is a step after the tree that moves
such sinks to the nearest leaf with room. It was not run, because the ECO
revisions are built from this database.

Own checks
==========

make own-checks ran beside sign-off. Floorplan (17 items), scan shift (8 of
8 chains), four-state, clock-tree slew, TopMetal2 and the SRAM clock advance
pass, each bad case failing as expected. The skew check fails at the slow
corner and passes at the other two::

  core_clk   slow     16832    2.620    2.851    3.075    0.455
  core_clk   typ      16832    1.670    1.811    1.954    0.284
  core_clk   fast     16832    1.140    1.236    1.334    0.194

Note that the own checks' SPEF reading still misses the nets of the clock
gate that timing repair cloned (clone_1_u_registers/u_command_gate), whose
names the SPEF writes without escaping the hierarchy divider. Sign-off's
parasitics check passed.

The ECO revisions were built from this run's final database (runs/eco1-04.rst
and runs/eco2-03.rst) by the make targets of later commits, in a second
checkout sharing this build folder. Those commits leave every base stage's
input unchanged, so each base stage reported up to date but synthesis and
the GDS stream, whose command lines hold the checkout's path. Both ran again;
the floorplan stage then found the synthesis netlist's content unchanged and
stayed up to date, and the GDS was streamed again from the same DEF.
