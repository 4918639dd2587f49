=========================================
Multicast Distributor Integration Notes
=========================================


1. Block
========

``mcd`` is a hardened block in IHP SG13G2 with ten SRAMs, at 137 MHz. It is a
3:2 rectangle, wider than tall, with signal pins on all four sides, signals on
Metal1 to Metal5 and supply pins on TopMetal1. TopMetal2 is left to the chip.
The outline and all pin positions are in the block's LEF. The three
revisions (base, revision 1 and revision 2) have the same outline, pins and
supply pins, so that one floorplan slot serves all of them. Their function is
given in *Multicast Distributor Specification*, and their ports and registers in
*Multicast Distributor Ports and Registers*.

The figures in these notes were measured on the routed databases of run
full-19, release 1.3 (a clean checkout of commit ee8b799), in which sign-off
passed the base and both revisions (SIGNOFF PASS), unless a section names
another run. Release 1.3 has the floorplan, pins and supply straps of
releases 1.0 to 1.2 (runs full-08, full-09 and full-13). Its RTL mends
three faults seen at the ports of release 1.2, and its placement, clock
tree and routes are new. Run full-06 is an earlier layout with the same
floorplan and pins. The open items are in section 10.


2. Pins
=======

The pins are grouped by side as follows. Pins on the west and east edges are
on Metal3, and pins on the north and south edges on Metal4. The counts are
those of the full-06 database and of its LEF view.

=======  =====  ==============================================================
Side     Pins   Content and order
=======  =====  ==============================================================
West     144    Receive lanes, lane 0 northmost. Each lane has a quarter of
                the core height, with rx_valid, rx_sof, rx_eof, rx_ready and
                rx_data of the lane from north to south in the middle of it
East     288    Transmit lanes, lane 0 northmost, each in an eighth of the
                core height in the same order (tx_valid, tx_sof, tx_eof,
                tx_ready, tx_data)
North    144    xbus_in, in index order from west to east, in the corridor
                just east of the bank column
South    243    xbus_out, each bit directly south of the same bit of xbus_in.
                clk, rst_n, scan_en and test_mode in the middle of the edge,
                the register port running west from there, and scan pins
                spread along the edge (section 6)
=======  =====  ==============================================================

Every port is registered directly behind its pin, and no combinational path
runs from an input to an output.


3. Supplies and IR drop
=======================

The block has one supply, VDD and VSS, including the SRAMs' array supply. Its
supply pins are TopMetal1 straps running north to south over the whole core,
VDD and VSS alternating. The block's grid joins them to Metal5 straps, to the
SRAMs' Metal4 supply pins and to the Metal1 rails. The straps of the full-06
database are listed below, with x measured from the block's west edge to the
centre of a strap.

=====  ======  ===========  =======  =======  ======================
Net    Straps  First x      Pitch    Width    Extent in y
=====  ======  ===========  =======  =======  ======================
VDD    39      28.98 um     75.6 um  3.0 um   11.12 to 1939.36 um
VSS    38      66.78 um     75.6 um  3.0 um   10.71 to 1939.36 um
=====  ======  ===========  =======  =======  ======================

The customer requirements allow a static drop of 3% per rail, shared between
the block and the chip. *Multicast Distributor Specification*, section 10.5,
gives the block 2% from its feed points down to the cells, which leaves the
chip 1% (12 mV) from its pads down to those feed points. The block's IR figure
rests on the following assumed chip grid:

- TopMetal2 straps of the chip run east to west over the block, 10 um wide, VDD
  and VSS alternating.
- Each net repeats every 150 um. VDD straps are centred at y = 75 + 150k um and
  VSS straps at y = 150 + 150k um from the block's south edge.
- A feed point lies at each crossing of a chip strap with a block TopMetal1
  strap of the same net, joined by a TopMetal2 to TopMetal1 via array.

This gives 507 VDD feed points (13 on each strap, y = 75 to 1875 um) and 456
VSS feed points (12 on each strap, y = 150 to 1800 um), which the sign-off
configuration of each revision lists as the sources of its IR analysis. A
coarser chip grid, or fewer vias at the crossings, adds to the block's drop.
The straps above are 65 um apart, well clear of the kit's TopMetal2 spacing
rule for wide lines that run side by side (TM2.bR, 5 um).

