==========================================
Multicast Distributor Ports and Registers
==========================================


1. Ports
========

The block has four receive lanes, eight transmit lanes, a register port, the
crossing bus and the test pins. All ports are scalars or packed vectors. Lane i
of a vector takes bits [32i+31:32i] of a data vector and bit i of a flag vector.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 8 13 47

   * - Port
     - Width
     - Dir
     - Side
     - Clock
     - Description
   * - clk
     - 1
     - in
     - south
     - (core_clk)
     - Core clock, 7.30 ns
   * - rst_n
     - 1
     - in
     - south
     - asynchronous
     - Core reset, active low
   * - rx_data
     - 128
     - in
     - west
     - clk
     - Receive words, 32 bits per lane
   * - rx_valid
     - 4
     - in
     - west
     - clk
     - Receive word valid
   * - rx_sof
     - 4
     - in
     - west
     - clk
     - First word of a frame
   * - rx_eof
     - 4
     - in
     - west
     - clk
     - Last word of a frame
   * - rx_ready
     - 4
     - out
     - west
     - clk
     - Lane accepts a word, registered
   * - tx_data
     - 256
     - out
     - east
     - clk
     - Transmit words, 32 bits per lane
   * - tx_valid
     - 8
     - out
     - east
     - clk
     - Transmit word valid
   * - tx_sof
     - 8
     - out
     - east
     - clk
     - First word of a frame
   * - tx_eof
     - 8
     - out
     - east
     - clk
     - Last word of a frame
   * - tx_ready
     - 8
     - in
     - east
     - clk
     - MAC accepts a word
   * - xbus_in
     - 144
     - in
     - north
     - clk
     - Crossing bus input
   * - xbus_out
     - 144
     - out
     - south
     - clk
     - Crossing bus output, xbus_out[i] directly south of xbus_in[i]
   * - reg_clk
     - 1
     - in
     - south
     - (reg_clk)
     - Register-port clock, 40 ns, asynchronous to clk
   * - reg_rst_n
     - 1
     - in
     - south
     - asynchronous
     - Register-port reset, active low
   * - reg_req
     - 1
     - in
     - south
     - reg_clk
     - Access request
   * - reg_we
     - 1
     - in
     - south
     - reg_clk
     - Write (1) or read (0)
   * - reg_addr
     - 10
     - in
     - south
     - reg_clk
     - Word address
   * - reg_wdata
     - 32
     - in
     - south
     - reg_clk
     - Write data
   * - reg_ack
     - 1
     - out
     - south
     - reg_clk
     - Access done
   * - reg_rdata
     - 32
     - out
     - south
     - reg_clk
     - Read data, zero unless reg_ack is high after a read
   * - scan_en
     - 1
     - in
     - south
     - static
     - Scan shift enable, 0 in operation
   * - test_mode
     - 1
     - in
     - south
     - static
     - Test mode, 0 in operation
   * - scan_in
     - 8
     - in
     - south
     - shift clock
     - Scan chain inputs (chains 0 to 6 on clk, chain 7 on reg_clk)
   * - scan_out
     - 8
     - out
     - south
     - shift clock
     - Scan chain outputs, low in operation

Operation is scan_en = 0 and test_mode = 0. Everything below applies to that
mode.


2. Receive frames
=================

2.1 Transfer and framing
------------------------

A word is accepted at a rising clk edge at which rx_valid[l] and rx_ready[l] are
both high. rx_ready is a register output. It can be low at any time, and a lane
must hold its word until it is accepted.

rx_sof marks the first word of a frame and rx_eof the last. A frame of one word
has both. The first word is the Fibre Channel header word 0, whose bits [23:0]
are the destination ID (D_ID). rx_sof is examined only while no frame is open on
the lane:

- A word accepted while no frame is open and with rx_sof low is discarded, and
  STRAY_COUNT[l] is incremented.
- A word with rx_sof high inside an open frame is an ordinary data word.

2.2 Route lookup and admission
------------------------------

The route entry is ROUTE[D_ID[5:0]]. It hits when its VALID bit is set and its
TAG equals D_ID[23:6]. Section 8 gives which entry a frame uses while the entry
is being written.

