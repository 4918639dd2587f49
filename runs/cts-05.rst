=====================================================
cts-05: bank channels clocked from their ends (trial)
=====================================================

In full-01 and full-02 the tree builder fed the capture registers in the bank
channels from buffers above the banks. A channel can be entered only at its
west or east end, because the banks above and below block Metal1 to Metal4
and Metal5 runs east-west, so the routed nets ran out to the column's edge and
back. cts-04 gave each channel one root at one end and was worse (WNS
-3.718 ns at global route), because its capture registers came 0.7 ns late.

The trial tree, now flow/scripts/cts.tcl, takes the capture registers
off the clock net before the main tree is built. Each channel is then split
at its bank's middle, and each half gets a buf_8 root just outside its own
end and a tree of its own from a second `clock_tree_synthesis -clk_nets`.
Once the trees are placed, each root is fed from the register-tree net on
its side of the column whose arrival, plus the channel tree's delay, comes
closest to the median arrival of the register sinks within 250 um. A tap net
must lie wholly on the root's side of the column, be ungated, keep at most
six other loads and feed no other root. The second tree-builder call needs
`reset_cts_config` (CTS-0065 otherwise) and `-dont_use_dummy_load` (it
crashed in placeDummyCell otherwise).

All trials started from the placement of the clean-checkout run full-02
(commit e63a00b). base65 and t1m2 are the like-for-like pair, routed with the
present derating (Metal2 0.5) and judged before repair only. t1 ran the trial
tree through repair, but with Metal2 at 0.65, the setting in force when it
started. base is full-02's own global route. Figures are the global route's
estimate, setup at the slow corner and hold the worse corner.

==========================================  ===========  ===========  ===========  ===========
Figure                                      base65       t1m2         base         t1
==========================================  ===========  ===========  ===========  ===========
Tree                                        committed    trial        committed    trial
Metal2 derating                             0.5          0.5          0.5          0.65
Overflow                                    0            0            0            0
WNS / hold before repair (ns)               -4.861       -5.560       -4.861       -4.942
                                            / -2.749     / -0.137     / -2.749     / -0.893
WNS / TNS / hold after repair (ns)          not run      not run      -1.071       -0.591
                                                                      / -10.18     / -10.46
                                                                      / -1.345     / +0.014
report_clock_skew, core_clk (ns)            3.749        1.301        3.772        1.673
Channel halves against sinks around (ns)    -0.290 to    -0.120 to    -0.312 to    -0.131 to
                                            +0.225       +0.110       +0.221       +0.153
Largest spread in a half-channel (ns)       0.484        0.019        0.483        0.018
Largest SRAM offset from its captures (ns)  +0.349       +0.009       +0.369       +0.009
Clock pins over 0.5 ns slew (worst, ns)     8 (5.015)    3 (0.811)    7 (5.015)    3 (2.076)
==========================================  ===========  ===========  ===========  ===========

WNS before repair is the same unbuffered read bus in both trees
(g_bank[4] capture[29], 1.08 pF, 6.06 ns slew toward the schedulers), which
repair_design buffers, so it says little about the tree. None of the 178
channel, root and tap nets of t1 has a global-route guide more than 10 um
into a bank. Leaves keep at most 7 sinks. The worst paths of t1 after repair::

  -0.591  g_writer[3].u_writer/skid_valid -> g_entry[3].high_half[5]     (setup)
  -0.302  g_output[7].u_scheduler/read_cell[7] -> g_bank[2] A_DIN[2]     (setup)
  +0.989  g_bank[2].u_bank/capture[5] -> g_output[7] tx_data[5]          (setup)
  +0.014  g_writer[2] g_entry[5].low_half[9] -> g_bank[5] SRAM           (hold)

The capture-to-transmit paths that decided cts-04 (-3.718 ns) now have
0.989 ns to spare. The misses left are not on channel clocks.

The tree is committed as the flow's clock tree for the next pass. Not run:
repair of the trial tree at Metal2 0.5, detailed routing, extraction and
sign-off. The trees add about 160 buffers (buf_16 leaves for four sinks,
oversized). The late end of the register sinks is now the gated writer
trees (4.23 ns at g_writer[3] g_entry[10] in t1), and the gate tree's net
clknet_4_9_0_clk still crosses the column (2.076 ns slew in t1, 5.015 ns in
base), so the project's skew figure still fails its 0.30 ns. At the top of
the column the taps lie 370 to 530 um from their roots; the script stops
with an error rather than cross the column.