Sign-off's static analysis of run full-19 gave the worst drops below, at a
total power of 121.7 mW (release 1.2: 1.33 mV on VDD and 1.41 mV on VSS at
121.6 mW). That power was computed at the typical corner from
the activity of the bench's workload run without cell delays, so the drops are
estimates.

=====  ==========  ==============  ===============
Net    Worst drop  Share of 1.2 V  Block's share
=====  ==========  ==============  ===============
VDD    1.04 mV     0.09%           2%
VSS    1.59 mV     0.13%           2%
=====  ==========  ==============  ===============


4. Clocks and resets
====================

The boundary has two clocks, as listed below. The block generates no clock and
drives no clock out.

=======  ========  =========  =========  ====================================
Pin      Clock     func       shift      Note
=======  ========  =========  =========  ====================================
clk      core_clk  7.30 ns    40 ns      root of the core tree
reg_clk  reg_clk   40 ns      40 ns      register port only, asynchronous
                                         to clk
=======  ========  =========  =========  ====================================

The clock insertion delay was measured on the base database of run full-19
(release 1.3), with the SPEF of each corner, in a session with that corner
alone (``make handoff``). It runs from an ideal
edge at the clock pin to the clock pins of the registers and SRAMs, without
derates, as the Liberty views carry it. Min is the earliest arrival and max
the latest, in ns.

========  =========  ======  ========  ========  ========  ========
Clock     Sinks      Pins    Slow min  Slow max  Fast min  Fast max
========  =========  ======  ========  ========  ========  ========
core_clk  registers  16,922  2.473     3.174     1.105     1.416
core_clk  SRAMs      10      2.256     2.522     1.023     1.120
reg_clk   registers  83      0.978     0.998     0.431     0.438
========  =========  ======  ========  ========  ========  ========

The register range includes the capture registers whose clocks the
block's closure stage delays on purpose (useful skew, runs/full-16.rst).
reg_clk's ungated registers are delayed to meet those behind the register
port's clock gate, so its insertion is about 1 ns at the slow corner
(release 1.2: 0.39 ns).

The SRAMs are clocked ahead of the registers around them on purpose
(*Multicast Distributor Specification*, section 9.3). The Liberty views give
the range of each clock as its min_clock_tree_path and max_clock_tree_path. A
slower edge at the pin than the ideal one adds to the delay of the first
buffer.

The resets are listed below. Each is asserted asynchronously and released
inside the block through a two-flop synchroniser in its own domain, and rst_n
through a second one in the reg_clk domain, so the chip can drive the pins
from any clock or none.

=========  ===========  ========================================  ==========
Pin        Active       Domain                                    Least low
=========  ===========  ========================================  ==========
rst_n      low          core (clk), and the acknowledge side of   160 ns
                        the register port (reg_clk)
reg_rst_n  low          register port (reg_clk)                   160 ns
=========  ===========  ========================================  ==========

A reset must be held low for four reg_clk periods (160 ns), with both clocks
running, alone or together with the other reset (*Multicast Distributor
Specification*, section 2.3). In test_mode the reset pins drive the block's
resets directly.

A core reset stops the transmit lanes at once, and a frame can end without
tx_eof. The transmit MACs must discard such a frame. Frame data that the
receive MACs go on sending after a core reset is discarded and counted. A core
reset also holds reg_ack low until it has been released in the reg_clk domain.


5. Port budgets
===============

The port budgets below are the specification's. They are given at the block's
pins with a sg13g2_buf_4 driving each input and 20 fF on each output, and they
count from the mean clock arrival at the block's registers. Sign-off measured
that mean for core_clk at 3.064 ns at the slow corner and 1.327 ns at the fast
one in run full-19 (2.959 and 1.275 ns in release 1.2), and for reg_clk at
1.076 and 0.463 ns, with the constraints' driver at the clock pin and the
derates. The
hand-off SDC names the register nearest the mean as the reference pin of each
budget.

