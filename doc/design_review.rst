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
and the plan was fixed again. A review of the routed design of run full-04
found C1 to C11 (section 3), and a review of the same kind as the first, of
the changed clock plan only, found C2-1 to C2-5. The plan to recover power
and area on release 1.1's base was reviewed once in the same way before the
work began, and found V1 to V5 (section 5), beside the plan's own findings
P1 to P7.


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
     - Frames admitted before the reserve is reached can still take 4 x 35
       cells
     - Minor
     - Stated, and a reserve of 22 units (176 cells) gives a guarantee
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


3. Closure findings
===================

The routed design of run full-04 (layout picture, worst paths, pending list
and flow scripts) was reviewed, and each finding was answered with a run. The
clock plan that C2 changed was reviewed again by a reviewer with the
customer requirements and the changed sections only, who worked the cases
through full-04's netlist at every corner (C2-1 to C2-5).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The finish stage read -0.498 ns and sign-off -0.876 ns on one database
     - Serious
     - The flow times slow, typical and fast corners with sign-off's
       capacitance scale (1.12 and 0.88) in its estimates and SPEF
     - runs/sta-01.rst
   * - C2
     - SRAM data-in hold of 1.05 ns at the slow corner put 3,902 delay cells
       in the bank selects and 1.28 ns of them on the worst setup path
     - Serious
     - Each SRAM is clocked 0.45 ns ahead of the registers around it by a
       buffer of its own (specification, section 9.3)
     - runs/cts-07.rst, runs/full-06.rst
   * - C2-1
     - With a 0.70 ns advance, A_MEN setup of bank 0 fails by 0.451 ns and
       bank 6 A_DIN by 0.006 ns, since the budget left out the clock-path
       derate and the routed slews
     - Serious
     - Advance cut to 0.45 ns, between the hold bound (0.42 to 0.50 ns) and
       the control pins' setup bound; bounds measured, not estimated
     - runs/cts-07.rst, runs/full-06.rst
   * - C2-2
     - Clock buffers at the fast corner are 0.46 of their slow delay, not
       one half
     - Minor
     - Ratios 0.46 and 0.65 stated in section 9.3
     - Specification, section 9.3
   * - C2-3
     - Tap steps of 0.12 to 0.14 ns leave an SRAM up to 0.2 ns off its plan
     - Minor
     - Tolerance of 0.2 ns stated and checked by check-layout-figures
     - runs/cts-07.rst, runs/full-06.rst
   * - C2-4
     - An SRAM's own clock net passes as a leaf with a free sink, where an
       ECO flop would be clocked 0.45 ns early
     - Minor
     - SRAM clock nets are no leaves in the tree script, and section 11
       excludes them for ECO flops
     - flow/scripts/cts.tcl
   * - C2-5
     - Section 9.2 gave A_MEN and A_WEN setup as 0.31 to 0.46 ns, the Liberty
       reaches 0.97 ns
     - Minor
     - Text corrected
     - Specification, section 9.2
   * - C3
     - Worst setup path (-0.876 ns) from a scheduler's read_upper to bank 6
       A_DIN[46]: 0.51 ns clock to output, 2.77 ns of gates, 3.15 ns of
       weak repeaters on the select nets, 1.28 ns of hold delay cells and
       0.27 ns of wire
     - Serious
     - Hold cells removed by C2, repeaters sized by repair after routing
       (C4); no RTL change. Sign-off setup +0.013 ns in full-06
     - runs/full-06.rst
   * - C4
     - Capacitance (362.6 fF against 300) and slew (0.729 ns against 0.595)
       after routing, with no repair after detailed routing
     - Serious
     - Stage route_repair: extraction, repair_design, repair_timing for
       setup and hold, antennas, incremental global and detailed route
     - runs/rrp-01.rst, runs/full-06.rst
   * - C5
     - Hold -0.128 ns at the route table's A_DIN from the register file
     - Minor
     - Closed by C2 and C4
     - runs/rrp-01.rst, runs/full-06.rst
   * - C6
     - Three antenna nets after one round, and each round started detailed
       routing again from round 0
     - Minor
     - Antenna repair moved into route_repair, in the same incremental
       reroute as the timing repair, with further rounds if needed
     - runs/full-06.rst
   * - C7
     - Five NW.b1 markers at SRAM pin edges
     - Serious
     - Rows cut 2.4 um beside and 2.5 um below each SRAM
     - runs/nwell-01.rst, runs/full-06.rst
   * - C8
     - Clock skew 0.455 ns at the slow corner against 0.30 ns, in the
       writers' gated branches
     - Serious
     - A clock gate whose registers arrive over 0.1 ns ahead of the median
       register gets a buffer in front of its clock pin, and a late one
       moves up the tree. Open: the spread lies in the register tree itself
       (0.546 ns by estimate), after three attempts
     - runs/cts-07.rst, runs/full-06.rst
   * - C9
     - 12,775 tie cells at global route, one for each tied pin
     - Minor
     - Tied pins in one 20 um square share a tie cell, up to eight pins
       (5,627 tie cells where there were 14,184)
     - runs/full-05.rst, runs/full-06.rst
   * - C10
     - About 250 lines of the clock script never ran
     - Minor
     - Removed (runs/cts-06.rst keeps the trial)
     - flow/scripts/cts.tcl
   * - C11
     - The planned size rested on an early estimate
     - Minor
     - Size derived by class from the RTL's parameters (specification,
       section 10.1)
     - runs/size-02.rst
   * - C12
     - Clock-pin slew over 150 ps at the typical corner: 185.4 ps on a
       gated leaf across the bank column (full-06), then 154.88 ps at a
       register that the tree builder left on a branch net driving five leaf
       buffers over about 600 um (full-07)
     - Serious
     - Gated leaves split at the column (cts-08); registers on branch nets
       move to the nearest leaf below with room, 28 of them on full-07's
       placement (cts-09)
     - runs/cts-08.rst, runs/cts-09.rst, runs/full-08.rst
   * - C13
     - The repair after detailed routing read +0.051 ns on full-10's route
       and the route after it -0.130 ns. Its pin swaps leave the swapped
       pin outside its net's parasitics as read from the SPEF, so the repair
       reads that pin's wire as free: a round with 14 swaps, 5 of them on
       the worst path, read +0.082 ns and routed to -0.043 ns, and the same
       sizes without the swaps read -0.117 ns
     - Serious
     - A closure stage after the route repair (route_close) extracts the
       route in a process of its own, sizes without pin swaps, buffers or
       clones, and routes the changed nets again, until setup reads
       0.06 ns. The route repair's own swaps stay, since the closure
       rounds judge their result on the new route
     - runs/full-11.rst
   * - C14
     - With sizing alone the free count's path stayed at -0.092 ns: launch
       and capture clocks arrive within 0.03 ns of each other, but their
       paths part after 1.3 ns of tree, so the 5% derates cost 0.28 ns less
       0.13 ns of common-path credit, and no cell on the path can grow
     - Serious
     - The closure stage delays the capture clock of a failing register
       whose outputs keep 0.5 ns of setup slack after the delay (``clkskew_``
       cells between its leaf and its clock pin, sg13g2_buf_1 or a delay
       cell); four registers on full-11, the free count's bits 8 and 7
       among them
     - runs/full-11.rst
   * - C15
     - The incremental global route left two of a closure round's 13 new
       nets without a guide, and the detailed route without a wire; the
       finish stage's annotation check stopped on them
     - Serious
     - Every new net is touched (its pins taken off and put back) before
       the incremental global route, a net still without a wire after the
       detailed route is routed once more, and one left after that stops
       the stage
     - runs/full-11.rst
   * - C16
     - Two root buffers of output 1's gated entry clocks drove 16 tree
       buffers each against the fanout limit of 8; the split of wide leaves
       counted only register and macro sinks
     - Serious
     - The tree stage splits any tree net over eight loads of any kind
       (CTS_FANOUT_LIMIT) and reports every clock net over the limit
     - runs/full-15.rst, runs/full-16.rst
   * - C17
     - Slew 0.656 ns against 0.595 ns at the link SRAM's A_DIN[11], from an
       sg13g2_nand2_2 with no larger size, and 300.7 fF against 300 fF at a
       bank capture register that the flow's final report had under the
       limit
     - Serious
     - The repairs on the routed database read pins within 3% of a
       capacitance limit and 2% of a slew limit, and put a buffer beside a
       listed pin's driver where it has no larger size
     - runs/full-15.rst, runs/full-16.rst
   * - C18
     - Clock-pin slew of 217.5 ps against sign-off's 150 ps at the typical
       corner, at 5 pins, which no flow stage read
     - Serious
     - The closure rounds list register clock pins over 150 ps at the
       typical corner and size up their leaf drivers
     - runs/full-15.rst, runs/full-16.rst
   * - C19
     - reg_clk skew 0.394 ns after the register port gained a clock gate,
       and the SRAM clock advance of banks 1, 3, 5 and 7 at 0.21 to 0.68 ns
       against 0.45 +- 0.2 ns
     - Minor
     - The branches below reg_clk are balanced with delay buffers; each
       SRAM's buffer aims at its capture registers' mean arrival and is
       checked again after the gate passes (specification, section 9.3)
     - runs/full-15.rst, runs/full-16.rst
   * - C20
     - The route repair's two antenna rounds for 5 and 1 nets took 24 and
       23 minutes, each repeating pin access on the whole design
     - Minor
     - The route repair leaves its antenna nets to the closure rounds,
       which run while a net is over the antenna ratio
     - runs/full-15.rst, runs/full-16.rst
   * - C21
     - Revision 1 of full-16 read 150.31 ps against 150 ps at a command
       register's clock pin at the typical corner. Its leaf, 300 um from
       a buf_16, kept the base's wire shape for shape and had gained
       10.5 fF of coupling to one patch net routed alongside it. The ECO
       repair read neither clock pins nor electrical limits
     - Serious
     - The ECO repair reads signal pins over a limit or the closure's
       margins and mends them as the closure does, with their drivers
       opened whatever the scope. The tree stays frozen: a clock pin over
       150 ps at the typical corner has the patch nets that couple more
       than 2 fF to its leaf routed again, away from the gcells of the
       leaf's wire. The stage ends with a reading of its saved route
     - runs/full-16.rst, runs/full-17.rst