The admission is decided once the route and the seventh word (or the end of the
frame) are known. The checks are applied in the order below, and the first that
applies decides.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Condition
     - Outcome
   * - Fewer than 7 words
     - Dropped whole, RUNT_COUNT[l] incremented
   * - Route miss, or MASK = 0
     - Dropped whole, NOROUTE_COUNT[l] incremented
   * - Revision 2 only: PRIORITY = 0 and FREE_COUNT < 8 x RESERVE when the
       route is read
     - Dropped whole, NOROUTE_COUNT[l] incremented
   * - Otherwise
     - Admitted and sent to each output o with MASK[o] set

An admitted frame is forwarded unchanged, header and CRC included, to each
output in its mask. An admitted frame longer than 535 words is ended after word
535, which leaves with tx_eof. The rest of it is discarded up to and including
the word with rx_eof, and TRUNC_COUNT[l] is incremented once.

A dropped frame costs no buffer cell. Once the frame is dropped, its remaining
words are drained at line rate (rx_ready stays high unless an earlier frame of
the lane is still waiting for queue room).

2.3 Flow control
----------------

rx_ready falls when the lane's two-word input stage fills. This happens while
the buffer has no free cell for the lane, while an earlier frame of the lane
still waits for room in a destination queue (section 8), and for a few cycles
when the lane's writer misses bank slots. rx_ready is also low before the
seventh word of a frame until the frame's route lookup has been issued, which
takes up to four cycles after a register access took the lane's lookup slot
(section 8).

Each output queues up to QUEUE_DEPTH complete frames. QUEUE_DEPTH is a
parameter of the top, 8 by default. The reader takes a frame from the queue
when it starts the frame, and reads up to 20 words ahead into its transmit
buffer, so an output that holds tx_ready low takes more frames than
QUEUE_DEPTH before its lanes wait (12 seven-word frames with QUEUE_DEPTH 8).

Queue room is counted per lane. While no lane waits with an owed frame for a
queue, a frame of lane l enters it in a cycle only if the queue holds fewer
than QUEUE_DEPTH - l frames at the start of that cycle, where a frame that the
output took from the queue in the previous cycle still counts. Lane l alone
therefore enters at once while fewer than QUEUE_DEPTH - l frames are queued,
and then as an owed frame, one at a time, until the queue is full.

A frame that finds no room is owed (section 8). While any lane has an owed
frame for a queue, only one lane at a time has room there, and only once the
queue holds fewer than QUEUE_DEPTH frames. The owed lanes take this turn in
round-robin order, and lanes without an owed frame wait. An owed frame
therefore waits for at most three owed frames of other lanes, and enters at
the latest two cycles after the output has taken its fourth frame from the
queue since the frame became owed.


3. Transmit frames
==================

A word is transferred at a rising clk edge at which tx_valid[o] and tx_ready[o]
are both high. While tx_valid[o] is high and tx_ready[o] is low, tx_valid,
tx_data, tx_sof and tx_eof of the lane hold their values. tx_data, tx_sof and
tx_eof carry no meaning while tx_valid is low.

tx_sof is high on the first word of a frame and tx_eof on the last. A frame
leaves with its words exactly as received, or cut to 535 words (section 2.2).
Every frame sent has at least seven words.

tx_valid can fall between two words of a frame only in two cases:

- In the base revision, at a cell boundary (after word 16k of the frame) while a
  paced output waits for credit.
- After a bank read was skipped because the transmit buffer was full, in any
  revision. Such a gap comes at the latest 32 cycles after a cycle with
  tx_ready low. A read finds the ten transmit entries full only at the first
  read of the held phase after that cycle, since with tx_ready high the port
  frees an entry every two cycles and the phase fills at most one. The skipped
  read is retried one round (16 cycles) later, and its words reach the port
  within a further round.

The order of frames at an output follows these rules:

- Frames from one receive lane leave each output in the order received.
- Frames from different lanes that complete in the same cycle enter each queue
  in lane order, lane 0 first.
- A frame enters a queue when it completes, or later when a full queue gets
  room. Between lanes the order at an output is the order of queue entry, and
  it is free whenever that queue was full.


4. Performance at the ports
===========================

The first-word latency and the cell interval are bounded in *Multicast
Distributor Specification*, section 7. They are measured at the ports as
follows.