=====================  =====  ==========  ==============  ===============
Ports                  Side   Clock       Input delay     Output delay
=====================  =====  ==========  ==============  ===============
rx_* (rx_ready out)    west   clk         2.6 ns          2.9 ns
tx_* (tx_ready in)     east   clk         2.6 ns          2.9 ns
xbus_in                north  clk         3.6 ns
xbus_out               south  clk                         3.3 ns
reg_*                  south  reg_clk     16 ns (40%)     16 ns (40%)
scan_in, scan_out 0-6  south  clk         25% of period   25% of period
scan_in, scan_out 7    south  reg_clk     10 ns           10 ns
=====================  =====  ==========  ==============  ===============

A quarter of the core period is 1.825 ns in function mode and 10 ns in shift.
The minimum input and output delay is 0 ns for hold on all ports. rst_n and
reg_rst_n are bounded at 7.3 ns from the pin to every register they reach,
with no hold check. scan_en and test_mode are static in each mode.

The Liberty views turn these constraints into times at the pins. The worst
figures of run full-19's base views are given below in ns, counted from the edge at the
block's clock pin, so they contain the insertion delay of section 4. Setup and
hold are the largest over the pins of a group.

==================================  =======  ==========  =========  ==========  =========
Inputs                              Clock    Setup slow  Hold slow  Setup fast  Hold fast
==================================  =======  ==========  =========  ==========  =========
rx_data, rx_valid, rx_sof, rx_eof   clk      0.509       2.088      0.020       0.977
tx_ready                            clk      0.692       2.059      0.127       0.967
xbus_in                             clk      -1.393      2.186      -0.702      0.972
reg_req, reg_we, reg_addr,          reg_clk  0.166       0.646      0.023       0.293
reg_wdata
scan_in[6:0]                        clk      -1.445      2.082      -0.712      0.961
scan_in[7]                          reg_clk  -0.490      0.602      -0.244      0.284
==================================  =======  ==========  =========  ==========  =========

The clock-to-output times at 20 fF are given below as a range over the pins
of each group.

==================================  =======  ===============  ===============
Outputs                             Clock    Slow             Fast
==================================  =======  ===============  ===============
rx_ready                            clk      3.319 to 3.831   1.460 to 1.628
tx_data, tx_valid, tx_sof, tx_eof   clk      3.152 to 4.414   1.394 to 1.812
xbus_out                            clk      3.174 to 3.623   1.404 to 1.550
reg_ack, reg_rdata                  reg_clk  1.530 to 1.703   0.651 to 0.712
scan_out[6:0]                       clk      3.429 to 4.213   1.496 to 1.856
scan_out[7]                         reg_clk  1.763 to 1.763   0.734 to 0.734
==================================  =======  ===============  ===============

The tables are read from the Liberty views by ``make handoff-ports``
(scripts/port_timing.py), which takes setup and hold as the larger of the
rise and fall constraint and clock-to-output as the larger of the rise and
fall delay, interpolated at 20 fF in the load index. The views carry scalar
constraints and delays indexed by load alone, so no input transition is
chosen. The chip's
tree must balance the block by its insertion delay. The largest hold at the
pins (2.186 ns slow, 0.977 ns fast) is then shorter than the block's
earliest register insertion at the same corner (2.473 and 1.105 ns,
section 4), and the same holds for reg_clk (0.646 against 0.978 ns slow), so it is met by data that changes after the chip's own clock
edge. The Liberty views
carry no derate. The block was signed off with 5% early and late on cells and
nets, and the chip applies its own.

Inside the block the smallest hold margin of the base is 30 ps at the fast
corner, at a room register of output 3's descriptor queue, and 45 ps at
the slow corner, at bank 7's SRAM (run full-19). Revisions 1 and 2 read 24
and 21 ps at the fast corner, at a saved-tag register of receive lane 0. It is met at the block's own sign-off, but a chip
that times the block flat, with its own clock at clk, can read a few
picoseconds less there and should check those pins.


6. Scan
=======

The block has eight scan chains, and all its flops are scan flops. Chain i runs
from scan_in[i] to scan_out[i].

