=====================================
Multicast Distributor Specification
=====================================


1. Design
=========

The multicast distributor ``mcd`` is the frame store of an avionics display
network switch. It takes ARINC 818 video frames (Fibre Channel class 3) from
four receive MACs, holds them in a shared cell buffer and sends each complete
frame to any set of eight transmit MACs. The MACs and the CRC check are outside
the block. A 144-bit chip bus from the video capture DMA to the memory
controller also crosses the block from north to south.

A frame enters a writer as 32-bit words. The writer looks up the destination ID
in the route table, cuts the frame into 64-byte cells and stripes each cell, one
64-bit word per bank, over eight data SRAMs. The buffer manager hands out free
cells and counts the references to each one, and a link SRAM chains the cells of
a frame. When the last word is in, a descriptor of the frame enters the queue of
every destination output. Each output reads the cells back in order, paces them
with a token bucket and gives up its reference to each cell once the cell is
read. A four-phase register port on its own clock writes routes and pacing rates
and reads status.

The block is hardened flat as one level in IHP SG13G2, with ten kit SRAMs, at
137 MHz (7.30 ns). Three revisions ship, built from one routed database.

============  ======================  ========================================
Revision      Sign-off configuration  Change from the base revision
============  ======================  ========================================
Base          ``mcd``                 none
Revision 1    ``mcd-eco1``            whole-frame pacing (section 13)
Revision 2    ``mcd-eco2``            revision 1 and a free-cell reserve
                                      (section 14)
============  ======================  ========================================

The RTL of the base revision is frozen at commit ab83d63. A later change to it
needs a reason from a report, a review or a failing test, and the revisions
change it only as ECO patches.

The ports, frame rules and registers are specified in *Multicast Distributor
Ports and Registers*. The findings of the design review are kept in *Multicast
Distributor Design Review*, the chip team's notes in *Multicast Distributor
Integration Notes*, and the testbench and its results in *Multicast Distributor
Verification*.


2. Clocks, modes and resets
===========================

2.1 Clocks and modes
--------------------

The block has two clocks. Their periods in each mode are listed below.

==========  =========  ========  ========  ===========================
Clock       Port       func      shift     Relation
==========  =========  ========  ========  ===========================
core_clk    clk        7.30 ns   40 ns     all data paths
reg_clk     reg_clk    40 ns     40 ns     asynchronous to core_clk
==========  =========  ========  ========  ===========================

The mode is set by two static pins, as follows.

=======  =======  =========  ===============================================
Mode     scan_en  test_mode  Use
=======  =======  =========  ===============================================
func     0        0          operation
shift    1        1          scan shift through 8 chains at 25 MHz
=======  =======  =========  ===============================================

Setup is timed at the slow corner (1.08 V, 125 C), and hold at the slow and the
fast corner (1.32 V). Every clock has an uncertainty of 0.22 ns for setup and
0.05 ns for hold in both modes, and cells and nets get a derate of 5% early and
late.

The register port is the only crossing between the clocks. Its request and
acknowledge pass through two-flop synchronisers (``sync_cell``). The address,
write enable, write data and read data cross as data that the handshake holds
stable, and the constraints bound them with a maximum delay of one core period.

Clock gates (``clock_gate``, built on sg13g2_slgcp_1) stop the clock of wide
data registers while they do not load. They sit on each descriptor-queue entry,
each half of a writer cell-buffer entry, the writers' port and skid data
registers, each transmit-buffer entry, the transmit data register, and the
register file (held command, command, PACE and status registers). The
synthesis of the present RTL has 314 of them. Their test enable is scan_en, so that shift reaches all flops.

2.2 Resets
----------

``rst_n`` resets the core domain, which is everything clocked by clk.
``reg_rst_n`` resets the register-port domain only. Each is asserted
asynchronously and released through a two-flop reset synchroniser
(``reset_sync``) in its own domain. rst_n has a second synchroniser in the
reg_clk domain, which resets the acknowledge side of the register port. In
test_mode the pin drives the reset directly. The crossing bus has no reset and
keeps running through both.

The table gives what a reset of one domain alone does.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Effect
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - Cleared
     - Free map, free count, reference counts, stocks, descriptor queues,
       reader and writer state, route VALID bits, PACE registers, credit and
       status counters
     - Request, acknowledge and read-data registers of the register port
   * - Also cleared
     - reg_ack and reg_rdata, through a reset synchroniser that brings rst_n
       into the reg_clk domain (``u_core_reset_at_port``)
     - Nothing in the core
   * - Kept
     - Route SRAM fields (MASK, PRIORITY, TAG) and the request registers of
       the register port
     - All traffic, all core registers and the held command of the register
       port
   * - Lost
     - Every frame in the block, whether being received, queued or being sent
     - The register access in flight, unless the core had already executed it
   * - After release
     - All 256 cells free and the stocks refilled within 8 cycles, all routes
       invalid, all outputs unpaced, reg_ack rising no earlier than the fifth
       reg_clk edge after rst_n rises
     - A new access may start in the first reg_clk cycle

The outcome at the ports, including a register access that meets either reset,
is given in *Multicast Distributor Ports and Registers*, section 7.

2.3 Minimum reset length
------------------------

Each reset must be held low for at least four reg_clk periods (160 ns) with both
clocks running, alone or together with the other. Every flop of a domain that
holds state clears at assertion, and a core reset clears reg_ack and reg_rdata
at assertion too. The length serves what must unwind on clock edges around the
register handshake:

- After a register-port reset, the core sees the request fall two or three
  core_clk edges later and drops its acknowledge one edge after that, within
  four core cycles (29 ns). The acknowledge synchroniser and reg_ack stay in
  reset meanwhile, so the old acknowledge cannot reach the pin.
- Each reset synchroniser releases its domain two clock edges after the pin
  rises. reg_ack stays low until the core reset has been released in the
  reg_clk domain as well, and rises no earlier than the fifth reg_clk edge
  after rst_n rises, since the acknowledge synchroniser and reg_ack take three
  edges after the release.
- The held command of the register port (write flag, address and write data)
  has no reset and keeps its value through reg_rst_n. It loads only at the
  reg_clk edge at which the request is registered rising, outside the reset,
  so it stays as the host sent it while the core can still capture it. A
  register-port reset in the cycle in which the core captures the command
  then abandons the access or executes it whole, never in part.

Four periods are about 22 core cycles and cover the longest of these, the four
core cycles of the acknowledge, several times over. The clocks must run because
the release and the handshake move only on clock edges.


3. Units
========

