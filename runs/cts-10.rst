======================================================
cts-10: leaf buffers, branch buffers and leaf balancing
======================================================

Every variant below rebuilt the clock tree stage (flow/scripts/cts.tcl) on
full-09's placement (its 3_3_place.odb, unchanged), and some ran the repair
stage after it (cts_repair.tcl). Each tree database was screened for power
with ``make power-screen`` (the workload simulated on that database's
netlist, typical corner, parasitics estimated from placement) and for skew
with ``make check-layout-figures PARASITICS=estimate``. All figures are
estimates of this kind. On full-09's own tree database the same two checks
read 135.64 mW and 0.454 ns, against 136.41 mW and 0.457 ns at sign-off on
its routed base, so both track sign-off closely at this stage.

Leaf and branch buffers
=======================

runs/power-01.rst found every tree buffer at sg13g2_buf_16. The tree
builder picks its leaf buffer itself unless it is given one, and its log
read ``Sink buffer is sg13g2_buf_16``. The stage now passes
CTS_SINK_BUFFER (sg13g2_buf_4) as the sink clustering buffer. A buf_4
drives six clock pins within the 60 um cluster diameter well inside the
0.5 ns clock-path slew limit. The flag -balance_levels was dropped, since
the tree builder reports it as obsolete and ignores it.

Before the runs, the screen of power-01 put the saving at 14 to 17 mW. The
runs read:

==============  =========  ================  =========  ========  ==========  ========  ========
Tree            Leaf       Branch buffers    Clock      Total     Skew slow   Hold      WNS
                buffer     allowed           (mW)       (mW)      (ns)        cells     (ns)
==============  =========  ================  =========  ========  ==========  ========  ========
full-09         buf_16     buf_2 to buf_16   49.65      135.64    0.454       1,892     -0.688
x1              buf_4      buf_2 to buf_16   35.07      120.89    0.520       2,102     -0.708
x2              buf_4      buf_4, buf_8      32.44      118.25    0.659       3,329     -0.775
==============  =========  ================  =========  ========  ==========  ========  ========

Hold cells and WNS are those of the repair stage after the tree (slow
corner setup on the placement estimate, before global routing). x1 saves
14.75 mW of clock power, x2 17.4 mW, but x2's weaker branches spread the
registers' arrivals by 0.66 ns and its repair needed 1,437 more hold cells
than full-09's, which would raise the cell count. x1 is taken.

Leaf balancing
==============

Three versions of a balancing step after the tree builder were tried, as
the first attempt on the skew target in this round. Each moved units whose
registers' mean arrival lay more than a tolerance from the median register
to the branch net nearby whose arrival, with the unit's own delay and the
wire to it, came closest to the median.

- Version 1 moved ungated leaves and clock gates (tolerance 0.06 ns, reach
  250 um). On x2's tree it moved 292 inputs in three passes, and the skew
  went from 0.659 to 0.608 ns. On x1's tree it read 0.607 ns, worse than
  x1 without it (0.520 ns).
- Version 2 moved gated leaves within their own gate's tree as well, with a
  fixed target and a reach of 120 um. The passes drifted apart: the worst
  unit went from 0.75 ns off in the first pass to 1.14 ns in the third,
  because each moved input's wire slowed every leaf below the weak branch
  that took it. The runs were stopped.
- Version 3 moved only clock gates, gave early units a delay buffer and
  upsized late ungated leaves one step. On x1's tree it moved 82 gates,
  added 13 delay buffers and upsized 85 leaves, and the skew stayed at
  0.519 ns, while the worst slack after the tree fell from -2.171 to
  -2.507 ns.

The extremes are where no version reached. The latest registers
(3.533 ns) are single registers of the receive writers' gated entries
that lie across the bank column from the rest of their entry and hang on
a split buffer of their own (cts.tcl, column crossings). The earliest
(3.014 ns) are ungated registers near the tree's root.

A fourth variant built x1's tree without the tree builder's dummy loads
(873 cells in full-09, 0.96 mW). It read 120.05 mW and 0.581 ns: the
dummy loads are what keeps x1's leaves level, so they stay.

None of the versions stays in the flow. The own skew check stays listed
in signoff/pending. On the routed candidate base it reads 0.622 ns
(runs/full-10.rst).

Registers on branch nets
========================

With six loads at most on a leaf (below), 9 registers that the tree builder
had left on branch nets found no leaf with room and stayed on the branches,
one buffer early: the candidate's tree database read 0.580 ns of skew
after its repair stage. They now get a leaf buffer of their own
(CTS_SINK_BUFFER) on their branch, seven such leaves, and the tree database
read 0.462 ns with the placement's estimate.

Free sinks
==========

full-09's tree had 19 leaves with seven loads (16 ungated), so with no free
sink for an ECO flop. The moves after the tree builder (a late gate's clock
pin one buffer up, a register off a branch net, a load across the column)
allowed seven loads on any net. They now allow six on a net that drives
registers and seven on a branch (proc load_limit in cts.tcl). On the
candidate's tree the only leaves with seven sinks are three of the
command register's gated tree (27 registers in four clusters, from the
tree builder), within the limit of seven; ECO flops join ungated leaves
only (specification, section 11).
