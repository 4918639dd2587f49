=====================================================
cts-06: clock gates tapped from the register tree (trial)
=====================================================

full-02 showed that the tree builder treats the 313 clock gates as it treats
macros: it hangs them on a tree of their own, clusters them in fours over up
to 1,569 um, and one net of that tree (clknet_4_9_0_clk) crossed the bank
column on a single wire (runs/full-02.rst). The trial step in
flow/scripts/cts.tcl (section "Gate taps", switched by CTS_GATE_TAPS) moves
every gate off that tree after legalisation and removes the tree:

- The gate's subtree delay is measured: the mean arrival of its registers
  less the arrival at its CLK pin (0.52 to 1.03 ns in this trial).
- The target is the median arrival of the ungated registers of the same
  clock within 250 um of the gated registers' centre (500 and 1,000 um
  when fewer than ten are found).
- The gate takes the register-tree net on its own side of the column whose
  driver arrival, plus 0.1 ns per mm of wire and the subtree delay, comes
  closest to the target. A net farther than 300 um counts 0.1 ns worse per
  further 300 um and none beyond 1,200 um is used. A leaf keeps its free
  sink and a net above the leaves takes two gates at most. Three passes.
- The channel roots then take register-tree nets only, and the gate tree's
  buffers and dummy loads, now driving nothing, are deleted (210 cells).

The trial ran the clock-tree stage alone, at 6 threads, on full-02's
placement (commit a8afad0 with the step switched on). Figures are the
placement estimate at the slow corner; t2 is the committed tree of
runs/cts-05.rst on the same placement.

==============================  ===========  ===========
Figure                          cts-05 (t2)  cts-06 (t3)
==============================  ===========  ===========
core_clk setup skew             1.28 ns      1.86 ns
Worst setup slack               -1.613 ns    -1.206 ns
Worst hold slack                -0.676 ns    -1.598 ns
Predicted gate offsets          n/a          -0.833 to +0.760 ns
Channel offsets                 -0.115 to    -0.080 to
                                +0.056 ns    +0.194 ns
==============================  ===========  ===========

The step made the tree worse. Each gate's subtree takes 0.5 to 1 ns, so a
gate needs a net one or two levels above the leaves, and around the writers
the register tree has few ungated nets: the gates of the writers' high
halves found only leaves (offset up to +0.76 ns, on taps up to 1,056 um
away) or nets high in the tree (down to -0.83 ns). The largest source
latency after the step is a writer's gated register at 3.53 ns against
1.77 ns for the earliest target. The step stays in the script, off, until
the gated registers of one gate sit closer together, which is what makes
the subtrees deep; the gate tree of full-02 is kept for full-03.

The same commit adds the split of wide leaves (on in the flow): a leaf with
more than CTS_LEAF_LIMIT sinks is split into buffers of at most
CTS_CLUSTER_SIZE. The trial's tree had no such leaf, so the split has not
yet acted on a tree.