The RTL has one module per file, and each unit below is at full size from the
first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit (instances)
     - Function
   * - ``rx_writer`` (4)
     - Input stage, frame parse, route lookup request, admission, 64-bit word
       assembly, cell buffer, link entries, descriptor
   * - ``route_table`` (1)
     - Route SRAM 64x64, a lookup slot for each lane, register access in the
       other slots, 64 VALID flops
   * - ``data_bank`` (8)
     - Data SRAM 256x64, owner select, read capture register at the macro pins
   * - ``link_bank`` (1)
     - Link SRAM 256x16, scheduled as a ninth bank
   * - ``bank_select`` (9)
     - Slot owner select and write-through compare of one data or link bank
   * - ``buffer_manager`` (1)
     - Free map, free count, reference counts, one transaction and one release
       per cycle
   * - ``tx_scheduler`` (8)
     - Phase choice, cell reader, release list, read crossbar leg
   * - ``descriptor_queue`` (8)
     - QUEUE_DEPTH descriptors, up to four entering per cycle
   * - ``pacer`` (8)
     - Token bucket of one output
   * - ``transmit_buffer`` (8)
     - TX_ENTRIES 64-bit entries and the transmit port register
   * - ``reg_port`` (1)
     - Register-port handshake, clock crossing, PACE registers, status
       counters
   * - ``xbus_pipe`` (1)
     - Two core-clock stages of the crossing bus
   * - ``slot_counter`` (1)
     - Free-running 4-bit slot counter
   * - Wrappers
     - ``sram_256x64``, ``sram_64x64``, ``sram_256x16``, ``clock_gate``,
       ``sync_cell``, ``reset_sync``


4. Memories and slot table
==========================

4.1 Memories
------------

The ten SRAMs are single-port kit macros. Their sizes are taken from the kit's
LEF views.

================================  =====  ======================  ==============
Macro                             Count  Use                     Size (um)
================================  =====  ======================  ==============
RM_IHPSG13_1P_256x64_c2_bm_bist   8      data banks              784.48 x 118.78
RM_IHPSG13_1P_64x64_c2_bm_bist    1      route table             784.48 x 64.36
RM_IHPSG13_1P_256x16_c2_bm_bist   1      link table              236.80 x 118.78
================================  =====  ======================  ==============

A cell has an 8-bit index and is one address in all eight banks and in the link
table. Bank k holds bytes 8k to 8k+7 of each cell. A link entry holds the
successor cell in bits 7 to 0 and the byte count of the cell in bits 14 to 8.
Readers take a frame's length from its descriptor, so they never read the link
entry of a frame's last cell and never use the byte count. The last cell's
entry is therefore not written, and every entry that is written holds a full
cell's count of 64. A route entry uses bits 31 to 0 of its word, and the
upper half is written 0. The wrappers tie the bit masks to ones, A_DLY to 1 and
the BIST pins to 0. With A_WEN and A_REN both high the macro writes the word
and returns it on A_DOUT in the same cycle (write-through), as the
RM_IHPSG13_1P_256x64_c2_bm_bist datasheet states.

4.2 Slot table
--------------

All data-bank access follows a fixed table of 16 cycles, so the crossbars need
no arbitration. The slot counter t runs modulo 16. A port that holds phase p
accesses the banks in the cycles below.

==========================  ========================
Access                      Cycle t (modulo 16)
==========================  ========================
Data bank b (0 to 7)        p + 2b
Link bank                   p + 13
==========================  ========================

In every cycle each bank serves one phase, (t - 2b) mod 16 for data bank b and
(t - 13) mod 16 for the link bank. A phase sees a bank every second cycle, which
matches 32 bits a cycle. The link entry is read late in the cell, so that each
link entry of a complete frame exists (written or pending) when it is read, and
the successor is captured at p + 14, in time for the next cell's bank 0 at
p + 16.

Phases are owned as follows:

- Reader r (the reader of output r) has two home phases, r and r + 8. A reader
  that starts a frame from idle takes whichever home phase reaches bank 0
  first, after 0 to 7 cycles. It holds that phase while it has bank reads left
  for queued frames. After the last bank read of the last queued frame it holds
  no phase.
- A slot in which no reader reads belongs to writer w = (p mod 8) div 2. Writer
  w thus uses the free slots of phases 2w, 2w + 1, 2w + 8 and 2w + 9.
- When a reader's slot addresses a cell word that a writer still holds in its
  cell buffer, the writer's word is written in that slot with write-through and
  the reader captures the written data. A reader does not wait for a writer, and
  a writer does not stall a reader. The link bank works the same way.

The other shared resources are also given fixed slots, as listed below.

=================================  =========  =================================
Resource                           Holder     Cycles
=================================  =========  =================================
Route SRAM lookup                  lane l     t mod 4 = l
Route SRAM register access         register   a cycle whose lane has no lookup,
                                   port       or the next after 12 cycles refused
Buffer manager transaction         writer w   t mod 4 = w
Cell release, handed over          reader r   t mod 8 = (r - 1) mod 8
Cell release, applied              reader r   the cycle after the hand-over
=================================  =========  =================================

4.3 Writer slots
----------------

A reader needs one slot per bank per 16 cycles and has it in its held
phase. At line rate a writer fills one 64-bit word every second cycle, which is
also one word per bank per 16 cycles. Readers 2w and 2w + 1 hold at most
one phase each, so at least two of writer w's four phases stay free. The table
gives writer w's slots per bank for each way in which the two readers can hold
phases, with the longest gap between two of them.

=====================================  ==================  ============  =======
Phases held by readers 2w and 2w + 1   Free phases         Slots per 16  Gap
=====================================  ==================  ============  =======
none                                   all four            4             7
one phase                              three               3             8
2w and 2w + 9, or 2w + 8 and 2w + 1    two, 7 and 9 apart  2             9
2w and 2w + 1, or 2w + 8 and 2w + 9    two, adjacent       2             15
=====================================  ==================  ============  =======

A writer therefore has at least twice the slots it needs, and a word in the cell
buffer waits at most 15 cycles for its slot.

4.4 Writer input and cell buffer
--------------------------------

The receive port register is the head of a two-entry input stage (port register
and skid register). A word moves on into its cell-buffer entry only when that
entry is free. rx_ready is a register, computed from the next-state occupancy of
the input stage (high when it will hold fewer than two words), so it is correct
whatever the slot table does. A late slot can stall a lane but does not lose a
word.

The writer decides each move one cycle ahead into a register (move_ready), from
its registered state and the next head word, whether held or arriving at the
pins. The decision leaves out the entries and link entries written and the
cells granted in the current cycle, which keeps the bank selects and the buffer
manager off that path. In rare cases a move therefore waits one cycle longer
than it must.

The cell buffer holds two 64-bit entries per bank, 16 in all, and consecutive
cells of a writer use them alternately (cell parity). The eight entries of one
parity share a cell index, and each has a pending bit. A cell starts only when
no entry of its parity is pending, so at line rate each entry of a cell must
reach the SRAM before the cell after next starts, 32 cycles after the cell's
first word. Bank 0's entry then has about 29 cycles, and bank 7's, filled last,
15 cycles, which the worst gap of section 4.3 just covers. A slot that a reader
starting from idle takes away is absorbed on banks 0 to 6. On bank 7 it can hold
the lane for a few cycles in the input stage, without losing a word. With one
entry per bank every entry would have 15 cycles, and a lost slot on any bank
would hold up the lane (design review S2).

