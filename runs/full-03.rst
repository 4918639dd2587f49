=====================================================================
full-03: clean-checkout pass with the crossing fix and repair margins
=====================================================================

`make signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record` ran in a
fresh clone with an empty build folder. The flow is that of commit 10089d4;
the RTL is that of the freeze (ab83d63), and the synthesis netlist has the
79,872 cells of full-02. The run was started as `make finish picture-final`,
a partial sign-off run (`--only antenna,electrical,slack,clocks,routing`)
read the failing items, signoff/pending was written from them (commit
37debdb, which changes no stage input), and `make signoff` then found every
stage up to date and ran the whole sign-off and the own checks.

What changed in the flow since full-02 (commit e63a00b):

- The bank channels get clock trees of their own, fed from their ends
  (runs/cts-05.rst).
- After the tree is placed, a tree load that lies across the bank column
  from its driver is handed to a net on its own side with the closest
  arrival. It moved one load, the one that full-02 showed::

    cts: clkbuf_leaf_14_clk off clknet_4_9_0_clk across the column, onto clknet_2_1_1_clk 110.4 um away, miss 0.018 ns

- repair_design at global route works with a 40% capacitance and a 30% slew
  margin, and the capture registers (FIRM) are released for both repairs
  and the legalisation after them, then fixed again.
- Hold margin 0.1 ns at global route (was 0.05).
- One round of antenna repair after detailed routing, with the fill taken
  out and put back (commit e3a685c).

Stage times, at 12 threads (this machine ran the stages 2.5 to 4.5 times
faster than the one of full-02):

=============  ======  =================================================
Stage          Time    Result
=============  ======  =================================================
synthesis      35 s    79,872 cells
global place   172 s
placement      157 s   WNS -0.087 ns, hold -0.369 ns (as full-02)
clock tree     174 s   setup skew 1.35 ns (placement estimate)
tree repair    209 s   WNS -0.493 ns, TNS -5.481 ns, hold +0.096 ns
global route   677 s   0 overflow, then repair and antennas
detail route   2126 s  see below
finish, GDS    80 s    OpenRCX, one extraction corner
=============  ======  =================================================

Global routing had no overflow::

  Metal2          604522        265037           43.84%             0 /  0 /  0
  Metal3         1039588        484204           46.58%             0 /  0 /  0
  Total          4018038       1167613           29.06%             0 /  0 /  0

Timing through the back end. Setup is at the slow corner; hold is the worse
corner. The last row is sign-off's.

==============  ========  =========  =========  ==========
Stage           WNS (ns)  TNS (ns)   Hold (ns)  Area (mm2)
==============  ========  =========  =========  ==========
placement       -0.087    -0.798     -0.369     2.64
clock tree      -1.619    -37.18     -0.677     n/a
tree repair     -0.493    -5.481     +0.096     2.99
global route    -4.377    -1008.8    -0.047     2.99
after repair    -0.121    -0.386     -0.015     3.01
sign-off        -0.720    -30.43     -0.086     3.01
==============  ========  =========  =========  ==========

Repair at global route with the margins fixed what full-02 left: the worst
path after repair went from -1.071 to -0.121 ns (read_upper into bank 6), and
the worst hold from -1.345 to -0.015 ns. Repair inserted 274 buffers and
resized 50 cells for slew and capacitance, and 38 hold buffers; it could
not hold the 0.1 ns hold margin (RSZ-0064).

The finish stage's own timing figures (WNS +0.952 ns) are wrong: it reads no
parasitics into either timing corner. Read with the SPEF on both corners,
the same database gives -0.226 ns at sign-off's worst endpoint, against
sign-off's -0.720 ns (a probe, not a check).

Detailed routing::

  round 0   50,635 violations   7.6 min
  round 1   14,848              6.8 min
  round 2   13,943              6.2 min
  antennas  65 nets; repair, legalisation, fill again
  round 0   29,748
  round 1   27,928
  round 2   27,924              4 antenna nets left

The antenna round cut the antenna nets from 65 to 4 but doubled the router's
violations, since the second routing started again from round 0's
settings and stalled. Of the 12,200 Metal2 violations before the round,
10,927 are between signal nets and 1,273 involve a supply. A probe that
matched their centres with the cells below found them at the pins of small
multi-input cells more than anywhere: 0.81 violations per a221oi_1 (920 on
1,132 cells), 0.42 per nand4_1, 0.35 per a22oi_1, against 0.10 per scan
flip-flop. The densest 250 um squares are east of banks 3 and 4
(x 1750 to 2250 um, y 1000 to 1250 um: 2,763) where the read buses leave
their channels; no other square holds more than 656. Trial drt-01 later
showed that the route was only unfinished: twenty rounds on this global
route leave 35 violations (runs/drt-01.rst).

The routed layout is runs/mcd_final.png.