=========  ==========  ======================================================
Chains     Clock       Pins
=========  ==========  ======================================================
0 to 6     clk         Along the south edge. Chain c serves the c-th of seven
                       strips of the core from west to east
7          reg_clk     Beside the register-port pins
=========  ==========  ======================================================

Shift runs at 25 MHz on both clocks with scan_en = 1 and test_mode = 1, and with
rst_n and reg_rst_n held high. The clock gates open under scan_en. The crossing
bus stages are part of the core chains, so xbus_out carries scan data during
shift. In operation scan_en and test_mode must be tied or driven to 0. The chain
lengths are those of the final netlist.


7. Crossing bus
===============

xbus_out is xbus_in delayed by two clk cycles, with no reset, in all revisions.
The first stage sits at the north edge behind xbus_in and the second at the
south edge ahead of xbus_out, so the chip sees the bus as two registers of its
core clock. The chip must count the two cycles in the latency from the video
capture DMA to the memory controller.


8. Revisions
============

No revision changes a port, a pin or the scan chains' ports. Each revision is
an ECO on the routed database of the one before, with the clock tree frozen,
and changes the behaviour and the registers as follows.

==========  ==========  ================================  ===========================
Revision    Sign-off    Ports                             Registers
==========  ==========  ================================  ===========================
Base        mcd         as in *Multicast Distributor      FREE_COUNT bits 28:24
                        Ports and Registers*              read 0
1           mcd-eco1    A paced output starts a frame     No change
                        only when its credit covers the
                        frame's cell count or its bucket
                        is full, and no longer pauses
                        between its cells
2           mcd-eco2    As revision 1. A frame whose      RESERVE in FREE_COUNT
                        route has PRIORITY 0 is dropped   (0x048) bits 28:24, in
                        whole at its route lookup, and    units of 8 cells,
                        counted in NOROUTE_COUNT, while   read-write, cleared by a
                        FREE_COUNT is below 8 x RESERVE   core reset. The PRIORITY
                                                          bit of ROUTE[i] takes
                                                          effect
==========  ==========  ================================  ===========================

In revision 1 the credit can fall to 33 cells below zero, so over any n
cycles the frames that start at an output hold at most max(DEPTH, 1) + 33 +
n x RATE / 65536 cells. At RATE 0 the bucket never counts as full, so a frame
of more than max(DEPTH, 1) cells waits for a RATE above 0. Unpaced outputs
and the first-word latency do not change. The revision adds 120 gates and no
flop in run full-19, and it awaits the display vendor's approval
of its receive FIFO depth.

Revision 2 adds the five RESERVE flops in the core domain, loaded through an
enable so that the clock tree stays as it is, and 44 gates in run full-19.
The chip integrator must supply the list of priority routes. A
reserve of at least 22 units (176 cells) guarantees that non-priority traffic
cannot make a priority frame wait for cells (*Multicast Distributor
Specification*, section 14).


9. Hand-off views
=================

The views of each revision are written into build/handoff/REVISION (base,
eco1 and eco2) from the final files of its flow folder. ``make signoff`` builds
and judges the base and both revisions, and ``make -j3 handoff`` then writes
the views without starting any flow stage. A
revision whose final files are missing stops the target with make's "No rule
to make target" message. ``make handoff HANDOFF_REVISIONS=base`` writes the
base alone. Every OpenROAD session is single-threaded, and none took more than
2.8 GB in full-19, where the base's views took 11 minutes and both
revisions' 7 minutes side by side, each beside a sign-off run. The files
are listed below with their sizes for the base of run
full-06.

=================  ==========================================================  ========
File               Content                                                     Size
=================  ==========================================================  ========
mcd.gds            Full layout of the block, SRAMs included                    150.8 MB
mcd.lef            Abstract with outline, 819 signal pins on Metal3 and        132 kB
                   Metal4, VDD and VSS on TopMetal1, and Metal1 to TopMetal1
                   obstructed over the whole outline
mcd_slow.lib       Timing model at the slow corner (1.08 V, 125 C)             679 kB
mcd_fast.lib       Timing model at the fast corner (1.32 V)                    679 kB
mcd.v              Netlist without physical cells, for simulation and          24.8 MB
                   equivalence