Link entries are kept in the same way, one per cell parity, and written in the
link bank's writer slots. A cell-starting word inside a frame sets the entry of
the cell that it ends, with the new cell as successor, and a frame's last cell
gets none (section 4.1). Entries are thus set at cell starts at least 16 cycles
apart, and each is written within 15 cycles (section 4.3), so at most one is
pending. A cell start waits for the entry of its parity, which belongs to the
cell two back and was set at least 17 cycles earlier, because a one-word last
cell and a full head cell are the shortest pair between them. That entry is
written by then whenever readers 2w and 2w + 1 hold at most one phase each.


5. Buffer management and admission
==================================

5.1 Cells and references
------------------------

The buffer manager holds a 256-bit free map, a 9-bit free count and a 4-bit
reference count per cell. It follows these rules:

- Each writer keeps a stock of two granted cells, so that a cell-starting word
  does not wait for the allocator and a frame's head cell is known at its first
  word. Stock cells are neither free nor counted in the free count.
- Writer w has one transaction in the cycles with t mod 4 = w. In it, the writer
  binds one started cell, setting its reference count to the number of
  destinations of its frame, and receives one free cell for its stock.
- A head cell is bound only after its frame is admitted (section 5.2), and a
  later cell at the first transaction after it starts. A count is thus set
  within four cycles of admission, before the cell can be read out.
- A reader releases a cell once all its banks are read. The cell goes into the
  reader's release list of four entries. Reader r hands the oldest entry to the
  buffer manager in its release slot, the cycles with t mod 8 = (r - 1) mod 8,
  so at most one release reaches the buffer manager per cycle.
- The buffer manager registers the release and applies it in the next cycle,
  which keeps the read-out path of the outputs off the reference counts. The
  release decrements the count, and a count that reaches zero marks the cell
  free and increments the free count in that same cycle, which is the
  one-cycle loop that the customer requirements fix. A cell freed in cycle n
  can be granted from cycle n + 1.

The release list never holds more than two cells. A reader's cells end at least
2 cycles apart, and any three of them span at least 16 cycles, while its release
slot comes every 8 cycles.

5.2 Admission
-------------

A frame is admitted once its route and its seventh word (or its end) are known.
Each lane looks up its route in the lane's lookup slot, so the result is in the
writer at most 6 cycles after the first word, which at line rate is no later
than the seventh word. The route is read from the route SRAM and its VALID flop
in the same slot. A first word that waits in the input stage behind the last
word of the frame before is looked up in the same way, and its route is kept
beside the current frame's until the word moves. A register access that has
waited 12 cycles for a free slot takes the next one, and that lane's lookup
moves to its next slot four cycles later. The writer therefore accepts the
seventh word of a frame only once the frame's lookup has been issued, which
keeps the route in time for the seventh word. With frames of seven or more
words, a lane issues lookups in at most two of any three consecutive slots of
its own, so an access always finds a free slot within 12 cycles and no lookup
moves. A frame is dropped whole when it has fewer than seven words,
because its route could still be unknown at its last word and its descriptor
would then miss E1 (section 7.1). It is also dropped when its route is missing
or its mask is empty. An admitted frame is ended after 535 words (2,140 bytes,
the largest Fibre Channel frame without its delimiters), so that a frame holds
at most 34 cells. The exact rules and counters are in *Multicast Distributor
Ports and Registers*, section 2.

A dropped frame costs no cell. Its head cell came from the stock at the first
word but is bound only on admission. On a drop the frame's pending cell-buffer
entries are cancelled and the head cell stays in the stock for the next frame
(design review S1). The rest of a dropped frame is drained at line rate.

5.3 Full buffer
---------------

When the free count is zero and a writer's stock is empty, the writer cannot
start a cell, its input stage fills and rx_ready falls. Frames still being
received hold at most 4 x 34 = 136 cells and the stocks 8, so a full buffer
holds at least 112 cells of complete frames. These drain as soon as their
outputs accept words, the writers then go on, and the buffer cannot deadlock.


6. Output scheduling and pacing
===============================

This section describes the base revision. Sections 13 and 14 give the changes of
the two later revisions.

6.1 Descriptor queues
---------------------

A descriptor holds the head cell (8 bits), the frame length in words (10 bits)
and the cell count (6 bits). Each output queues descriptors in a flip-flop FIFO
of QUEUE_DEPTH entries (8, section 10.1). Up to four frames can complete in one
cycle, and they enter each destination queue in that cycle in lane order.

Each writer offers its descriptor from registers, an offer bit per output and
the 24-bit descriptor, in the cycle in which the frame's last word moves. Each
scheduler enqueues the offers for which it has room. Room for lane l is a
register. While no lane has an owed frame for the queue, it is set when the
queue has more than l free entries; at most l lower lanes enter in the same
cycle, so lane l's descriptor always fits and its room does not wait for the
other offers. While a lane has an owed frame for the queue, the room goes to
one owed lane at a time, in round-robin order, whenever the queue has a free
entry, and a lane alone can fill the queue. The room is formed before the
reader's pop is known, so a descriptor that the reader takes still counts for
one more cycle. The exact rule is given in *Multicast Distributor Ports and Registers*,
section 2.3.

A frame enters each destination queue that has room at once. The writer keeps
its offer up for the destinations still owed and lets its lane's next frame go
on only when none is owed, so that a full queue at one output never delays the
frame at another (design review R5). Frames from one lane leave each output in
the order in which they were received.

6.2 Cell reader and transmit buffer
-----------------------------------

The reader takes the descriptor at the head of its queue, keeps or chooses its
phase (section 4.2) and reads the cell's banks in order, one in each bank slot.
It reads only the banks that hold words of the cell, and reads the link entry at
p + 13 when the frame has a further cell.

Each output has TX_ENTRIES = 10 entries of 64 bits ahead of the transmit port
register. A bank read is issued only when an entry is reserved for its data. A
read that finds no entry is skipped and retried in the next round of the held
phase, and the reads behind it wait for it, so that cells and words stay in
order. A cell is released only after all its banks are read.

The ten entries are sized for a MAC that holds tx_ready low now and then. With
one low cycle in every 16, the output sends 15 words in 16 cycles while the
reads bring 16, so a backlog builds until a read is skipped, and that read
returns 16 cycles later. Eight entries (16 words) cover those 16 cycles and two
more hold the reads in flight between the SRAM and the buffer, so the port does
not run dry and the output moves words at the rate the MAC accepts. With two
entries each low cycle cost a round of 16 cycles, and an output fed one cell per
20 cycles fell to one cell per 32 (design review S4).

6.3 Pacing
----------