4. ECO findings
===============

Each fault found while the two ECO revisions were taken onto the routed
database is listed below with its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 26 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Revision 1's new cells, placed at the centre of their connections,
       strung the credit test over the 1 mm between scheduler 5 and its
       pacer in the smallest gates (-0.808 ns after the patch)
     - Serious
     - New cells start at the register that their cone feeds
     - runs/eco1-02.rst
   * - E2
     - Signals reused by value on 8,192 random patterns were not equal:
       sign-off's equivalence failed on the eight credit registers of
       revision 1
     - Critical
     - eco_patch.py proves every unchanged endpoint and every reuse by value
       (ABC dcec), and an undecided proof counts as a change
     - runs/eco1-03.rst, make eco-patch-bad
   * - E3
     - With the reuses proved, revision 1 needed 264 gates
     - Serious
     - The head-cell test reads the credit register, and a full bucket is
       the pacer's own clamp compare: 120 gates. At RATE 0 the bucket never
       counts as full (specification, section 13)
     - ``registers_pacing`` on revision 1, runs/eco1-04.rst
   * - E4
     - Revision 2 as first written (nine RESERVE bits, a read address of its
       own, a verdict in each writer) needed 589 gates and 9 flops
     - Serious
     - RESERVE in bits 28:24 of FREE_COUNT in units of eight cells, one
       compare in the register port, VALID cleared at the lookup: 59 gates
       and 5 flops
     - ``drops`` on revision 2, runs/eco2-02.rst
   * - E5
     - PRIORITY now passes two gates between the route SRAM's data pin and
       a register, where section 9.1 of the specification had none
     - Minor
     - About 0.32 ns of the 1.24 ns margin by estimate, checked by the
       revision's sign-off timing
     - runs/eco2-02.rst
   * - E6
     - Of equal old signals, the patch took the first in order, a net deep
       in the buffer manager's next free count (arrival 9.9 ns) for the
       free count itself
     - Serious
     - The signal with fewest gates behind it is reused
     - eco2-01 (stopped), runs/eco2-02.rst
   * - E7
     - repair_antennas stopped with a segmentation fault where the patch
       had removed a diode with its dead net
     - Serious
     - The start's diodes are renamed around the repair
     - eco2-01 (stopped), runs/eco2-02.rst
   * - E8
     - The reroute of revision 1 moved the base's free-count path from
       +0.026 ns to -0.014 ns, outside the patch's repair scope
     - Serious
     - Cells of failing paths and their nets' loads are opened to the
       repair. Sizing reached -0.005 ns, and buffering of those routed nets
       failed (RSZ-0075)
     - runs/eco1-04.rst
   * - E9
     - Revision 2's patch, derived against revision 1's final netlist, saw
       the scan outputs driven by the chains there and tied low in the
       revision's synthesis, and tied them low: every chain failed the scan
       shift check (eco2-03)
     - Critical
     - The scan outputs of the start's chain file keep the database's
       drivers; the new synthesis must tie them, or the patch stops
     - runs/eco2-04.rst, make eco-patch-bad
   * - E10
     - A second antenna round after the ECO's reroute stopped on DRT-1231 at
       a base diode's pin and lost the stage (eco1-04 trial), so revision 1
       kept two nets over the antenna ratio
     - Serious
     - A route that stops on DRT-1231 at a diode's pin starts again without
       that diode, after the fill is removed and placed again, and a round
       that still stops leaves the route before it. The earlier recoveries
       left the diode pin open (full-08's first revision 1) or placed fill
       over fill (eco1-05, eco2-05). With the fill removed first, revision
       1's round removed ANTENNA_23 and ended with 0 nets over the ratio;
       revision 2 needed no round. The cause is the router's design kept
       across the round in one session, not the placement: a router that
       reads the database anew finds the pin. Every route after the first
       now runs pin_access first (commit a8ecb66), and the removal stays as
       a fallback. In eco1-07 and in the release run full-09 the round
       routed clean and kept every base diode (runs/eco1-06.rst, section
       Diode access)
     - runs/eco1-06.rst, runs/eco2-06.rst, runs/eco1-07.rst,
       runs/full-09.rst
   * - E11
     - Revision 2's repair sized up a repair buffer of the base on a failing
       setup path of bank 6's select, and the legaliser moved it 18.7 um,
       outside the frozen check's except list (eco2-05)
     - Minor
     - A start cell that the repair sizes up without room in its row gets
       its master back and is held, and the repair runs again (at most three
       rounds); start cells that fit are held in legalisation. In eco2-06 the
       buffer was sized back in round 1, the repair closed at +0.006 ns, and
       no cell outside the patch moved. The cause upstream, the reroute's
       changes to base wires, is counted by eco-compare (E15). The held
       buffer leaves revision 2 a thin setup margin (+0.0058 ns in full-09)
     - runs/eco2-06.rst, runs/full-09.rst
   * - E12
     - ``make signoff`` ran up to three sign-off processes side by side with
       an ECO build, and the kernel's out-of-memory killer ended a sign-off
       run twice (eco2-05's first run, and revision 1 in a clean-checkout
       run of 422ca51)
     - Serious
     - The sign-off runs take turns, each beside its own checks, while the
       revisions are built; a killed run is named and fails its part.
       Measured in the release run full-09: one sign-off run up to 32.5 GB,
       an ECO build up to 9.7 GB, the machine's peak 41.4 GB in use, and
       6 h 31 min in all. Both the five hours and the 40 GB that were aimed at
       are missed, and on this machine the time goal needs two sign-off runs
       at once, which do not fit
     - runs/schedule-01.rst, runs/full-09.rst
   * - E13
     - Gate cloning named a top-level clock gate and its net after a module
       path, and the flow's SPEF left their '/' unescaped, so every session
       that read it on the database lost four nets' parasitics
       (STA-1648/1650), the own checks and views among them
     - Minor
     - The finish stage escapes such names, and each reader renames the two
       objects in memory; every read-back fails on a net with loads but
       without parasitics (handoff-bad shows it)
     - runs/spef-01.rst
   * - E14
     - The own layout-figures and clock-slew checks of each revision read
       the base's database and SPEF, because the base's FINAL_ODB and
       FINAL_SPEF reached the revision's sub-make through the environment
     - Serious
     - The revision's files are named on make's command line. Run again on
       eco1-06 and eco2-06 they measure the revisions (skew 0.455 ns slow,
       the base tree's listed miss)
     - runs/eco1-06.rst, runs/eco2-06.rst
   * - E15
     - The ECO's detailed routes change wires of base nets that the patch
       does not touch: 558 in revision 1 (315 of them clock nets) and 141 in
       revision 2 (44), so base paths move by up to 0.1 ns
     - Minor
     - eco-compare counts them, and the repair covers the paths they
       degrade (E8, E11). The router has no setting that holds a routed
       net. Held as special wires, every base wire stayed in place, but the
       patch then ended with 95 router errors at its cells' pins (hold-01),
       so the plain route stays and the count is reported, not bounded
     - runs/eco1-06.rst, runs/eco2-06.rst, runs/hold-01.rst
   * - E16
     - The pending list kept rows of misses that a later run no longer had,
       and sign-off fails such a stale row
     - Minor
     - Each row leaves the list in the commit whose run shows the item
       passing; the list now holds only the base's own skew row
     - runs/eco1-06.rst, runs/eco2-06.rst


5. Power-recovery findings
==========================

The plan's findings P1 to P7 and the review's V1 to V5 are listed below with
the fix and the run that covers each. Release 1.1 (run full-09) is the
starting point, and release 1.2 (run full-13, commit 82a4702) the
clean-checkout run that shows every row on the release commit.

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 26 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Where release 1.1's 136.41 mW goes was not recorded, so no change
       could be aimed at a share
     - Serious
     - power_breakdown.py sums sign-off's per-instance power by unit, class
       and clock role and checks it against report.json (0.0000%). The
       clock tree takes 49.0 mW, 24.1 of it in 951 ungated leaves, and
       workload_ns is 113563.734 on all three levels
     - runs/power-01.rst
   * - P2
     - Every branch and leaf buffer of the tree is a sg13g2_buf_16, chosen
       by the tree builder for six clock pins or fewer
     - Serious
     - Leaves of sg13g2_buf_4 (CTS_SINK_BUFFER). Screened at 35.07 mW of
       clock power against 49.65; on the candidate base full-10 sign-off
       reads 121.65 mW (clock 35.45). That base misses setup by 0.130 ns
       and reads 0.622 ns of skew, and three balancing versions did not
       move the skew's extremes, so skew stays a listed miss. The closure
       rounds of full-11 met setup on this tree; release 1.2 reads
       35.458 mW of clock power (release 1.1: 49.817) and 0.770 ns of
       skew at the slow corner
     - runs/cts-10.rst, runs/full-10.rst, runs/full-13.rst
   * - P3
     - Revision 2's worst path runs through two base hold cells, which
       serve bank 6's A_DIN[35] alone with +0.635 and +0.378 ns of hold
       slack at the fast corner; no full-09 hold cell has under 0.158 ns
     - Serious
     - A step of the repair after detailed routing removes hold cells
       whose path keeps the margin without them, one per endpoint per
       run, those on the paths of least setup slack first. On full-09's
       route it removed 552 of 2,523 with the final slack unchanged
       (+0.088 ns, hold +0.009) in the first order (spare hold slack),
       which left the two cells on revision 2's path. In the flow since
       full-11, in setup order: 677 removed, hold55608 and hold55609 among
       them, 2,429 hold cells in the end against 2,523
     - runs/hold-02.rst, runs/hold-03.rst, runs/full-11.rst
   * - P4
     - 14,980 repair buffers, 14% of the cells, inserted for unknown reasons
     - Minor
     - buffer_origins.py gives stage and reason: 11,219 come from the
       placer's design repair, mostly for the fanout limit. Undoing them
       left 13,848 to the design repair on the legal placement and a
       placement 1.9 ns slower, so they stay. No downsizing by slack was
       done, since the revisions start from the base's margins (V1)
     - runs/power-01.rst, runs/place-04.rst
   * - P5
     - size_classes.py and eco-compare counted clock cells differently
       (5,866 against 6,199)
     - Minor
     - One classification, scripts/clock_roles.tcl, serves both (5,895 tree
       cells, 6,209 clock cells with gates and dummy loads on full-09)
     - runs/power-01.rst
   * - P6
     - The ECO routes rewire base nets that their patch does not touch,
       and a rebuilt base must not raise the count
     - Minor
     - eco-compare reports the count on every base. On the candidate
       full-11 it fell: 245 start nets rerouted by revision 1 (85 clock
       nets) against 601 (356), and 104 by revision 2 (22 clock) against
       193 (95). Release 1.2: 244 (85) and 116 (24)
     - runs/full-11.rst, runs/full-13.rst
   * - P7
     - handoff-bad named net48752 of the 1.1 base, which a rebuilt base
       numbers differently
     - Minor
     - spef_bad.py takes the first register output with two loads from the
       SPEF itself; on full-09's SPEF the read-back fails on that net alone,
       and on release 1.2's base it took bank_data[100], with the same
       failure
     - commit e52a9ab (handoff-bad), runs/full-13.rst
   * - V1
     - A base cut to the setup target leaves revision 2 negative, since its
       reroute takes bank 6's data-in path down by about 0.39 ns
     - Serious
     - The recovery changes the tree and the hold cells, not the data
       paths' sizing, and the setup target is judged on both revisions
       built and signed off on the candidate before the release run. On
       full-11: +0.106, +0.080 and +0.101 ns (release 1.1: +0.090, +0.085,
       +0.006). Release 1.2, whose base is full-12's byte for byte:
       +0.106, +0.080 and +0.101 ns
     - runs/full-11.rst, runs/full-13.rst
   * - V2
     - The lock holds tb/ and the limits, not the workload's plusargs, the
       [power] tables or the revisions' bench patches
     - Serious
     - design.json, the three [power] tables and eco/eco1-bench.patch and
       eco2-bench.patch are unchanged since 9e33fcd, and workload_ns is
       recorded for each level of release 1.1 (113563.734 ns); release
       1.2 reads the same on every level
     - runs/power-01.rst, runs/full-10.rst, runs/full-13.rst
   * - V3
     - The revisions' power bar was undefined
     - Minor
     - 10% below each level's release 1.1 figure: 122.77, 122.84 and
       122.92 mW. On full-11 sign-off reads 121.585, 121.656 and
       121.734 mW, and in release 1.2 121.584, 121.654 and 121.730 mW
     - runs/full-11.rst, runs/full-13.rst
   * - V4
     - A leaf floor of 16,832/7 would leave ungated leaves without the free
       sink that late ECO flops need
     - Serious
     - The leaf rule stays at six sinks. The moves after the tree builder
       now keep six loads at most on any net that drives registers (19
       leaves of full-09 had seven), and registers that find no room get
       a leaf of their own; the candidate has no ungated leaf with seven
     - runs/cts-10.rst, runs/full-10.rst
   * - V5
     - Ideas could not be judged before a routed sign-off, and the
       revisions first met the new base in the release run
     - Serious
     - make power-screen reads a tree database's power with the workload
       simulated on its own netlist (135.64 mW on full-09's tree against
       136.41 at sign-off), and the candidate's revisions are built and
       signed off before the release run
     - runs/cts-10.rst, runs/full-11.rst (both revisions built and
       signed off on the candidate before the release run full-13)