mcd_physical.v     Netlist with every cell, among them 234,396 fill cells      32.9 MB
                   and 462 antenna diodes, for timing with the SPEF
mcd_slow.spef      Parasitics of the final layout, capacitance scaled by 1.12  125.2 MB
mcd_typ.spef       As above, capacitance as extracted                          125.2 MB
mcd_fast.spef      As above, capacitance scaled by 0.88                        125.2 MB
mcd_func.sdc       Constraints of function mode, as read on the final layout   352 kB
mcd_shift.sdc      Constraints of scan shift, as read on the final layout      352 kB
=================  ==========================================================  ========

The GDS and the SPEF files are copies of the flow's own. Each timing model is
written in a session that has only its own corner and that corner's SPEF.
With the slow and fast corners both loaded, the fast model of full-06 got the
slow corner's voltage and clock-to-output delays (reg_ack 1.097 ns at the
smallest load, against 0.438 ns), which would hide hold misses at the chip's
level. The models are written from the function-mode constraints without
their driving cell. With it, the slow model of full-06 had a clock insertion
at clk and every core_clk clock-to-output about 0.30 ns longer, and every
reg_clk clock-to-output 0.11 ns longer, which the chip's own drivers would
count again. The SDC of each mode is written with all three corners' SPEF
loaded, so that the reference register of the port budgets is the one nearest
the mean at every corner.

Each view is checked against the final database after it is written. The
check fails the target unless all of the following hold:

- the LEF holds macro mcd with the die's size and every port as a pin, VDD
  and VSS on TopMetal1,
- each Liberty view holds cell mcd with every port and its own corner's
  voltage, and every clock-to-output and the clock insertion are shorter in
  the fast view than in the slow one,
- both netlists hold module mcd alone, and mcd_physical.v holds every
  physical cell of the database while mcd.v holds none,
- each SPEF has the size of its source and its corner's capacitance scale, and
  each SDC has its mode's clocks and case analysis.

The physical netlist, the function-mode SDC and each corner's SPEF are then
read back in a session of their own, and any warning fails the target, as
does a net with loads but without parasitics. The views of full-19 read
back with every net annotated and with the slack below. The slow corner's
setup slack of each revision is sign-off's to within 1 ps.

==========  ==============  =============  ==============  =============
Revision    Setup slow      Hold slow      Setup fast      Hold fast
==========  ==============  =============  ==============  =============
base        +0.107 ns       +0.045 ns      +2.785 ns       +0.030 ns
eco1        +0.031 ns       +0.045 ns      +2.785 ns       +0.024 ns
eco2        +0.025 ns       +0.045 ns      +2.785 ns       +0.021 ns
==========  ==============  =============  ==============  =============

Note that mcd.v must not be timed against the SPEF. Without the diodes that
the SPEF loads, the slow corner's hold slack read -0.024 ns at an SRAM data
pin. ``make handoff-bad`` damages a copy of the base views and shows the check
failing on each damage, and the read-back failing on mcd.v.

The Liberty views hold function-mode timing and no power data. Their area
attribute is not the outline, which is taken from the LEF. Timing, power and
IR drop of each revision are recorded with its sign-off run.


10. Open items
==============

The following items are open at release 1.3 (run full-19), in which the
base and both revisions pass their whole sign-off runs (SIGNOFF PASS mcd,
mcd-eco1 and mcd-eco2).

- The project's own skew check reads 0.758 ns at the slow corner against
  0.30 ns (0.472 ns typical, 0.326 ns fast) on the base, and 0.756 ns on
  each revision, which keep its tree. Some capture registers are clocked
  late on purpose. Section 4 gives the insertion delays that the chip must
  balance.
- The smallest hold margin inside the block is 21 ps, on revision 2
  (section 5).
- The ECO routes rewire base nets that the patch does not touch (228 in
  revision 1, 73 in revision 2, counted by eco-compare), so the revisions'
  base paths differ slightly from the base's. Holding those wires in the
  router left the patch with 95 router errors (runs/hold-01.rst).
- Revision 1 awaits the display vendor's approval, and revision 2 the chip's
  list of priority routes (section 8).