Each output has a token bucket with a rate (RATE, in 2^-16 cell per cycle), a
depth (DEPTH, in cells) and an enable. Its credit is a signed count in 2^-16
cell. It gains RATE every cycle and is clamped at the depth. In the base
revision a paced output starts a cell (issues its bank-0 read) only with at
least one cell of credit, and the start debits one cell, so a frame can pause at
a cell boundary. The pacer forms the next credit both with and without the
debit, and a flop loaded alongside the credit holds whether it is at least one
cell, so the late start decision only selects between them. A PACE write
reloads the credit to the depth one cycle after the write. Within a frame and
between queued frames the reader keeps its phase while it waits, and a paced
start can then come only once in 16 cycles.
The arithmetic, and the depth an output needs to reach its rate, are given in
*Multicast Distributor Ports and Registers*, section 5.


7. Latency and throughput
=========================

7.1 First word
--------------

The customer requirements bound the first word out of an idle, unpaced output
at 12 cycles after the frame's last word enters. An output is idle when none of
its frames is queued or being read and all its earlier words have been
accepted. Edge E0 is the clock edge at which the frame's last word is accepted.
An admitted frame has at least seven words, so its route is known by E0. The
path then runs as follows.

==========  ==================================================================
Edge        Event
==========  ==================================================================
E0          Last word accepted into the receive port register. The writer's
            move decision and its descriptor offer are registered at the same
            edge
E1          Last word moved into its cell-buffer entry. The frame-complete
            descriptor is registered in each destination scheduler with room,
            and an idle reader takes the home phase that reaches bank 0 first
E2 to E9    Bank 0 latches the head cell's address in that phase's slot. This
            edge is Es, after a phase wait of s - 2 = 0 to 7 cycles
E(s+1)      Bank 0's capture register holds the first two words
E(s+2)      First word in the transmit port register, tx_valid high
E(s+3)      First word accepted, at E12 at the latest
==========  ==================================================================

The budget has no spare cycle. Two paths must close in one cycle at 137 MHz: the
descriptor path from the writer's registers to the eight schedulers, and the
address path from the scheduler's registered cell index through the owner
select to the SRAM pins (design review R1). The bound holds when four lanes
complete seven-word frames in the same cycle with a register access pending,
because each lane has a lookup slot, and a lane whose lookup slot was taken by
a register access holds its seventh word until the lookup is issued (R2,
section 5.2). It also holds just after the
output sent a frame whose last cell has one word, because the reader gives up
its phase after its last bank read (S3).

The last word moves into its entry at E1 unless that entry is still pending,
which takes more than 31 cycles without a writer slot on one bank. Only the
corner in section 12.2 does that. A last word, or the word before it, that
starts a cell also waits in the input stage for a free cell when the free count
is 0 and the writer's stock is empty (section 5.3), and the frame then starts
only after another output has freed a cell. The last word never waits for the link bank,
because a frame's last cell has no link entry, and a last word that starts a
cell finds the link entry of its parity written (section 4.4). This also holds
when readers 2w and 2w + 1 are busy and the frame before ended with a
cell-starting word, which leaves one link entry pending for up to 15 cycles.

7.2 Sustained throughput
------------------------

A held phase reads one cell every 16 cycles, which is 32 bits a cycle, and a
writer has at least twice the bank slots it needs. Each port therefore moves one
cell every 16 cycles (4 bytes a cycle, 4.38 Gbit/s at 137 MHz) whenever no
output is oversubscribed, including one input replicated to all eight outputs.
For this limit a partial last cell counts as one cell. The descriptor queue
depth does not change the rate. It sets only how many complete frames can wait
at an output. Section 12.2 gives the one known case in which a lane falls below
this rate.


8. Register port and crossing bus
=================================

The register port is a four-phase request and acknowledge port on reg_clk. The
request is registered on reg_clk, crosses to the core through a ``sync_cell``
and is executed there: a route read or write in a free route-SRAM slot, a PACE
write, or a read of a status register. The acknowledge returns through a
``sync_cell``. The register port loads address, write enable and write data
with the rising request and keeps them until the next request, through a
register-port reset too, and the core holds the read data while its
acknowledge is high, so these cross as qualified data. The register map and the protocol are in
*Multicast Distributor Ports and Registers*, section 6.

The VALID bits of the 64 routes are flops in the core domain, so a core reset
invalidates all routes while the SRAM keeps the other fields. A lookup reads
the VALID flop and the SRAM word of its entry in the same slot.

The crossing bus has two core-clock stages (``xbus_pipe``) and a latency of two
cycles. Stage 1 is placed at the north edge and stage 2 at the south edge, and
the 144 wires between them run in one vertical corridor east of the bank column,
across the east-west buses at right angles. The bus has no reset. In shift mode
its flops are part of the core chains.


9. Timing budgets
=================

9.1 SRAM read
-------------

The read path from an SRAM to its capture register has the least slack in the
block. The budget below uses the kit's slow-corner Liberty (1.08 V, 125 C) for
RM_IHPSG13_1P_256x64_c2_bm_bist at a clock slew of 0.19 ns and a load of 10 fF.
Over the Liberty's load range, at its smallest clock slew, the clock-to-output
lies between 5.15 and 5.29 ns.

=======================================================  ========
Item                                                     ns
=======================================================  ========
Clock period                                             7.30
Setup uncertainty                                        -0.22
Clock to A_DOUT, rising                                  -5.24
Late derate of 5% on the macro                           -0.26
Setup of the capture flop (sg13g2_sdfrbpq_1, pin D)      -0.34
Left for the wire to the capture flop and clock skew     1.24
=======================================================  ========

The capture register is therefore placed at the macro's pins with no logic in
between, and the read crossbar and the transmit buffer follow in the next cycle.
Each SRAM is clocked ahead of its capture registers (section 9.3), which adds
that advance to the margin above.
The route macro's clock-to-output is within 0.01 ns of the data banks', and the
link macro's is 0.16 ns shorter.

9.2 SRAM inputs
---------------

Address, write data and controls are driven from the owning port's registers
through the owner select in one cycle, with no register between the select and
the pins. A_ADDR and A_DIN have a negative setup at the slow corner (-0.59 to
-0.94 ns at small slews), and A_MEN and A_WEN need 0.31 to 0.97 ns. The longest
of these paths runs from a northern scheduler to the address pins of bank 0 at
the south end of the column, about 3 mm of wire (estimate from the outline in
section 10.1). Its placed timing is the run that covers design review R1.

Hold at the SRAM inputs is larger than a flop's clock-to-output and larger at
the slow corner than at the fast one, as the kit's Liberty gives at small slews.

=============  ==============  ==============
Pin            Hold, slow      Hold, fast
=============  ==============  ==============
A_ADDR         0.85 ns         0.34 ns
A_DIN          1.05 ns         0.41 ns
A_MEN, A_WEN   0.38 ns         0.18 ns
A_REN          0.42 ns         0.19 ns
=============  ==============  ==============

