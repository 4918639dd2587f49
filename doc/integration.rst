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


2. Pins
=======

The pins are grouped by side as follows. Pins on the west and east edges are
on Metal3, and pins on the north and south edges on Metal4.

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
SRAMs' Metal4 supply pins and to the Metal1 rails.

The customer requirements allow a static drop of 3% per rail, shared between
the block and the chip. *Multicast Distributor Specification*, section 10.5,
gives the block 2% from its feed points down to the cells, which leaves the
chip 1% from its pads down to those feed points. The block's IR figure rests on
the following assumed chip grid:

- TopMetal2 straps of the chip run east to west over the block, 10 um wide, VDD
  and VSS alternating.
- Each net repeats every 150 um. VDD straps are centred at y = 75 + 150k um and
  VSS straps at y = 150 + 150k um from the block's south edge.
- A feed point lies at each crossing of a chip strap with a block TopMetal1
  strap of the same net, joined by a TopMetal2 to TopMetal1 via array.

A coarser chip grid, or fewer vias at the crossings, adds to the block's drop.
The straps above are 65 um apart, well clear of the kit's TopMetal2 spacing
rule for wide lines that run side by side (TM2.bR, 5 um).


4. Clocks and resets
====================

The boundary has two clocks and two resets, as listed below.

===========  =========================================  =====================
Pin          Function                                   Note
===========  =========================================  =====================
clk          core_clk, 7.30 ns in operation, 40 ns in   root of the core tree
             shift
reg_clk      reg_clk, 40 ns, asynchronous to clk        register port only
rst_n        Core reset, active low                     asynchronous assert
reg_rst_n    Register-port reset, active low            asynchronous assert
===========  =========================================  =====================

The block generates no clock and drives no clock out. Each reset is released
inside the block through a synchroniser in its own domain, and rst_n through a
second one in the reg_clk domain, so the chip can drive the pins from any clock
or none. A reset must be held low for the minimum length given in *Multicast
Distributor Specification*, section 2.3, with both clocks running. In test_mode
the reset pins drive the block's resets directly.

A core reset stops the transmit lanes at once, and a frame can end without
tx_eof. The transmit MACs must discard such a frame. Frame data that the
receive MACs go on sending after a core reset is discarded and counted. A core
reset also holds reg_ack low until it has been released in the reg_clk domain.


5. Port budgets
===============

The port budgets below are the specification's. They are given at the block's
pins, relative to the clock at the block's clock pin, with a sg13g2_buf_4
driving each input and 20 fF on each output.

=====================  =====  ==========  ==============  ===============
Ports                  Side   Clock       Input delay     Output delay
=====================  =====  ==========  ==============  ===============
rx_* (rx_ready out)    west   clk         2.6 ns          2.9 ns
tx_* (tx_ready in)     east   clk         2.6 ns          2.9 ns
xbus_in                north  clk         3.6 ns
xbus_out               south  clk                         3.3 ns
reg_*                  south  reg_clk     16 ns (40%)     16 ns (40%)
=====================  =====  ==========  ==============  ===============

The minimum input and output delay is 0 ns for hold on all ports. The block's
clock insertion delay is in its Liberty views, and the chip tree must balance
the launching and capturing registers against it.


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


8. Hand-off views
=================

The Makefile of the block's repository builds the following views for each
revision from a clean checkout.

===========  ================================================================
View         Content
===========  ================================================================
GDS          Full layout of the block, SRAMs included
LEF          Abstract with outline, signal pins on Metal3 and Metal4,
             TopMetal1 supply pins and obstructions
Liberty      Timing model at the slow corner (1.08 V, 125 C) and at the fast
             corner (1.32 V), each written in a session with that corner
             alone
Netlist      Final Verilog netlist with scan chains and clock tree
SPEF         Parasitics extracted from the final layout, one file per corner
SDC          Constraints of the two modes, func and shift, with the port
             budgets of section 5
===========  ================================================================

Timing figures, power and IR drop of each revision are recorded with its
sign-off run.