- The first-word latency of a frame is the number of cycles from the edge at
  which its last word is accepted at the receive port to the edge at which its
  first word is accepted at an output. The last word of a frame cut to 535
  words is word 535, and such a frame can start before its rx_eof arrives. The
  latency is bounded for an output that is idle (none of its frames queued or
  being sent, all earlier words accepted), unpaced (ENABLE = 0) and has
  tx_ready high from the edge at which the last word is accepted to the edge
  at which the first word is accepted. The bound does not hold while
  FREE_COUNT is 0, since a last word that starts a cell then waits in the
  input stage for a free cell (*Multicast Distributor Specification*, section
  7.1).
- The cell interval of a port is the number of cycles per cell over a steady
  window, where a cell is 64 bytes of a frame and a partial last cell counts as
  one. It is bounded for unpaced outputs with tx_ready high and no output
  oversubscribed.


5. Pacing
=========

Each output o has a token bucket set by PACE[o] (section 6.2). Its credit C is
a signed count in units of 2^-16 cell. With D = max(DEPTH, 1) x 65536, the
credit moves once per cycle as follows::

    C_next = min(C + RATE - debit, D)

where debit is 65536 times the cells debited in that cycle. ENABLE = 0 makes
the output unpaced, and its credit is then ignored. A write of PACE[o] takes
effect when it executes, and C is set to D of the new value one cycle later. A
cell started in that one cycle is allowed on the old credit and is not debited.
A core reset clears all PACE registers and credits.

A paced output starts a cell by issuing its bank-0 read. The start condition
depends on the revision.

=============  ===============================================  ===============
Revision       Start allowed when                               Debit
=============  ===============================================  ===============
Base           C >= 65536, at each cell                         1 cell, at each
                                                                cell
1 and 2        C of the cycle before >= 65536 x cells, or       1 cell, at each
               C + RATE > D, at the head cell only              cell
=============  ===============================================  ===============

In revisions 1 and 2 the allowance is formed a cycle ahead of the start from
the frame that the reader holds, so a frame that reaches an idle reader in its
bank-0 slot or the cycle before starts there only on a full bucket, and
otherwise 16 cycles later. Since C never exceeds D, a head cell starts on at
least 65536 x min(cells, max(DEPTH, 1)) of credit. With RATE = 0 the second
condition never holds, so a frame of more than max(DEPTH, 1) cells waits for a
PACE write with a non-zero RATE.

RATE = 0x1000 is line rate, one cell per 16 cycles. One unit of RATE is 64 x
137e6 / 65536 = 133.8 kbyte/s at 137 MHz.

The following hold at each output and can be checked at the port:

- Base revision: over any n consecutive cycles, at most max(DEPTH, 1) +
  n x RATE / 65536 cells start.
- Revisions 1 and 2: over any n consecutive cycles, the frames that start hold
  at most max(DEPTH, 1) + 33 + n x RATE / 65536 cells, since the credit never
  falls below -33 cells.
- Base revision: with frames queued, tx_ready high and DEPTH of at least 2, the
  output starts min(RATE, 0x1000) / 65536 cells per cycle in the long run. A
  start within a frame waits up to 15 cycles for the held phase's bank-0 slot
  and gains less than one cell meanwhile, which a depth of 2 holds. With DEPTH
  0 or 1 the clamp can discard that credit and the rate can fall below RATE.
- Revisions 1 and 2: the same long-run rate holds for frames of at most
  DEPTH - 1 cells. A frame of more cells starts on a full bucket, and credit
  gained while it waits for its slot is discarded.
- While tx_ready stays high, the first word of each cell is accepted a fixed
  number of cycles after the cell's bank-0 read, so these counts apply to the
  first words of cells at the transmit port.


6. Register port
================

6.1 Protocol
------------

The register port is a four-phase handshake on reg_clk. Its inputs are sampled
and its outputs change at rising reg_clk edges.

1. The host raises reg_req with reg_we, reg_addr and reg_wdata stable. They stay
   stable until reg_ack rises.
2. The block executes the access and raises reg_ack. After a read, reg_rdata is
   valid while reg_ack is high.
3. The host drops reg_req.
4. The block drops reg_ack. The host starts the next access only after reg_ack
   is low.