A register that launches into these pins on the same clock edge as the SRAM
misses this hold by about 0.4 ns at the slow corner, so the SRAM clock is
advanced instead (section 9.3), and hold is signed off at every corner (design
review R13).

9.3 SRAM clock advance
----------------------

Every SRAM clock pin is driven by a buffer of its own, fed from the register
tree at a point that clocks it SRAM_CLOCK_ADVANCE ahead of the mean arrival of
its capture registers (the registers that its outputs drive, directly or
through buffers). The advance must cover the data-in hold of the SRAM
for the shortest path from a launching register, and it is taken from the
setup of every path into the SRAM. The read path gains it. The bounds below
were measured on the routed netlist of run full-04 with the SRAM clock pins
moved onto such taps (estimate, since the moved clock nets carry no wire),
and are given as advance at the slow corner. The clock buffers' delay at the
fast corner is 0.46 of that at the slow corner, and 0.65 at the typical one.

==================================================  ==================  ================
Bound (advance at the slow corner, ns)              Data banks          Route, link
==================================================  ==================  ================
Hold of A_DIN and A_ADDR, fast corner binding       at least 0.42-0.50  at least 0.45
Setup of A_MEN and A_WEN (up to 0.97 ns), slow      at most 0.31-0.58   more than 1
Setup of A_DIN, slow, without delay cells           at most 0.31-1.0    more than 1
Read path to the capture registers, slow            no bound            no bound
==================================================  ==================  ================

The hold bound comes from the writers' gated cell-buffer registers, which are
clocked 0.03 to 0.21 ns ahead of the reference, and from the register file
into the route table. The setup bounds of banks 6 and 7 (0.31 and 0.34 ns)
come from the owner select's enable paths from the schedulers across the
column, which repair after routing shortens. SRAM_CLOCK_ADVANCE is 0.45 ns.
The taps of the tree lie 0.12 to 0.14 ns apart. After the taps are chosen,
the tree stage checks each SRAM again against its capture registers: an SRAM
clocked more than 0.1 ns (CTS_GATE_BALANCE) too early gets a delay buffer in
front of its own buffer, and a data bank clocked that much too late, for want
of an earlier tap within reach, gets one in front of each of its channel
roots instead, which moves its capture registers later. An SRAM outside the
banks that stays late is listed by the stage. The own layout check holds the
routed advance within 0.2 ns of the plan. Delay cells remain where a
launching register is clocked far enough ahead of the reference.

9.4 Ports
---------

Every port is registered directly behind its pin, rx_ready and tx_valid
included, and tx_ready feeds only the transmit buffer's next-state logic. The
port budgets, taken from the customer requirements, are given with the other
boundary figures in *Multicast Distributor Integration Notes*, section 5.


10. Floorplan
=============

10.1 Area and outline
---------------------

The die is a 3:2 rectangle, wider than tall, whose core is filled to 45% by
standard cells and macros at the first placement. The macro area is taken from
the LEF views. The standard-cell area is taken from a trial synthesis of the
RTL with QUEUE_DEPTH 8 (Yosys, slow-corner Liberty, SRAMs as black boxes). That
netlist has no scan flops yet, so its flip-flops are counted at the area of the
scan flop sg13g2_sdfrbpq_1.

=====================================================  ==========  ============
Contribution                                           Count       Area (mm2)
=====================================================  ==========  ============
Data banks, 784.48 x 118.78 um                         8           0.745
Route SRAM, 784.48 x 64.36 um                          1           0.050
Link SRAM, 236.80 x 118.78 um                          1           0.028
Flip-flops at 63.5 um2 each, trial count               16,230      1.03
Other cells, trial count and area                      37,160      0.39
Total                                                              2.24
=====================================================  ==========  ============

The same trial with its hierarchy kept counts the flip-flops by unit as follows.

=================================================================  ==========
Unit                                                               Flip-flops
=================================================================  ==========
Writers, 4 x 1,299 (cell buffer 1,024, input stage, frame state)   5,196
Schedulers, 8 x (queue 212, transmit buffer 729, the rest 131)     8,576
Capture registers, 8 x 64 data and 8 link                          520
Buffer manager (free map 256, reference counts 1,024, the rest)    1,298
Register port and file, route table, slot counter, synchronisers   758
Crossing bus, 2 x 144                                              288
Total, of which the flat netlist keeps 16,226                      16,636
=================================================================  ==========

At 45% the core is 2.24 / 0.45 = 4.98 mm2, about 2.73 x 1.82 mm at 3:2, and the
macros take 17% of it. These figures are estimates until the flow's own
synthesis and placement.

QUEUE_DEPTH was chosen from a size study on the first RTL, in which each entry
of depth adds 8 x 24 flip-flops to the queues. The counts below are from Yosys
with the typical-corner Liberty and the SRAMs as black boxes, and include the
ten macros and a few hundred hierarchy markers.

===========  ==========
QUEUE_DEPTH  Cells
===========  ==========
8            58,466
16           61,927
32           68,044
===========  ==========

Depth 8 is used. It is the smallest depth that the queue allows (a multiple of
four from 8 to 32), and throughput does not depend on it (section 7.2).

The planned size is derived from a count of the synthesized cells by class,
made by scripts/size_classes.py on the synthesis of run full-04 (RTL of the
freeze). Its 79,872 standard cells are sign-off's size figure, and 74,907 of
them remain with buffers and ties aside. The rules use the parameters of the
RTL, which are four receive lanes (L), eight outputs (O), eight data banks of
64-bit words with two cell-buffer entries per bank and lane, TX_ENTRIES = 10
transmit entries of 67 bits (T), QUEUE_DEPTH = 8 descriptors of 24 bits (Q) and
256 cells (N). The logic of a select is given by the number of source bits that
it reads (data, tags and addresses) times the cells per source bit of the count,
so that it scales with the parameters. The classes are listed below with their
rules and the counted figures.

======================================  ======================================  ========
Class                                   Rule                                    Counted
======================================  ======================================  ========
Cell-buffer flip-flops                  L x 8 x 2 x 64                          4,096
Transmit-entry flip-flops               O x T x 67                              5,360
Descriptor-queue flip-flops             O x Q x 24                              1,536
Reference counts and free map           N x 5 + 77                              1,357
Capture and crossing-bus registers      8 x 64 + 8 + 2 x 144                    808
Other flip-flops                        L x 267 + O x 210 + 1,010               3,758
Clock gates                             L x 34 + O x (Q + T + 1) + 25           313
Bank selects, logic                     2.07 x (8 x 720 + 336)                  12,592
Transmit buffers, logic                 1.57 x O x (67 x (T + 1) + 64)          10,080
Descriptor queues, logic                1.47 x O x 24 x (Q + 22)                8,448
Schedulers, logic                       1.50 x O x (8 x 64 + 56)                6,795
Buffer manager, logic                   28.5 x N                                7,296
Logic of the other units                as counted                              7,126
Inverters                               10% of the logic                        5,342
Buffers                                 9% of the logic                         4,904
Tie cells                               one in each module that needs one       61
Total                                                                           79,872
======================================  ======================================  ========