Sign-off, worst setup and hold path for each mode and corner (from the
partial run on the same files; the whole run's figures are the same)::

  func  slow  setup -0.720  g_writer[3] skid_valid -> g_entry[7].u_high_gate GATE (clock gating)
  func  slow  hold  -0.086  u_registers/command_wdata[19] -> u_route SRAM A_DIN[19]
  func  typ   setup +1.893  rx_valid[2] -> g_writer[2] offer[6]
  func  typ   hold  -0.070  u_registers/command_wdata[15] -> u_route SRAM A_DIN[15]
  func  fast  setup +2.610  xbus_in[97] -> u_xbus north_stage[97]
  func  fast  hold  -0.071  u_registers/command_wdata[15] -> u_route SRAM A_DIN[15]
  shift slow  setup +3.191  rst_n -> g_output[1] release_entry1[1]
  shift slow  hold  -0.086  u_registers/command_wdata[19] -> u_route SRAM A_DIN[19]
  shift typ   setup +4.777  rst_n -> g_output[1] release_entry1[1]
  shift typ   hold  -0.070  u_registers/command_wdata[15] -> u_route SRAM A_DIN[15]
  shift fast  setup +5.696  rst_n -> g_output[1] release_entry1[1]
  shift fast  hold  -0.071  u_registers/command_wdata[15] -> u_route SRAM A_DIN[15]

166 endpoints miss setup at the slow corner (TNS -30.43 ns), all in the
writers. The worst path launches skid_valid at 2.836 ns, on the register
tree, and reaches the clock gate of entry 7's high half through ten levels of
enable logic (6.43 ns, the last nor2_2 driving 182 fF at a 1.19 ns slew). The
gate's own clock arrives at 1.906 ns, 0.93 ns before the register's, which
is about the delay of a gate's subtree (0.52 to 1.03 ns in runs/cts-06.rst):
a gate is clocked early so that its registers are balanced with the rest,
and its enable loses that time. Hold misses only at SRAM data-in
pins, the route SRAM's from the register file (2 to 5 endpoints).

The whole sign-off run (`signoff run signoff/mcd.toml -j 12
--record`, inside `make signoff`) ended::

  SIGNOFF OPEN mcd (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

lock, design, size, bench, placement, structure, grid, crossings, equiv,
coverage, macros, parasitics, corners, mutants, gatesim, power, exceptions,
constrained, sdc, rtl, ir and goals passed every item. The open checks,
each item in signoff/pending with its figure:

==========  ==========  =====================================================
Check       Items open  Figure
==========  ==========  =====================================================
antenna     1 of 1      4 nets (65 before the antenna round), worst ratio 562
                        on Metal4 (u_xbus/net43546)
electrical  16 of 19    read-bus capacitance 437 fF against 300 (10 pins,
                        slow); slew 0.894 ns at the link SRAM's A_DIN[11]
                        against its 0.595 ns (22 pins, slow); one fanout of
                        16 against 8
slack       7 of 39     setup -0.720 ns (166 endpoints, TNS -30.43 ns); hold
                        -0.086 ns slow, -0.071 ns fast (2 to 5 endpoints)
clocks      2 of 16     clock slew 286.9 ps at the typical corner against
                        150 (14 pins, writer 3's high-half registers)
routing     12 of 16    3,762 shorts; 5,570 Metal2 shorts and 5,195 Metal2
                        spacing in sign-off's rule count
lvs         1 of 12     1,990 shorts; no macro-edge fault (1 in full-02)
drc         11 of 14    M2.b 4,002, M4.b 113, M3.b 85, M2.a 22, M5.b 22,
                        M5.e 6, Metal2 off-grid 6, V1.b 1, V2.a 1, NW.b1 4,
                        NW.d 3 (4,145 s, the long pole of the run)
==========  ==========  =====================================================

Against full-02, setup went from -2.640 to -0.720 ns and from 673 to 166
endpoints, the electrical pins from 54 to 22 (slew) and 64 to 10
(capacitance), the clock slew from 540 to 287 ps, the antenna nets from 69
to 4, and lvs lost its macro-edge fault. The drc markers of the wells are
not from the route: NW.d lies under the link SRAM, whose nearest row ran
0.40 um below its edge, and NW.b1 at bank 2's bottom corners and below
bank 6. The record check wrote the run's 15 main figures to runs/signoff.csv
(a file that `--record` generates; power 137.3 mW, cell area 2.187 mm2).

The own checks ran beside sign-off (`make own-checks`, which
ends FAIL on check-layout-figures alone):

- Floorplan: 17 of 17; its bad case fails.
- Scan shift: 8 of 8 chains on the final netlist (2,404 or 2,405 flops,
  and 83 on reg_clk); the bad case fails on chain 2 (length) and chain 5
  (order).
- Four-state reset: no control output unknown after reset or after idle;
  the bad case (reset tied high on one tx_valid register) fails.
- Utilization 53.7% of the core (2.187 mm2 in 118,167 standard cells);
  core_clk skew 0.707 ns at the slow corner and 0.385 ns at the fast one
  against 0.30 ns (full-02: 0.871 and 0.834); reg_clk 0.015 ns. The SRAMs
  sit within -0.136 to +0.161 ns of their capture registers. FAIL, in
  signoff/pending as own_clock_skew.
- Clock-tree slew: worst 0.377 ns at the slow corner (clkbuf_0_clk/A)
  against the SDC's 0.5 ns, in both modes; full-02's 1.557 ns at the
  column-crossing net is gone with the crossing fix. PASS.
- TopMetal2: no shape, no TM2.bR marker; the bad case fails.
