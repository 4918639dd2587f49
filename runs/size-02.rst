===================================================
size-02: cells by class through full-04's stages
===================================================

The specification's limits planned 64,000 cells and the customer requirements
about 32,000, while the synthesis of the frozen RTL has 79,872 standard cells.
QUEUE_DEPTH is already at its smallest value, so the plan had to be corrected
from a count of what the synthesized design holds.

scripts/size_classes.py counts the cells of a Yosys netlist or an OpenROAD
database by class. It takes the hierarchy from the synthesized netlist (a
database is read with the 1_synth.v beside it), attributes each cell to its
unit by instance path, and counts tied pins apart from tie cells. It ran on the
flow folder of run full-04 (flow of commit 2e223c7, RTL of the freeze ab83d63),
whose netlist is byte for byte that of today's build, at one thread in 22 s::

  python3 scripts/size_classes.py --units FLOW/1_synth.v FLOW/2_1_floorplan.odb \
      FLOW/3_3_place.odb FLOW/4_1_cts.odb FLOW/4_2_repair.odb \
      FLOW/5_1_groute.odb FLOW/6_final.odb

The header and last lines of its table::

  Class                                     1_synth  2_1_floorplan      3_3_place        4_1_cts     4_2_repair     5_1_groute        6_final
  standard cells                             79,872         89,099        103,842        109,678        115,207        116,779        116,886
  tied pins                                  14,192         14,192         14,184         14,184         14,184         14,186         14,188
  scan flops                                      0         16,915         16,915         16,915         16,915         16,915         16,915

The synthesis figure equals sign-off's size figure (synth_cells 79,872, and
74,907 with buffers and ties aside), and the final one equals the standard-cell
count of full-04's sign-off run (116,886). The classes per stage are as follows.

======================  ============  ============  ============  ============  ============  ============  ============
Class                   Synthesis     Floorplan     Placement     Clock tree    Repair        Global route  Final
======================  ============  ============  ============  ============  ============  ============  ============
Cell-buffer flops       4,096         4,096         4,096         4,096         4,096         4,096         4,096
Transmit-entry flops    5,360         5,360         5,360         5,360         5,360         5,360         5,360
Queue-entry flops       1,536         1,536         1,536         1,536         1,536         1,536         1,536
Other flops             5,923         5,923         5,923         5,923         5,923         5,923         5,923
Logic                   52,337        52,337        52,337        52,337        52,337        52,337        52,337
Clock gates             313           313           313           313           313           313           313
Tie cells               61            14,192        14,184        14,184        14,184        14,184        14,184
Inverters, synthesis    5,342         5,342         5,342         5,342         5,342         5,342         5,342
Buffers, synthesis      4,904         0             0             0             0             0             0
Port buffers            0             0             825           825           825           825           825
Repair buffers          0             0             13,926        13,926        14,004        14,253        14,253
Hold delay cells        0             0             0             0             5,451         6,412         6,412
Clock tree              0             0             0             5,836         5,836         5,836         5,836
Antenna diodes          0             0             0             0             0             362           469
Standard cells          79,872        89,099        103,842       109,678       115,207       116,779       116,886
Tied pins               14,192        14,192        14,184        14,184        14,184        14,186        14,188
======================  ============  ============  ============  ============  ============  ============  ============

The logic count of each unit is the same at every stage. It is 12,592 in the
bank selects, 10,080 in the transmit buffers, 8,448 in the descriptor queues,
7,296 in the buffer manager, 6,795 in the schedulers and 7,126 in the other
units.

Cause and fix
-------------

The storage of the design is flip-flops. The cell buffers, transmit entries,
descriptor queues and reference counts hold 12,349 flip-flops, and with their
272 clock gates and the 38,416 cells of logic that write and read them they make
up 51,037 of the 79,872 cells. The other 28,835 cells alone are close to the
requirements' figure. Every flip-flop and clock-gate class follows exactly from
the RTL's parameters, and each select's logic is its source bits times 1.47 to
2.07 cells per bit. The plan in *Multicast Distributor Specification*, section
10.1, is now derived from these rules. Nothing in the RTL changes.

Each tied pin gets its own tie cell at the floorplan, so the tie cells follow the
tied pins. These are the reset pins of the 12,162 flip-flops without a reset
(the kit has no flip-flop without a reset pin), 1,951 constant SRAM pins and 79
other constants. The two tied pins added at global route and the two more at the
final stage are antenna diodes on tie nets. Of the 6,412 hold delay cells, 3,902
are in the bank selects, on the paths from the cell-buffer flops to the SRAM
data inputs.

The plan before and after, against the count, is given below.

==================================  ======================  ==============  ========
Figure                              Before                  full-04 count   Plan
==================================  ======================  ==============  ========
Synthesized standard cells          64,000 (limits),        79,872          80,000
                                    about 32,000
                                    (requirements)
Buffers and ties aside              n/a                     74,907          75,000
Flip-flops                          16,230 (Yosys trial)    16,915          16,915
Clock gates                         313 (Yosys trial)       313             313
Standard cells after the back end   n/a                     116,886         117,000
Tie cells after the back end        n/a                     14,184          14,184
==================================  ======================  ==============  ========

Checks and gaps
---------------

The bad case tests/cases/size_classes_bad.v holds a kit cell (sg13g2_sighold)
that no class takes. The script fails on it with exit code 1::

  size_classes: FAIL tests/cases/size_classes_bad.v: 1 cell of no known class: sg13g2_sighold (1)

The same netlist without that cell passes. A truncated copy of 1_synth.v, an
RTL file, a missing file, a database without a netlist beside it, a database
with another design's netlist and a file that is no database all failed with a
message. No Makefile target runs the script or
its bad case yet.

Not checked:

- The logic coefficients come from this one synthesis. They were checked only
  against the queue-depth study of size-01, where four entries of depth cost
  1,530 to 1,730 cells against about 1,900 by the rules, on older RTL.
- Clock-tree cells, hold cells, port buffers and repair buffers are told apart
  by the names that the flow gives them (clkbuf, clkload, delaybuf, hold, input,
  output, scan_out_buffer). A cell renamed by another tool would be counted as a
  repair buffer.
- The stages 2_2 to 2_4, 3_1, 3_2 and 5_2 were not counted, nor any database of
  the eco revisions.
- Tie sharing among nearby pins was not in this flow, so the back-end plan
  carries one tie cell per tied pin. Hold delay cells depend on the SRAM
  clocking and were taken from full-04 only.
- Sign-off was not run. Its size setting in the limits still reads 64,000.