Every flip-flop and clock-gate rule gives the counted figure exactly, and the
logic rules give it within 0.3% with the coefficients as rounded. The free map
and reference counts have 77 flip-flops beside them (one-hot release and bind
registers, bind count and free count). The other flip-flops are the control
registers of each writer (267) and of each output's scheduler, queue, transmit
buffer and pacer (210), and 1,010 in the register port, route table, bank
selects, slot counter and reset synchronisers. The source bits of the selects
are as follows:

- A bank select reads 8 x 64 data bits, 8 x 8 bits each of tags, tag compares
  and reader addresses, and a 16-bit address select (720). The link bank's
  select reads 16-bit entries (336).
- A transmit buffer reads its T entries and the arriving word, and selects the
  half word for the port register.
- A queue has four column buses of four lanes, reads its Q entries and the four
  arriving descriptors at the front, and selects between them.
- A scheduler holds the read crossbar leg (8 x 64), the release list and the
  cell select (56).

The other units are the writers, pacers, register port, route table, slot
counter and reset synchronisers.

The size after the back end is taken from the growth that full-04 shows through
its stages. The same script counted each stage's database, as listed below.

=============  ========  ========================================================
Stage          Cells     Change
=============  ========  ========================================================
Synthesis      79,872
Floorplan      89,099    14,131 tie cells added, 4,904 synthesis buffers removed
Placement      103,842   13,926 repair and 825 port buffers added, 8 ties removed
Clock tree     109,678   5,836 clock-tree buffers and dummy loads
Tree repair    115,207   5,451 hold delay cells and 78 buffers
Global route   116,779   961 hold delay cells, 249 buffers, 362 antenna diodes
Final          116,886   107 antenna diodes
=============  ========  ========================================================

Scan replacement swaps all 16,915 flip-flops for scan flip-flops one for one and
adds no cell. The floorplan gives each tied pin a tie cell of its own. Every
flip-flop of the kit has a reset pin, so the 14,192 tied pins are the following:

- the reset pins of the 12,162 flip-flops without a reset;
- 1,951 constant SRAM pins (BIST, bit mask, A_DLY and the unused route data
  bits);
- 79 other constants, eight of them the scan outputs, whose ties go when the
  chains are stitched.

The flow of run full-06 shares a tie cell among the tied pins of a 20 um
square, at most eight pins each, and clocks the SRAMs ahead of their launching
registers (section 9.3), which removes most of the hold delay cells that
full-04 put in the bank selects. The same script counted its final database
as follows.

==================  ========  ========
Class               full-04   full-06
==================  ========  ========
Tie cells           14,184    5,627
Hold delay cells    6,412     2,555
Repair buffers      14,253    14,961
Clock tree          5,836     5,856
Antenna diodes      469       462
Standard cells      116,886   105,194
==================  ========  ========

The corrected plan is therefore 80,000 standard cells after synthesis, 75,000
of them with buffers and ties aside, and about 105,000 after the back end.

The customer requirements' figure of about 32,000 cells is an estimate, and the
plan is 2.5 times it. The design keeps its cell buffers, transmit entries,
descriptor queues and reference counts in flip-flops. These 12,349 flip-flops,
their 272 clock gates and the logic that writes and reads them in the bank
selects, transmit buffers, descriptor queues and buffer manager (38,416 cells)
make up 51,037 of the 79,872 cells. The other 28,835 cells are close to the
requirements' figure. No setting of QUEUE_DEPTH closes the gap, because depth 8
is the smallest and each further four entries add about 1,900 cells of
flip-flops, gates and logic by the rules above (1,530 to 1,730 in the size
study). The plan corrects the estimate only. The function is unchanged,
including the two-entry cell buffers (design review S2) and the ten transmit
entries of each output (design review S4).

10.2 Regions
------------

The floorplan follows the data flow from west to east, as given below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Content
   * - West
     - Four writers, lane 0 at the north. Route SRAM in the north-west corner,
       pins facing south toward the writers
   * - West, beside the column
     - The owner select and write-through compare of each bank, driving one
       64-bit write bus, the address and the controls into the west end of
       that bank's channel
   * - Centre column
     - Eight data banks stacked, bank 7 at the top, pins facing south. Each
       channel below a bank holds only its capture register and the buses to
       its pins
   * - East of the column
     - Crossing-bus corridor, then the read crossbar legs
   * - East
     - Eight schedulers, output 0 at the north, each beside its transmit pins
   * - South
     - Buffer manager, link SRAM in the south-west beside the column, register
       port, clock and test pins

10.3 Bank column and channels
-----------------------------

A channel below a bank can be entered only at its ends on the horizontal layers,
because the banks above and below block Metal1 to Metal4. Its west end takes the
64-bit write bus, the 8-bit address and three controls (A_MEN, A_WEN, A_REN), 75
wires, and its east end gives out the 64-bit read bus. The macro's data pins are
spread along its south edge about 11.2 um apart, with the address and controls
near the middle, so no cut across the channel carries more than the 75 wires at
its west end, and the middle carries about 64. An 80 um channel has 190 Metal3
tracks at the 0.42 um pitch, where a 64-bit bus alone needs 64 tracks (27 um),
and the worst cut uses 39% of them. The rest serves the capture register's
local wiring and the router's derating, which takes half of Metal3. Metal5 over
the channel carries grid straps and is not counted. The capture register of 64
scan flops (about 16.8 um wide each) needs two rows under the 784 um macro,
three with room to place, 11.3 um of the channel.

The plan first had 60 um channels (53% of Metal3 at the worst cut). Global
routing of that floorplan left 113 and 290 overflows in two placements, all
within 50 um of the column's west and east edges between banks 1 and 5, where
the buses leave the channels (runs groute-03 and groute-04). Every channel is
therefore 80 um, so the column is 8 x (118.78 + 80) = 1,590 um tall, which
leaves about 300 um of the core's height (estimate) for the south region below
the column. The readers' cell indices (64 wires) cross the column on Metal5 to
the owner selects.

10.4 Crossing-bus corridor
--------------------------

The 144 crossing-bus wires run north to south on Metal2 and Metal4. At the
Metal4 pitch of 0.48 um they need 69 um of one layer, and the corridor is
planned at least 70 um wide, so that half the tracks of the two layers stay free
for the east-west buses' vias and the read crossbar's vertical wiring. The
buses cross the corridor on Metal3 and Metal5.

