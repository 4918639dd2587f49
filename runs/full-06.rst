=========================================================
full-06: the closure flow to GDS and the whole sign-off
=========================================================

The run built the flow of commit f390839 in the project's build folder at
10 threads, from the synthesis of the frozen RTL (ab83d63) to GDS, and then
ran `make signoff SIGNOFF_ARGS=--record`: the project's own checks and the
whole sign-off run side by side. Against full-04 it carries every fix of the
closure review: timing at three corners with sign-off's capacitance scale
(C1), SRAMs clocked 0.45 ns ahead (C2), gate balancing (C8), shared tie cells
(C9), rows cut for NW.b1 (C7), rebuffer chains removed after tree repair, and
the repair stage after detailed routing with diodes (C4 to C6).

The placement and tree stages are those of full-05, which ran the same
scripts up to there. Global route was rerun after the crash described
below, with tree repair and everything before it reused. Detailed routing
took 34 minutes, route_repair 37.

Stages
======

The table gives the flow's own figures at the slow corner (hold at the worst
of the three corners), and sign-off's at the end.

===============================  ============  ============  ===================
Stage                            WNS (ns)      Hold (ns)     Note
===============================  ============  ============  ===================
Placement                        -0.667        n/a           5,627 tie cells
Clock tree, before repair        -2.171        -0.213
Tree repair                      -0.780        +0.048        1,766 hold buffers
Global route, before repair      -0.528        -0.155        no overflow
Global route, after repair       -0.362        +0.030        713 hold buffers
Detailed route, extracted        -0.150        -0.050        46,847 to 0
route_repair, after repair       +0.057        +0.030        12 drivers up, 76
                                                             hold buffers
Finish (per-corner SPEF)         +0.013        +0.020
Sign-off                         +0.013        +0.020
===============================  ============  ============  ===================

The finish stage and sign-off read the same figures, to the picosecond
(design review C1). route_repair found 151 nets over the antenna ratio on the
detailed route, put in diodes and rerouted 327 nets; the rerouted nets broke
the rule on 12 and then on 2 nets, and the third route left none.

Global route first stopped on a crash: removing a rebuffer chain inside the
incremental global route segfaulted (grt::GlobalRouter::removeNet, after
STA-0349 on an escaped instance name). Chain removal now runs in tree repair
only (commit f390839).

Size
====

scripts/size_classes.py counted 105,194 standard cells in the final
database, against 116,886 in full-04: 5,627 tie cells (14,184), 2,555 hold
delay cells (6,412), 14,961 repair buffers, 5,856 clock-tree cells and 462
diodes. Timing repair cloned one clock gate (clone_1_u_registers/
u_command_gate); the script now counts a cloned cell in its original's
module.

Sign-off
========

The whole run in both modes with --record, pending list of commit
f390839 plus the two clock rows below, took 63 minutes, 52 of them in the
drc decks::

  PASS  slack        39 of 39 items passed
  PASS  electrical   19 of 19 items passed
  PASS  antenna      1 of 1 items passed
  PASS  lvs          12 of 12 items passed
  PASS  drc          3 of 3 items passed, 3791 s
  OPEN  clocks       14 of 16 items passed
  SIGNOFF OPEN mcd (not signed off): 28 passed; open: clocks; not applicable:
      frozen, rebuilt, levels, faults, record

runs/signoff.csv is that run's record. Against full-04 the setup miss
(-0.876 ns, 205 endpoints), the hold miss (-0.128 ns), the 16 capacitance
and 11 slew misses, the 3 antenna nets and the 5 NW.b1 markers are gone. The
worst path of each mode and corner is given below, in ns.

=====  ======  =====  =======  ===========================================================
Mode   Corner  Check  Slack    Path
=====  ======  =====  =======  ===========================================================
func   slow    setup  +0.013   u_buffer/release_low[5] to u_buffer/free_count[8]
func   slow    hold   +0.031   g_writer[1] g_entry[7].low_half[11] to bank 7 SRAM
func   typ     setup  +2.067   tx_ready[4] to g_output[4] transmit write_select[7]
func   typ     hold   +0.035   g_writer[1] g_entry[15].low_half[1] to bank 7 SRAM
func   fast    setup  +2.605   xbus_in[41] to u_xbus/north_stage[41]
func   fast    hold   +0.020   g_writer[1] g_entry[15].low_half[1] to bank 7 SRAM
shift  slow    setup  +3.122   rst_n to g_writer[0] bind_cell[3]
shift  slow    hold   +0.031   as in func
shift  typ     setup  +4.754   rst_n to g_writer[0] bind_cell[3]
shift  typ     hold   +0.035   as in func
shift  fast    setup  +5.681   rst_n to u_buffer g_cell[214].free
shift  fast    hold   +0.020   as in func
=====  ======  =====  =======  ===========================================================

The worst setup path is the buffer manager's free count, which crosses from
the south-east corner toward the writers (full-05)::

  2.7954 ^ u_buffer/release_low[5]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
  6.7611 v u_buffer/place39059/X (sg13g2_buf_16)   374.5 fF
  9.2562 ^ u_buffer/free_count[8]$_DFFE_PN1P_/D
  9.7337 ^ u_buffer/free_count[8]$_DFFE_PN1P_/CLK
  -0.3441  library setup time
   0.0133  slack (MET)

Own checks
==========

make own-checks ran beside sign-off. The floorplan check (17 items), scan
shift (8 of 8 chains), four-state (no unknown control output), clock-tree
slew (both modes, every corner), TopMetal2 and the SRAM clock advance (all
ten within 0.2 ns of 0.45 ns) pass, each with its bad case failing as
expected. The skew check fails::

  core_clk   slow     16832    2.582    2.821    3.059    0.476
  core_clk   typ      16832    1.638    1.791    1.941    0.303
  core_clk   fast     16832    1.124    1.222    1.323    0.198

The own checks' SPEF reading warns on five nets of one cloned clock gate
(clone_1_u_registers/u_command_gate, made by timing repair), whose names the
checks' session does not find, so those nets carry no parasitics there.
Sign-off's parasitics check, which annotates every loaded net, passed.

Open after this run
===================

Sign-off's clock check finds the slew at 5 clock pins of writer 0's entry
15 high half over the typical corner's limit (185.4 ps against 150). The
tree builder put one register of that gated branch west of the bank column
(828.96, 1625.4 um) on a leaf whose buffer and other sinks lie east of it
(1718.88, 1640.52 um), so the leaf's net crosses the column over bank 6. The
column-crossing step of the tree script leaves gated nets alone. Splitting a
gated leaf by side, with a buffer of its own on the minority side, is the
fix; it was tried at the tree after this run (runs/cts-08.rst) and no
routed run has taken it yet. The own skew check stays open with the
attempts of runs/cts-07.rst.