reg_rdata is zero whenever reg_ack is low and during a write's acknowledge.
Each direction of the handshake takes a few reg_clk cycles (two synchroniser
stages, the core's execution and the output register), and the protocol needs
no fixed latency. reg_clk may stop between accesses once reg_ack is low.

Every address is acknowledged within a bound. With the core out of reset and
the clocks at their periods (7.30 ns and 40 ns), reg_ack rises at the latest
at the seventh rising reg_clk edge after the edge that first samples reg_req
high, whatever the traffic. A route write takes longest. Its request reaches
the core within three core cycles of that edge, is captured in the next cycle
and reaches the route table in the one after. The write then waits up to 7
cycles for the lookups of the first words already held (section 8) and up to
12 more for a free lookup slot, and takes a slot in the next cycle. The core's
acknowledge is therefore set at most 25 core cycles (183 ns) after the edge
that samples reg_req, or 21 for a route read, and the acknowledge synchroniser
and reg_ack take three reg_clk edges from the first edge after that.

6.2 Register map
----------------

Addresses are word addresses on reg_addr. Reserved bits read 0 and ignore
writes. Writes to read-only registers are ignored.

=============  ==================  ======  ======  ============================
Address        Name                Access  Reset   Content
=============  ==================  ======  ======  ============================
0x000-0x03F    ROUTE[i]            RW      note 1  Route of D_ID[5:0] = i
0x040-0x047    PACE[o]             RW      0       Token bucket of output o
0x048          FREE_COUNT          note 2  note 2  [8:0] free, [28:24] RESERVE
0x049          RESERVE             note 3  0       Reads 0, writes ignored
0x050-0x053    RUNT_COUNT[l]       RO      0       [15:0] runt frames of lane l
0x054-0x057    NOROUTE_COUNT[l]    RO      0       [15:0] no-route frames
0x058-0x05B    TRUNC_COUNT[l]      RO      0       [15:0] truncated frames
0x05C-0x05F    STRAY_COUNT[l]      RO      0       [15:0] stray words
other          none                none    none    Reads 0, writes ignored
=============  ==================  ======  ======  ============================

Notes:

1. A core reset clears the VALID bits of all routes. The other fields live in
   the route SRAM and keep their values through a reset. An entry not written
   since power-up reads back undefined fields.
2. FREE_COUNT counts the cells that are neither in use nor in a writer's stock.
   It is 248 (256 less two stock cells per writer) when no frame is held and
   the core has been out of reset for at least 8 cycles. Bits [8:0] are
   read-only. In revision 2, bits [28:24] hold RESERVE, the free-cell reserve
   in units of eight cells. They are read-write and a core reset sets them to 0.
   In the base revision and revision 1 they are reserved bits.
3. Address 0x049 is kept for RESERVE from the base revision on. It reads 0 and
   ignores writes in every revision, since revision 2 places RESERVE in
   FREE_COUNT.

The counters wrap at 16 bits, count each event once, and are not cleared by a
read. A stray word is counted at the edge after its acceptance. A runt, a frame
without a route and a truncated frame are counted at the second edge after the
acceptance of the word that decides it (the runt's last word, the seventh word,
or word 535 without rx_eof), later by as many cycles as that word waits in the
input stage (section 2.3).

The fields of ROUTE[i] are as follows.

=========  ========  =========================================================
Bits       Field     Meaning
=========  ========  =========================================================
[7:0]      MASK      Bit o set sends the frame to output o
[8]        PRIORITY  Frame is admitted below the reserve (revision 2)
[9]        VALID     Entry is in use
[13:10]    none      Reserved, read 0
[31:14]    TAG       D_ID[23:6] of the frames this entry routes
=========  ========  =========================================================

The fields of PACE[o] are as follows.

=========  ========  =========================================================
Bits       Field     Meaning
=========  ========  =========================================================
[15:0]     RATE      Credit gained per cycle, in 2^-16 cell
[21:16]    DEPTH     Bucket depth in cells, 0 acting as 1
[30:22]    none      Reserved, read 0
[31]       ENABLE    1 paces the output, 0 leaves it unpaced
=========  ========  =========================================================


7. Resets
=========

Each reset is asserted asynchronously and must be held low for the minimum
length given in *Multicast Distributor Specification*, section 2.3, with both
clocks running. The ports behave as follows while a reset is low.

=================  ==========================================================
Reset low          Port behaviour
=================  ==========================================================
rst_n              rx_ready, tx_valid, reg_ack and reg_rdata low from the
                   assertion on. No register access executes. reg_ack rises
                   no earlier than the fifth reg_clk edge after rst_n rises
                   (two edges release the reset, and the acknowledge
                   synchroniser and reg_ack take three more). xbus_out keeps
                   running
reg_rst_n          reg_ack and reg_rdata low. Traffic and xbus_out are
                   untouched
=================  ==========================================================

A core reset alone loses every frame in the block. Outputs stop at once, and a
frame can be cut short without tx_eof. Words that a MAC sends after the reset
for a frame it had started arrive without rx_sof and are counted as stray words.
After the reset all routes are invalid and all outputs unpaced. The register
port keeps the request it holds.

A register access meets the resets as follows:

- Core reset during an access: an access whose request the core had seen is
  executed again after the reset if reg_req is still high. reg_ack can fall and
  rise again during it. A write is therefore executed once or twice, never in
  part.
- Register-port reset during an access: the access is abandoned. The command
  that the core captures is kept through the reset, so an access whose request
  had reached the core before the reset can still execute, exactly as the host
  sent it. Any other access is not executed. A request that is still high when
  reg_rst_n rises starts the access again, so a write can then execute twice.
- An access started in the first reg_clk cycle after reg_rst_n rises, or at any
  time after rst_n rises, executes normally. It waits for the core while the
  core finishes its reset.
- reg_ack rises no earlier than the sixth reg_clk edge after reg_rst_n rises.
  Two edges release the register-port domain, one registers reg_req and three
  return the acknowledge.


8. Requests that meet
=====================

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Frames of several lanes complete in one cycle for one output
     - They enter its queue in that cycle in lane order. When the queue has
       room for fewer, the lanes that pass the room rule of section 2.3 enter
       and the others wait as owed frames
   * - Owed frames of several lanes for one queue
     - They enter one at a time, in round-robin order over the lanes, and
       frames of other lanes wait meanwhile. Each owed frame enters at the
       latest two cycles after the output has taken its fourth frame from the
       queue since the frame became owed (section 2.3)
   * - Multicast frame whose destination queues fill unevenly
     - The frame enters each destination queue that has room at once, and
       idle destinations start it without waiting. The lane's next frame waits,
       and rx_ready can fall, until all owed queues have taken the frame
   * - Route write and a lookup of the same entry
     - A frame whose first word is accepted after reg_ack rose uses the new
       entry, and one whose first word was accepted before reg_req rose uses
       the old one. In between either is used (order free), never a mix of the
       two
   * - Route access and lookups in one cycle
     - The lookups go first. A route write first waits until the lookups of
       the first words that the lanes hold when it reaches the core have been
       issued (up to 7 cycles), and not for later first words. A register
       access then waits for a cycle in which the lane of that slot has no
       lookup. After 12 such cycles it takes the slot, the lane's lookup moves
       to its next slot four cycles later, and the lane holds the frame's
       seventh word until the lookup is issued (section 2.3). With frames of
       seven or more words on every lane, a slot is always free within those
       12 cycles
   * - Register access and either reset
     - As in section 7
   * - Release and grant in one cycle
     - A cell freed in cycle n can be granted from cycle n + 1. The free count
       gains the freed cell and loses the granted one in the same cycle.
       FREE_COUNT returns the count of the cycle in which the read executes
   * - Reader and writer on one cell word
     - The writer's word is written in the reader's slot with write-through and
       the reader sends the new word. The words sent are the words received
   * - PACE write while the output sends
     - The new fields apply from the write, and the credit is set one cycle
       later (section 5). A started cell, or in revisions 1 and 2 a started
       frame, goes on
   * - Counter event and a read of that counter in one cycle
     - The read returns the value before or after the event (order free)


9. Crossing bus and test pins
=============================

xbus_out is xbus_in delayed by two clk cycles, through either reset. After
power-up its first two values are undefined. In shift mode the two stages are
part of the core scan chains.

In operation scan_en and test_mode are held at 0. In shift mode both are 1,
clk and reg_clk run at 40 ns, rst_n and reg_rst_n are held high, and chain i
runs from scan_in[i] to scan_out[i].