10.5 Power grid and IR drop
---------------------------

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 straps over the
rows, and Metal5 straps across each SRAM's Metal4 supply pins over the whole
macro height. The straps must cross the whole height because VDDARRAY! lies only
in the upper part of the macro (from 45.5 um up on the 118.78 um data bank) and
VDD! only in the lower part (design review R12). TopMetal1 straps carry the
block's supply pins. TopMetal2 belongs to the chip and is not used.

The customer requirements allow a static drop of 3% per rail, shared between
the levels of the hierarchy because their drops add. The block takes 2%, from
its feed points to the cell rails, and leaves 1% to the chip, from its pads
through its TopMetal2 grid to the feed points. The feed points are the crossings
of the block's TopMetal1 straps with the chip's TopMetal2 straps of the same
net, at the assumed pitch given in *Multicast Distributor Integration Notes*,
section 3. The block's drop is computed with these feed points as sources, at
the power of the sustained workload. Sign-off judges the block against the 3%
limit, and the block is designed to its 2% share.

10.6 Clock tree
---------------

The clock tree is built from a root at the south edge. The SRAM clock pins are
kept off the net while the trees are built. Each SRAM then gets a clock buffer
of its own, a data bank's at the end of its channel beside the channel root
and the other SRAMs' below their clock pins. The buffer is fed from the
register-tree net whose arrival, with the buffer and its wire, falls
SRAM_CLOCK_ADVANCE (0.45 ns at the slow corner) ahead of the mean arrival of
the SRAM's capture registers. The channel roots are fed in the same way, with
no advance, against the median arrival of the registers within 250 um
(section 9.3). Leaves are clusters of at most six sinks,
so every leaf, including the ungated ones beside the register file and each
pacer, keeps a free sink for an ECO flop on the frozen tree (design review R7).
The limit is seven, one below the Liberty fanout limit of eight, and no net
of the tree, trunk or leaf, drives more than eight loads. The clock-path
slew is held to 0.5 ns at every pin of the tree, and sign-off holds the
register clock pins to 150 ps at the typical corner. The reg_clk tree serves
only the register-port flops; its free branch and the branch behind the
register port's clock gate are balanced with delay buffers.


11. Scan and ECO readiness
==========================

Every flop is a scan flop. The flow stitches eight chains by location after
global placement, split by clock domain, and no chain ends on the first stage of
a synchroniser.

========  ===================  =========  ======================================
Chain     Ports                Clock      Length
========  ===================  =========  ======================================
0 to 6    scan_in[6:0] to      core_clk   about 2,300 flops each (estimate)
          scan_out[6:0]
7         scan_in[7] to        reg_clk    about 80 flops (estimate)
          scan_out[7]
========  ===================  =========  ======================================

Both clocks shift at 25 MHz. In test_mode the reset synchronisers are bypassed,
so rst_n and reg_rst_n must be held high while shifting. The RTL ties scan_out
low, and the chains are inserted after synthesis.

Each ECO adds at most 150 gates and a few flops (at most five) and moves under 1% of the placed
cells. New cells go into free area beside the changed logic. New flops use a
load-enable multiplexer instead of a clock gate, join an ungated leaf with a
free sink (section 10.6) and join the nearest scan chain. The SRAMs' own clock
nets are no such leaves, because they are clocked ahead (section 9.3). The clock tree stays
frozen, so a clock pin that the patch's route takes over the clock-pin slew limit
is mended by routing the patch nets that couple to its leaf away from it (design
review C21). Each revision is proved equivalent to its changed RTL and signed off
again.


12. Limits and special cases
============================

12.1 Behaviour at the limits
----------------------------

Each limit that the design review worked through (R1 to R13, and S1 to S4 of the
review of the changes) is met as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Case
     - Limit
     - Behaviour
   * - R1
     - Phase wait of 7 cycles at an idle output
     - First word accepted at E12 (section 7.1)
   * - R2
     - Four lanes start seven-word frames in one cycle, register access
       pending
     - Each lookup in its lane's slot, result at most 6 cycles after the first
       word, register access in a free slot within 12 cycles
   * - R2
     - Frame of 1 to 6 words
     - Dropped whole and counted
   * - R2
     - Short frames on every lane keep all lookup slots busy, register access
       pending
     - The access takes a slot after 12 cycles, and that lane holds its
       seventh word until its lookup has moved to the next slot
   * - R3
     - Four lanes end 17-word frames on one edge
     - Successors come from the stocks at the cell-starting word, so each link
       entry exists when it is read at p + 13
   * - R4
     - tx_ready low inside a cell
     - Read skipped and retried in the next round, no word lost, cell released
       after all its banks are read
   * - R5
     - Multicast frame with one destination queue full
     - Enters the other queues at once, the lane waits for the full one
   * - R6
     - Frame of more cells than the bucket holds (revision 1)
     - Starts on a full bucket, which needs a RATE above 0 (section 13)
   * - R7
     - ECO flop needs a clock leaf
     - Leaves of at most seven sinks, ungated leaves of at most six beside the
       register file and pacers
   * - R8
     - Wiring of a bank channel
     - One write bus in at the west end, one read bus out at the east end,
       80 um after the first global routes (section 10.3)
   * - R9
     - Queue empties as a frame starts
     - The reader keeps its phase while bank reads are left
   * - R10
     - Writer slots 15 cycles apart
     - Absorbed by two cell-buffer entries per bank (section 4.4)
   * - R11
     - Reserve with frames already admitted (revision 2)
     - Up to 4 x 35 cells taken below the reserve (section 14)
   * - R12
     - VDDARRAY! only in the upper part of the SRAM
     - Straps across the whole macro height
   * - R13
     - SRAM input hold at the slow corner
     - Delay cells, hold signed off at both corners
   * - S1
     - Hundreds of dropped frames in a row
     - No cell is spent on a dropped frame, the free count returns when quiet
   * - S2
     - A 17-word frame followed directly by another, readers idle
     - A late slot stalls the word in the input stage, the next cell uses the
       other entry
   * - S3
     - New frame just after a frame whose last cell has one word
     - The reader is idle after its last bank read, first word within E12
   * - S4
     - tx_ready low one cycle in 16
     - The transmit buffer absorbs the skipped round, the output runs at the
       MAC's rate
   * - Other
     - All outputs stopped until the buffer is full
     - rx_ready falls, and traffic resumes once outputs accept (section 5.3)
   * - Other
     - Frame longer than 535 words
     - Ended after word 535, the rest discarded and counted

12.2 Known weakness of the phase choice
---------------------------------------

A reader that goes idle may take its other home phase for the next frame within
the same round. Readers 2w and 2w + 1 that are fed seven-word frames timed so
that each new frame arrives just after the reader went idle can alternate
between their two home phases every 8 cycles. A seven-word frame occupies banks
0 to 3, so the two readers then take all slots of writer w on banks 0 to 3.
While the timing lasts, lane w's entries on those banks stay pending, its input
stage fills and rx_ready falls. No word is lost, and frames of lane w can exceed
the latency bound of section 7.1. Queued frames keep a reader on one phase, so
the pattern needs a new frame to arrive in a window of one or two cycles in
every 8, at two outputs at once. The case is listed and not fixed.


