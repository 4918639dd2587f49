===================================
Multicast Distributor Design Review
===================================


1. Review
=========

The plan, which is *Multicast Distributor Specification*, was reviewed before
any design work by reviewers who had no part in it and were given only the
customer requirements and the plan. They worked concrete cases through it step
by step, recomputed its budgets, and reported only faults that they could show,
each with its failing case. The plan was then fixed. Its findings are R1 to R13.
A second review of the same kind, on the plan with those fixes, found S1 to S4,
and the plan was fixed again.


2. Findings
===========

Each finding is listed below with its failing case, its severity, the fix and
the testbench run or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A register between the owner select and the SRAM address adds a cycle.
       With a phase wait of 7 the first word leaves at E13
     - Serious
     - No register between the owner select and the SRAM pins. The
       scheduler's registered cell index drives A_ADDR through the select in
       one cycle
     - ``latency`` at each phase wait, placed timing of the address path
   * - R2
     - The lookup of a short frame could wait behind three lanes and a
       register access, so frames of up to six words left at E14 to E18
     - Serious
     - A lookup slot per lane, register access in free slots, a stock of two
       cells per writer, slotted binding, frames under seven words dropped and
       counted
     - ``latency`` (four lanes start seven-word frames in one cycle, register
       access pending), ``drops``
   * - R3
     - Four lanes end 17-word frames on one edge. The last lane got its
       second cell at E4, and an idle reader read the head cell's link entry
       at E3, took a stale successor, sent another frame's words and released
       a live cell
     - Serious
     - Stock of granted cells, so that the successor is known at the
       cell-starting word. Link read moved to p + 13
     - ``stale_link``
   * - R4
     - tx_ready low inside a cell. Reads tied to slots found room for only a
       word and a half, two words were lost, and the cell was already released
     - Serious
     - Transmit buffer entries, a read only into a reserved entry, a skipped
       read retried in the next round, release after all banks are read
     - ``tx_stall``, ``random``
   * - R5
     - A multicast frame to outputs 0 and 5 waited for output 0's full queue,
       and idle output 5 got its first word hundreds of cycles late
     - Serious
     - A frame enters each queue with room at once. The writer holds its lane
       until its mask of owed outputs is empty
     - ``full_queue``
   * - R6
     - Revision 1 with a depth of 16 and a 34-cell frame. Whole-frame credit
       never accrues, the frame's cells are never released and every input
       stops
     - Serious
     - Signed credit from the base revision on. Revision 1 starts a frame on
       the smaller of its cell count and the depth and debits the whole frame
     - ``registers_pacing`` on revision 1
   * - R7
     - Leaves of eight sinks sit at the Liberty fanout limit of eight, so an
       ECO flop on the frozen tree had no leaf to join
     - Serious
     - Leaves of at most seven sinks, ungated leaves of at most six beside the
       register file and each pacer, ECO flops with load-enable multiplexers
     - Clock-tree leaf report, sign-off of both ECO revisions
   * - R8
     - Four writers' entries with tags (292 wires) entering at a channel's
       west end needed 88 um channels and a column of 1,654 um, taller than
       the core
     - Serious
     - Owner selects and write-through compares beside the column. A channel
       takes one write bus in and gives one read bus out, 60 um
     - Placement congestion map
   * - R9
     - The phase was freed when the last descriptor was popped while its cells
       were still being read, so a following frame could start on the other
       phase
     - Minor
     - The phase is held while bank reads are left for queued frames
     - ``workload``, ``random``
   * - R10
     - With two adjacent free phases a writer entry waits up to 15 cycles, not
       16, and rx_ready dipped in 3 of 16 alignments
     - Minor
     - Bound stated as 15 cycles. rx_ready registered from the input stage's
       occupancy, two entries per bank (S2)
     - ``workload``
   * - R11
     - Revision 2's reserve does not cover non-priority frames already
       admitted, which can still take 3 x 34 cells
     - Minor
     - The specification states it, and that a reserve of at least 136 cells
       gives a guarantee
     - ``buffer_full`` on revision 2
   * - R12
     - VDDARRAY! lies only in the upper part of the SRAM, so straps along the
       pin band alone leave it unconnected
     - Minor
     - Metal5 straps cross the whole macro height
     - Grid and macros checks
   * - R13
     - SRAM input hold at the slow corner (0.85 ns at A_ADDR, 1.05 ns at
       A_DIN) exceeds a flop's clock-to-output
     - Minor
     - No register at the pins (R1, R8), delay cells on the short paths
     - Hold at both corners
   * - S1
     - Each dropped frame kept its head cell, which was bound before its route
       and length were known and never released. After enough drops all four
       inputs hang
     - Serious
     - The head cell is bound only after admission. A dropped frame's pending
       entries are cancelled and its head cell stays in the stock
     - ``drops`` (over 300 dropped frames, then traffic, free count restored
       when quiet)
   * - S2
     - A 17-word frame followed directly by another. A reader starting from
       idle took the slot on which rx_ready relied, and word 17 was
       overwritten in the bank-0 entry
     - Serious
     - Two-entry input stage with rx_ready registered from its occupancy, a
       word moves on only into a free entry, two entries per bank by cell
       parity
     - ``stale_link``, ``random``
   * - S3
     - An idle output took 16 cycles to send its first word, because after a
       one-word last cell its reader held the phase until bank 7
     - Serious
     - A reader is idle after the last bank read of its last queued frame.
       Cells are released from a release list in the reader's release slot
     - ``latency`` (new frame ending 1 to 6 cycles after a 17-word frame
       left)
   * - S4
     - One low cycle of tx_ready cost an output a round of 16 cycles. At one
       low cycle in 16, an output fed one cell per 20 cycles moved one cell
       per 32
     - Serious
     - Ten transmit buffer entries, counted in the first size count before
       QUEUE_DEPTH is chosen
     - ``tx_stall``

The fix of S3 leaves one known corner, in which two readers that alternate
phases on precisely timed seven-word frames slow one lane. It loses no data and
is not fixed. *Multicast Distributor Specification*, section 12.2, describes
it.
