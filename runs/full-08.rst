=====================================================================
full-08: clean checkout to GDS, the whole sign-off, and both revisions
=====================================================================

The run cloned commit f2a4db3 into an empty folder, with build/ a link to an
empty folder, and ran ``make signoff NUM_CORES=10 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record``. Against full-07 the flow adds the step that moves
registers off the tree's branch nets (runs/cts-09.rst), and the ECO stages
keep the scan outputs (runs/eco2-04.rst) and repeat antenna rounds. The
thread count is ten, against eight in full-07, so that the run would end
within the session; the figures repeat at ten threads.

The base took 1 h 43 min to GDS, with 34 min in detailed routing and 26 min
in route_repair (two antenna rounds), and its whole sign-off ended
**SIGNOFF PASS**. Revision 1's first layout failed sign-off's parasitics
check on one net (section Revisions); the ECO repair was fixed at commit
6de3d89 and both revisions were built again in the same checkout by
``make -k -j2 signoff-eco1 signoff-eco2`` with the same settings, where
every base stage reported up to date.

Stages
======

The flow's own figures at the slow corner (hold at the worst of the three
corners), and sign-off's at the end.

===============================  ============  ============  ===================
Stage                            WNS (ns)      Hold (ns)     Note
===============================  ============  ============  ===================
Placement                        -0.667        -0.331        14,184 tied pins
                                                             on 5,627 ties
Clock tree, before repair        -2.156        -0.218        28 registers moved
                                                             off branch nets
Tree repair                      -0.688        +0.047        1,892 hold buffers
Global route, before repair      -0.531        -0.089        no overflow
Global route, after repair       -0.316        +0.019        501 hold buffers
Detailed route, extracted        -0.095        -0.074        88 antenna nets
route_repair, after repair       +0.091        +0.030        130 hold buffers
Finish (per-corner SPEF)         +0.090        +0.009
Sign-off                         +0.090        +0.009
===============================  ============  ============  ===================

The antenna rounds of route_repair found 88, 8 and 0 nets. size_classes.py
counted 105,241 standard cells on the final database: 5,627 ties, 2,523
hold delay cells, 14,980 repair buffers, 5,866 clock-tree cells and 512
diodes. The design area is 2,874,051 um2 (51.3% of the core).

Sign-off of the base
====================

The whole run in both modes with --record gave::

  PASS  equiv        6 of 6 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   19 of 19 items passed
  PASS  antenna      1 of 1 items passed
  PASS  lvs          12 of 12 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed, 4357 s
  SIGNOFF PASS mcd: 28 passed; not applicable: lock, frozen, rebuilt,
      levels, faults, record

The clone has no specification lock beside it, so lock read not applicable
there; ``signoff run signoff/mcd.toml --only lock`` in the project's own
checkout passed (2 of 2). The clock-pin slew at the typical corner is now
77.68 ps at g_output[0].u_scheduler/u_transmit/tx_sof (154.88 ps in
full-07). The static IR drop is 1.24 mV on VDD (0.10%) and 1.34 mV on VSS
(0.11%) at 136.4 mW. runs/signoff.csv holds this run's figures for mcd:
setup +0.090 ns, hold +0.009 ns, 136.41 mW.

The worst path of each mode and corner, in ns:

=====  ======  =====  =======  ===========================================================
Mode   Corner  Check  Slack    Path
=====  ======  =====  =======  ===========================================================
func   slow    setup  +0.090   g_bank[6].u_bank/u_select/reader_owner[3] to bank 6 SRAM
func   slow    hold   +0.009   g_writer[3] g_entry[7].low_half[11] to bank 7 SRAM
func   typ     setup  +2.060   rx_sof[3] to g_writer[3] skid clock gate
func   typ     hold   +0.018   g_writer[3] g_entry[7].low_half[11] to bank 7 SRAM
func   fast    setup  +2.637   xbus_in[65] to u_xbus/north_stage[65]
func   fast    hold   +0.015   g_writer[3] g_entry[7].low_half[11] to bank 7 SRAM
shift  slow    setup  +3.049   rst_n to u_buffer/g_cell[154].count[3]
shift  slow    hold   +0.009   as in func
shift  typ     setup  +4.701   rst_n to u_buffer/g_cell[154].count[3]
shift  typ     hold   +0.018   as in func
shift  fast    setup  +5.662   rst_n to u_buffer/g_cell[145].count[0]
shift  fast    hold   +0.015   as in func
=====  ======  =====  =======  ===========================================================

The hold margin at the bank SRAMs' data pins is 9 ps at the slow corner.
The specification asks for hold >= 0, which is met; a chip that times the
block flat can read a few picoseconds less (doc/integration.rst, section 5).

Own checks of the base
======================

make own-checks ran beside sign-off. Floorplan (17 items), scan shift (8 of
8 chains), four-state, clock-tree slew, TopMetal2 and the SRAM clock advance
pass, each bad case failing as expected, and so do eco-compare-bad and
eco-patch-bad. The skew check fails at the slow corner only::

  core_clk   slow     16832    2.614    2.846    3.070    0.457
  core_clk   typ      16832    1.658    1.806    1.948    0.291
  core_clk   fast     16832    1.137    1.231    1.327    0.191

The worst clock-tree slew at a sink is 0.143 ns at the slow corner, at bank
7's SRAM clock pin (0.185 ns at a branch register in full-07).

make handoff-base wrote and checked every view (12 of 12). The Liberty and
SPEF views read back with the setup and hold slack of sign-off: +0.090 and
+0.009 ns at the slow corner, +2.638 and +0.015 ns at the fast one.