13. Revision 1: whole-frame pacing
==================================

Revision 1 changes only the start condition of the pacer. A paced output starts
a frame (its head cell's bank-0 read) only when its credit covers the frame's
cell count or the bucket is full. Since the credit is clamped at the bucket
depth, this is a credit of at least the smaller of the cell count and the
depth, and a frame larger than the bucket still starts (design review R6).
Every cell still debits one cell of credit as it starts, but only the head cell
checks the credit, so a paced frame no longer pauses between cells. The credit
may go negative, down to 33 cells below zero, and is repaid at RATE before the
next frame starts.

The allowance is registered a cycle ahead of the start, as in the base
revision, and is set for the next cycle when any of the following holds.

- The reader is inside a frame, past its head cell.
- The reader holds a frame whose head cell is still to start, and the credit
  register is not negative and holds at least the frame's cell count in whole
  cells.
- The bucket is full, which is taken to mean that the credit plus RATE exceeds
  max(DEPTH, 1) cells, so that the clamp acts in this cycle.
- A PACE write reloaded the credit in this cycle.

The bucket-full test is the clamp's own compare, and the cover test reads the
credit register rather than the adder. This form was adopted in an amendment of
the revision because it leaves one 6-bit compare and a few gates for each
output, which keeps the revision within an ECO's size (section 11), and because
the compare then stays off the credit path, which is close to the cycle limit.
It differs from a plain credit test in the following cases.

- A credit of exactly max(DEPTH, 1) cells counts as full only with RATE above
  0. A credit that reaches the depth with no remainder counts one cycle later.
- At RATE 0 the bucket never counts as full, so a frame of more cells than
  max(DEPTH, 1) waits until a PACE write sets a non-zero RATE. Smaller frames
  still start when the credit covers them.
- DEPTH 0 acts as a depth of one cell in both tests.
- A negative credit covers no frame and cannot fill the bucket, because RATE is
  below one cell per cycle.
- The cover test sees the credit of the cycle before, so a frame that waits
  for credit starts up to one cycle later than the credit reaches its count.

A frame that reaches an idle reader in its bank-0 slot or the cycle before
starts there only on a full bucket, and otherwise one round (16 cycles) later,
because the reader's next cell count is not known a cycle ahead. Unpaced
outputs, the latency of section 7.1 and the register map do not change. The
change awaits the display vendor's approval of its receive FIFO depth.


14. Revision 2: free-cell reserve
=================================

Revision 2 adds a free-cell reserve to revision 1. Below the reserve, only
frames whose route has PRIORITY are admitted, and the others are dropped whole.
RESERVE holds the reserve in units of eight cells, from 0 to 248 cells in five
bits, and the reserve is met while FREE_COUNT >= 8 x RESERVE. RESERVE is placed
in bits [28:24] of the FREE_COUNT register (0x048), where it is written and
read back. These bits read 0 in the earlier revisions, as every reserved bit
does, and a write to FREE_COUNT still leaves the free count alone. A core
reset clears RESERVE. Address 0x049, which the earlier revisions keep for
RESERVE, reads 0 and ignores writes in every revision.

The compare is made once, in the register port, and is shared by the four
lanes in the route table. A lookup that reads a route without PRIORITY while
the reserve is not met returns the route's VALID bit as 0, so the writer drops
the frame as one without a route. The frame is drained at line rate, costs no
cell and increments NOROUTE_COUNT of its lane. Route reads from the register
port return VALID as it is stored. Priority frames are admitted as before. The
priority list awaits the chip integrator. The free count is compared when the
lookup reads the route, between the frame's first word and its admission
(section 5.2), and not at the seventh word.

These choices keep the revision within an ECO's size. The patch is counted by
``flow/scripts/eco_patch.py`` from revision 1's synthesis to revision 2's, with
every endpoint that it leaves unchanged proved equal, against the cells of the
base revision's routed database, since revision 1's is not yet made. The 59
gates of this revision are the read-back of RESERVE (35), its load (9), and the
compare with the VALID gate (15). Bits [28:24] are 0 in every branch of the
local read multiplexer of the earlier revisions, so the read-back only adds
RESERVE to those five bits. Bits [20:16] carry DEPTH in the PACE branch, and
the patch rebuilt that branch when RESERVE was placed there. A gate that
follows the capture register instead changes the route result that each writer
decodes a cycle ahead, and the patch then rebuilt the move and offer logic of
every writer. The version that formed the admission verdict in each writer was
larger again. The figures of each form are given in the table below. The last
three columns were counted in the same way on this revision's sources, and the
first two come from earlier trials of the revision. Counted against revision
1's routed database and its final netlist, as the ECO stage derives it, the
revision adds 41 gates and 5 flops (run eco2-03).

======================  =======  ==========  ========  =========  ========
Patch from revision 1   Verdict  RESERVE     RESERVE   Gate       This
                        in each  write-only  in bits   after the  revision
                        writer               [20:16]   capture
======================  =======  ==========  ========  =========  ========
Gates added             589      33          118       294        59
Flops added             9        5           5         6          5
Endpoints driven anew   79       11          16        57         16
======================  =======  ==========  ========  =========  ========

PRIORITY is taken from the route macro's data pin (A_DOUT[8]) into the return
register of the VALID bit, the only logic on an SRAM read path (section 9.1).
In the revision's synthesis it passes two gates, sg13g2_nor3_1 and
sg13g2_nor2b_1. Their delay at the slow corner is about 0.32 ns for the worse
edge at an input slew of 0.17 ns and a load of 5 fF, read from the kit's
Liberty (estimate, without wire). The clock-to-output of the route macro is
5.24 ns at the slow corner, at a clock slew of 0.19 ns and a load of 10 fF,
and the added pin load moves it by less than 0.01 ns. Of the 1.24 ns that
section 9.1 leaves for the wire and clock skew, about 0.92 ns then remain,
and the SRAM clock advance of 0.45 ns (section 9.3) adds to this. The return
register was placed in the base revision without this path, so the wire from
the pin to it is not yet known, and the slack of this path must be checked in
the revision's layout. If it fails, the gate after the capture register in the
table above removes the path at a cost of 294 gates, which needs a larger ECO.

The reserve does not cover frames that passed their lookup before the free
count fell below it. Each of the four lanes, the priority frame's own
included, can still take one non-priority frame of up to 34 cells. A lane
also looks up a frame while the last word of the frame before it waits in the
input stage (section 5.2), and that word can still take one cell, so the four
lanes take at most 4 x 35 = 140 cells below the reserve. A reserve of 22 units
(176 cells, covering those 140 and 34 for the priority frame itself)
guarantees that non-priority traffic cannot make a priority frame wait for
cells. A smaller reserve only makes that wait less likely.
