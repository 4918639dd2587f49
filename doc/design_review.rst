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
     - A register before the SRAM address adds a cycle, so a phase wait of 7
       gives E13
     - Serious
     - The scheduler's cell register drives A_ADDR through the owner select
       in one cycle
     - ``latency`` at each phase wait, placed timing of the address path
   * - R2
     - A short frame's lookup waited behind three lanes and a register
       access, and left at E14 to E18
     - Serious
     - Lookup slot per lane, stock of two cells, slotted binding, frames under
       seven words dropped
     - ``latency`` (four lanes start seven-word frames in one cycle, register
       access pending), ``drops``
   * - R3
     - Four lanes end 17-word frames on one edge. A reader read a link entry
       before it was written and sent another frame's words
     - Serious
     - Successor taken from the stock at the cell-starting word, link read
       at p + 13
     - ``stale_link``
   * - R4
     - tx_ready low inside a cell lost two words, and the cell was released
       early
     - Serious
     - Reads only into reserved entries, skipped reads retried next round,
       release after the last bank read
     - ``tx_stall``, ``random``
   * - R5
     - A multicast frame waited for one full queue, and an idle output got it
       hundreds of cycles late
     - Serious
     - The frame enters each queue with room at once, and the lane waits
       until nothing is owed
     - ``full_queue``
   * - R6
     - Revision 1, depth 16, a 34-cell frame. The credit never suffices and
       every input stops
     - Serious
     - Signed credit. A frame starts on min(cells, depth) and debits all its
       cells
     - ``registers_pacing`` on revision 1
   * - R7
     - Leaves of eight sinks sit at the fanout limit, with no sink free for an
       ECO flop
     - Serious
     - Leaves of at most seven sinks, ungated ones of at most six beside the
       register file and pacers
     - Clock-tree leaf report, sign-off of both ECO revisions
   * - R8
     - 292 writer wires into each channel needed 88 um channels and a column
       taller than the core
     - Serious
     - Owner selects beside the column, one bus in and one out, 60 um
       channels, widened to 80 um when global routing overflowed at the
       channel ends
     - Placement congestion map, global-route overflow
   * - R9
     - The phase was freed while cells were still being read
     - Minor
     - The phase is held while bank reads are left for queued frames
     - ``workload``, ``random``
   * - R10
     - A writer entry can wait 15 cycles, and rx_ready dipped in 3 of 16
       alignments
     - Minor
     - Bound of 15 cycles, rx_ready registered, two entries per bank (S2)
     - ``workload``
   * - R11
     - Frames admitted before the reserve is reached can still take 3 x 34
       cells
     - Minor
     - Stated, and a reserve of 136 cells gives a guarantee
     - ``buffer_full`` on revision 2
   * - R12
     - Straps along the pin band miss VDDARRAY!, which lies in the upper part
       of the SRAM
     - Minor
     - Metal5 straps cross the whole macro height
     - Grid and macros checks
   * - R13
     - SRAM input hold at the slow corner (up to 1.05 ns) exceeds a flop's
       clock-to-output
     - Minor
     - Delay cells on the short paths
     - Hold at both corners
   * - S1
     - Each dropped frame kept its head cell, and after enough drops all four
       inputs hang
     - Serious
     - Head cell bound only on admission, a dropped frame's entries cancelled
     - ``drops`` (320 dropped frames at line rate, then traffic)
   * - S2
     - A reader starting from idle took the slot on which rx_ready relied,
       and word 17 was overwritten
     - Serious
     - Two-entry input stage, registered rx_ready, two entries per bank
     - ``stale_link``, ``random``
   * - S3
     - After a one-word last cell the reader held its phase, and the next
       first word took 16 cycles
     - Serious
     - The reader goes idle after its last bank read, releases go through a
       release list
     - ``latency`` (frame ending 1 to 6 cycles after a 17-word frame left)
   * - S4
     - At one low tx_ready cycle in 16, an output fed one cell per 20 cycles
       moved one per 32
     - Serious
     - Ten transmit buffer entries
     - ``tx_stall``

The fix of S3 leaves one known corner, in which two readers that alternate
phases on precisely timed seven-word frames slow one lane. It loses no data and
is not fixed. *Multicast Distributor Specification*, section 12.2, describes
it.
