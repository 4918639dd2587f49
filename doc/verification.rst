=====================================
Multicast Distributor Verification
=====================================


1. Testbench and model
======================

The block is verified at its ports by one self-checking testbench, ``mcd_tb``,
and a frame-level reference model, ``mcd_model``. The testbench drives the four
receive lanes from per-lane word queues with random gaps, drives tx_ready of
each output in one of several patterns (high, low, random, one low cycle in 16,
or short drops inside cells) and acts as the register host. The host drives and
samples on the falling edge of reg_clk. clk runs at 7.30 ns and reg_clk at
40 ns, with a phase between them that depends on the seed. Word 1 of every frame
carries its lane and a serial number, so every frame differs.

The model follows the routes as written through the register port and decides,
for every frame received, whether it is dropped, counted or sent and to which
outputs. A frame that meets a route write is allowed either the old or the new
route, never a mix. At each output the model checks every word against the
frames that may come next, in lane order, and checks the framing flags. It
also checks the following:

- tx_valid, tx_data, tx_sof and tx_eof hold while tx_ready is low.
- tx_valid falls inside a frame only at a cell boundary of a paced output or
  after tx_ready was low.
- rx_ready and tx_valid are low while rst_n is low.
- The first word of a frame at an idle, unpaced output comes at most 12 cycles
  after its last word entered (*Multicast Distributor Specification*, section
  7.1).
- Frames that completed earlier, or in the same cycle on a lower lane, leave
  first (where a run asks for it).

The testbench itself checks the register port and the crossing bus. reg_ack
and reg_rdata must be low while reg_rst_n is low, reg_rdata must be zero
whenever reg_ack is low and during a write's acknowledge, and reg_ack must not
rise before the sixth reg_clk edge after reg_rst_n rises. Every access of every
run that starts and ends outside both resets must be acknowledged at the latest
at the seventh reg_clk edge after the edge that first samples reg_req
(*Multicast Distributor Ports and Registers*, section 6.1). xbus_out must equal
xbus_in of two cycles earlier throughout.

The register port's RTL holds one assertion: the held write flag, address and
write data must be the same at the clk edge at which the core captures the
command as at the edge before, when the request arrived. The synthesis drops
it with its three shadow registers.

Every run starts with both resets held for the minimum length of 160 ns from
the power-up state. At its end, every complete frame must have reached exactly
the outputs of its route, the sixteen status counters must match the model and
FREE_COUNT must read 248.


2. Runs
=======

The twelve runs and what each checks are listed below. All twelve pass on the
RTL in sign-off's bench check.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Run
     - Seed
     - Checks
   * - ``workload``
     - none
     - One input to all eight outputs, then four inputs each to two outputs,
       512-word frames. The slowest port must move a cell every 16 cycles
   * - ``latency``
     - none
     - Single frames of 7, 17 and 100 words at every slot alignment, four lanes
       ending seven-word frames in one cycle, and frames ending 1 to 6 cycles
       after a 17-word frame left the same output. Register accesses are
       pending throughout. Then 96 route reads, each beside seven-word frames
       that all four lanes start among runts 12 to 17 cycles after the read's
       request, so that the slot the read takes holds the lookup of one of
       them. The run fails if no seventh word was ever held back
   * - ``random``
     - 3
     - Four lanes of mixed lengths from runts to over-length frames, stray
       words, unknown routes and input gaps, with random tx_ready, route
       rewrites every 150 to 500 cycles and two paced outputs
   * - ``reset_core``
     - 5
     - Core reset alone in mid-traffic during a PACE write, then an access at
       once, then swept over every core cycle of a register write. Allowed
       register values afterwards, traffic after the last reset
   * - ``reset_port``
     - 7
     - Register-port reset alone in mid-traffic during a read, with no access
       followed by an access at once, and swept over a write and over a route
       read. No delivery may be lost. Then a reset at each of eight core
       cycles after a PACE[1] write is sampled, one of which falls between the
       request's arrival and the command capture. PACE[1] must then read its
       old or exactly its new value, and the routes must be unchanged. Then
       seven PACE[1] accesses whose reg_req is held high through the
       release, raised during the reset or up to 8 core cycles before it.
       Each must be acknowledged from the sixth to the tenth reg_clk edge
       after the release, a read must return the register, and PACE[1] must
       then hold exactly the host's data
   * - ``reset_both``
     - 11
     - Both resets together during a route write in mid-traffic, then swept
       over a register write, then traffic
   * - ``stale_link``
     - none
     - Four lanes ending 17-word frames in one cycle at all 16 alignments, and
       a 17-word frame followed directly by another on one lane. Lane order is
       checked. Then, on each lane w at all 16 alignments, a 17-word frame
       followed directly by a seven-word frame to an idle output, while two
       other lanes keep outputs 2w and 2w + 1 busy with 300-word frames
   * - ``tx_stall``
     - 13
     - tx_ready low for 1 to 4 cycles inside cells on every output, then one
       cell per 20 cycles with tx_ready low one cycle in 16, during which
       rx_ready must stay high
   * - ``full_queue``
     - none
     - One output's queue filled while its tx_ready is low. A frame to it and
       to an idle output must reach the idle output within 12 cycles, and the
       sending lane must then take no word. Four rounds on different outputs.
       Then lane 0 oversubscribes output 6 with seven-word frames back to back,
       and lane 1 must deliver one 20-word frame to output 6 and eight to the
       idle output 3 within 5,000 cycles
   * - ``drops``
     - 17
     - Runts of 1 to 6 words, invalid entries, empty masks, tag mismatches,
       stray words, 535-word and longer frames, and rx_sof inside a frame, with
       their counters. Then 320 runts at line rate with rx_ready held high,
       then traffic. Then route accesses behind runts back to back at line
       rate: a write of ROUTE[12] behind two-word frames on lane 0 at each of
       the 16 slot alignments, behind four-word frames at 8 and behind two
       lanes of two-word frames at 4, and a read behind all four lanes of two-,
       three- and four-word frames. Each must meet the acknowledge bound, and a
       frame afterwards must take the new route
   * - ``buffer_full``
     - 19
     - All outputs stopped until all four lanes stall, where FREE_COUNT must
       read 0. The buffer must then drain. Then outputs 1 to 7 stopped until
       lanes 1 to 3 stall, a 33-word frame and a 10-word frame on lane 0 to
       output 0, and a write of ROUTE[50] that must meet the acknowledge bound
       while the lanes wait for cells. Then, in two rounds, a full buffer with
       every stock full and a 33-word frame on each lane whose last word waits
       for a cell, with the first word of a frame to four outputs behind it.
       The masks of the two rounds are complements
   * - ``registers_pacing``
     - 23
     - Read-back of route and PACE fields, reserved, read-only and unmapped
       addresses, route writes racing lookups of the same entry, and every
       pacer against its token bucket and rate, including the refill after a
       PACE write


3. Figures
==========

The performance figures measured by the runs above are given below. All three
equal their limits with no margin.

===================================  ==========  ============  ================
Figure                               Measured    Limit         Run
===================================  ==========  ============  ================
Cycles per cell, slowest port        16          16            ``workload``
First-word latency                   12 cycles   12 cycles     ``latency``
First-word latency, readers busy     12 cycles   12 cycles     ``stale_link``
===================================  ==========  ============  ================


4. Mutants
==========

The figures of this section and the next come from ``signoff run
signoff/mcd.toml --only design,bench,mutants,coverage -j 6`` on commit
8646fd3, in which every run passes.

Sign-off's default draw of mutants catches 26 of 30 overall (87%, bar 26) and
19 of 20 in control logic (95%, bar 14). The five survivors are listed below.
None of them changes anything that can be seen at the ports. The draw also
places two mutants in the route logic of the writers (the seventh-word hold
and a bit of the next-frame route's mask), which the last parts of
``latency`` and ``buffer_full`` catch.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Location
     - Mutation
     - Reason it is not caught
   * - rtl/tx_scheduler.v:298
     - release_write[1] stuck at 0 for release_entry0
     - Needs three cells in a reader's release list, which never holds more
       than two
   * - rtl/pacer.v:30
     - A bit of the constant in the clamp ``spent_over ? limit : spent``
       inverted
     - spent_over is never true. The credit never exceeds the bucket, and a
       PACE write reloads the credit at the edge after its fields change
   * - rtl/sync_cell.v:16
     - u_request_sync.stage2 without reset
     - stage1 clears at reset, and the first core edge inside the minimum
       reset copies that 0 into stage2. Everything that reads the request is
       held in reset meanwhile
   * - rtl/pacer.v:28
     - spent[22] inverted
     - A paced start needs at least one cell of credit, so spent is never
       negative
   * - rtl/tx_scheduler.v:296
     - release_push stuck at 1 for release_entry3
     - Needs four cells in a reader's release list, which never holds more
       than two

A reader's release list never holds more than two cells because its cells end
at least 2 cycles apart, any three of them span at least 16 cycles, and its
release slot comes every 8 cycles (*Multicast Distributor Specification*,
section 5.1).


5. Coverage
===========

The twelve runs reach 100% of lines (671 of 671) and 99.7% of branches (327
of 328), against bars of 90%, with the two exclusions below taken out. The
port-reset sweep over a route read in ``reset_port`` reaches the case in which
the request falls while the register port waits for the route SRAM. The one
branch not reached is the case in which a first word that takes its
next-frame route moves in the cycle in which that route's lookup result
arrives (rtl/rx_writer.v, ``next_result ? ROUTE_HAVE : next_state``). It can
be reached, and no run times a move to that cycle. The two excluded branches
cannot be reached in function mode, for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Branch
     - Reason
   * - rtl/reset_sync.v:27, test_mode arm
     - test_mode is held at 0 in function mode. The bypass from the pin
       serves only scan shift
   * - rtl/rx_writer.v:413, else arm of ``if (stock_count == 2'd1)``
     - A grant needs a stock below two and a pop needs at least one, so a pop
       and a grant in one cycle always meet a stock of one. The three lines of
       this arm are the lines not reached


6. Link entries with busy readers
=================================

With readers 2w and 2w + 1 busy on long frames, a seven-word frame that
followed a 17-word frame directly on lane w reached its idle output 17 to 19
cycles after its last word, where the limit is 12 cycles (*Multicast
Distributor Specification*, section 7.1). In the busy-reader part of
``stale_link``, 12 of the 64 pairs missed the bound, on all four lanes. Two of
the lines from the run are shown below.

::

   ERROR cycle 13910: output 4: first word 18 cycles after the last word in, limit 12, frame 301 (lane 0, 7 words, rx cycles 13879 to 13886)
   ERROR cycle 16153: output 7: first word 19 cycles after the last word in, limit 12, frame 347 (lane 1, 7 words, rx cycles 16120 to 16128)

The last word of the 17-word frame starts a cell. It set the link entry of the
cell that it ended and, because it also ended the frame, the entry of its own
one-word cell, so both link entries of the writer were pending. The busy readers
held two of writer w's four phases, and the second entry waited up to 16 cycles
for a link-bank slot. The seven-word frame is admitted at its seventh word,
which is also its last. That word would set the link entry of the frame's only
cell, so the writer held it until the entry of its cell parity was written. A
trace of lane 0 shows the word held for ten cycles, until the second entry was
written.

No reader reads the link entry of a frame's last cell, so the writer no longer
sets it. A link entry is now set only by a cell-starting word inside a frame,
at most one is pending, and a frame's last word never waits for the link bank
(*Multicast Distributor Specification*, sections 4.4 and 7.1). The entries that
are still written hold the same words as before. The writer loses the
last-cell entry, its byte count and the two link terms of its move decision,
so the paths through the move decision to move_ready and the offer only get
shorter.

The cell counts below come from Yosys with the slow-corner Liberty and the
SRAMs as black boxes, run with the same script on the writer before and after
the change.

========================================  ==========  ==========
Figure                                    Before      After
========================================  ==========  ==========
Pairs over the bound in ``stale_link``    12 of 64    0 of 64
First-word latency, readers busy          19 cycles   12 cycles
Cells                                     53,844      53,212
Flip-flops                                16,306      16,266
========================================  ==========  ==========

The latency after the change is the largest that the model recorded in the
busy-reader part. The other eleven runs record the same largest first-word
latency as before. The flow has not been run on the changed writer, so its
placed timing is not checked yet.


7. Not yet run
==============

The following is not run yet:

- Wrap of the 16-bit status counters, which no run drives to 65,536 events.
- The bound on a gap after a skipped read (32 cycles after a cycle with
  tx_ready low). The model excuses a gap inside a frame only within 32
  cycles of a cycle with tx_ready low, but no run of the base or of either
  revision makes such a gap, so the bound is never exercised. The model also
  takes the last low cycle at the gap's end, not at its start, and does not
  bound the gap's length.
- The bound on an owed frame (four frames taken from the queue) as a check
  on every frame. Only the oversubscribed output of ``full_queue`` tests it.
- A held write flag, address or data that follows reg_rst_n is caught only
  by the register port's assertion, which the mutant check does not read.
  At the ports, the second execution of a request held through the reset
  hides a torn first one.
- Gate-level simulation and equivalence of the two revisions' netlists, which
  wait for their layouts.

Gate-level simulation of the base netlists is sign-off's gatesim check, and
the scan shift through every chain is the project's check-scan-shift.


8. Revisions 1 and 2
====================

8.1 Benches
-----------

Each revision is verified by the base testbench and model with the changes in
``eco/eco1-bench.patch`` and ``eco/eco2-bench.patch``, applied after the
revision's RTL patch by ``make eco1-source`` and ``make eco2-source``. The
revision 2 bench contains the revision 1 changes. Both benches keep the twelve
runs of section 2 under the same names and seeds, and the new cases are added
to existing runs, so every base case still runs on each revision.

The model changes as follows in revision 1 (*Multicast Distributor
Specification*, section 13, and *Multicast Distributor Ports and Registers*,
section 5).

- tx_valid may fall inside a frame only after tx_ready was low. A paced frame
  that pauses at a cell boundary fails in every run.
- The model follows the token bucket of each paced output in port time. Every
  cell debits one cell of credit at its first word, the head cell included,
  and the credit is clamped at max(DEPTH, 1) in every cycle.
- Only the head cell is checked. It must find at least 65536 x min(cells,
  max(DEPTH, 1)) of credit. The frame must also start within 19 cycles of the
  later of two events, its credit being there and the frame being ready (12
  cycles after its last word, or one cycle after the previous frame left). The
  19 cycles are one round of the held phase and the three cycles from a bank-0
  read to its word at the port (section 7.1 of the specification).
- The credit is kept as an upper and a lower bound. Both are exact while
  tx_ready stays high. An output that sees tx_ready low is no longer followed
  until a PACE write, and the write restores it only if tx_valid has been low
  since, because a reader that ran ahead during a stall stays ahead until its
  transmit buffer empties. A PACE write opens both bounds from the request
  until 6 cycles after the acknowledge, because the bench cannot see the cycle
  in which the credit is reloaded. Cells that start meanwhile count against
  the lower bound only.
- ``check_pacer`` holds the frames that start within n cycles to max(DEPTH, 1)
  + 33 + n x RATE / 65536 cells (*Multicast Distributor Ports and Registers*,
  section 5).

A debit of one cell at each cell and a debit of the whole frame at its head
give the same credit at every frame start, as long as a frame's cells start 16
cycles apart and the credit is not reloaded inside the frame. Either the
credit falls through the frame and is never clamped, or it rises and is
clamped at the same value at the frame's end. Only a PACE write or a stall
inside a frame tells the two rules apart, so the revision 1 cases include
both.

The per-cell bucket was checked on the base RTL with the base rule in place of
the head-cell rule (one cell of credit at every cell). In ``registers_pacing``
it passed 812 cell starts, and it failed once every start was asked for one
cycle more of credit.

The revision 1 bench also checks that reg_ack and reg_rdata are low at every
reg_clk edge after the first one at which rst_n is low (*Multicast Distributor
Ports and Registers*, section 7). The base bench only checks that reg_ack does
not rise late in a core reset, so an acknowledge that stays high into the
reset went unseen.

The model changes as follows in revision 2 (*Multicast Distributor
Specification*, section 14).

- The free count seen by a frame's lookup is bounded from the frames that hold
  cells. The lookup lies between the frame's first word and its admission, so
  the bounds cover the cycles from one before the first word to four after the
  seventh word, when the model decides. A head cell counts from its admission
  and any later cell from its first word, and a cell is surely counted 8
  cycles later. A cell may already be released once every destination port is
  within 24 words of the cell's last word, because a reader runs at most 22
  words ahead of its port. A cell is surely released 24 cycles after its last
  word left every destination.
- A frame without PRIORITY is dropped when the upper bound is below 8 x
  RESERVE and admitted when the lower bound is at least 8 x RESERVE. In
  between, either outcome is allowed, as for a frame that meets a route write.
  While a RESERVE write is outstanding, either value is allowed. A frame
  dropped under the reserve reaches no output and is counted in NOROUTE_COUNT
  of its lane.
- A FREE_COUNT read taken while nothing moves fixes the cells held so far, and
  the bench then counts only later frames. This makes the free count exact in
  the cases at the reserve.
- Every FREE_COUNT read must show the model's RESERVE in bits [28:24] and 0 in
  the other bits above the free count. The bench writes RESERVE with random
  values in the other bits of the word.

The free-count bounds were checked on the base RTL with RESERVE at 0. In
traffic at 85% tx_ready, 300 FREE_COUNT reads all fell within the bounds that
the model held over each read's access.

8.2 Cases
---------

The new cases and the runs that cover them are listed below. Each is written
from the specification. Every new check fails on the base RTL or on the RTL of
revision 1 before its amendment, except the reg_ack check, the idle-output
case and the RATE 0 case, which fail on the inputs named in section 8.4.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 48

   * - Case
     - Revision
     - Run
     - Check
   * - No pause inside a paced frame
     - 1, 2
     - every run
     - tx_valid falls inside a frame only after tx_ready was low
   * - Head cell against the bucket
     - 1, 2
     - every run
     - Each head cell that the model follows finds min(cells, max(DEPTH, 1))
       cells of credit after the per-cell debits before it, and starts within
       19 cycles of its credit and its frame
   * - Frame of more cells than the bucket (R6)
     - 1, 2
     - ``registers_pacing``
     - Two 535-word frames at DEPTH 0 and RATE 0x0400 start 2,176 to 2,192
       cycles apart. The credit never reaches the clamp between them, so the
       34 cells are repaid at RATE from a full bucket. Frames of 13 cells
       start at DEPTH 4
   * - Back-to-back frames at several rates
     - 1, 2
     - ``registers_pacing``
     - Six outputs at RATE 0x0155 to 0x1000 and DEPTH 0 to 63, with frames
       of 3 to 34 cells. Every start is checked against the bucket
   * - Rate written while a frame waits for credit
     - 1, 2
     - ``registers_pacing``
     - The waiting frame does not start before the write and starts within 25
       cycles of the acknowledge. The next frames start 512 to 528 cycles apart
       at the new rate
   * - PACE written inside a frame
     - 1, 2
     - ``registers_pacing``
     - A 535-word frame at DEPTH 2 and RATE 0x0400 meets a PACE write at word
       160. The cells that reach the port more than 6 cycles after the
       acknowledge are debited from the reloaded credit, so the next frame
       starts no earlier than the request plus their repayment
   * - Stall inside a frame
     - 1, 2
     - ``registers_pacing``
     - A 535-word frame at DEPTH 2 and RATE 0x0800 is stalled for 600 cycles
       at word 160, which clamps the credit. The cells beyond the 22 words
       that the reader may have run ahead are debited after the stall, so the
       next frame starts no earlier than the stall's end plus their repayment
   * - Small frame at an idle output
     - 1, 2
     - ``registers_pacing``
     - At DEPTH 8 and RATE 0x0100, a 2-cell frame arrives at an idle output
       with about 3 cells of credit and must start within 31 cycles of its
       last word, without waiting for a full bucket
   * - Frame larger than the bucket at RATE 0
     - 1, 2
     - ``registers_pacing``
     - At DEPTH 2 and RATE 0, a 7-cell frame does not start within 1,000
       cycles of the write, because the bucket never counts as full. It
       starts within 200 cycles of a PACE write with RATE 0x0800
   * - Bound at the port
     - 1, 2
     - ``registers_pacing``
     - Every paced output of the pacing cases, against the bound of
       *Multicast Distributor Ports and Registers*, section 5
   * - reg_ack low in a core reset
     - 1, 2
     - ``reset_core``, ``reset_both``
     - reg_ack and reg_rdata are low from the second reg_clk edge of a core
       reset on, including resets that meet a high acknowledge
   * - RESERVE in the earlier revisions
     - base, 1
     - ``registers_pacing``
     - RESERVE reads 0 after a write. In revision 1, frames without PRIORITY
       pass with 0x1FF written
   * - RESERVE read-back
     - 2
     - ``registers_pacing``, ``reset_core``
     - FREE_COUNT writes of 0xFFFFFFFF, 0x0A000000, 0xF5FFFFFF and 0xE0FFFFFF
       read back RESERVE in bits [28:24] beside a free count of 248. A write
       to 0x049 reads 0 and leaves RESERVE as it was. RESERVE = 31 reads
       back, and reads 0 after a core reset. The pacing cases run with
       RESERVE at 0 and 0x1FF written to 0x049
   * - Crossing between frames
     - 2
     - ``drops``
     - Five 535-word frames to a stalled output under RESERVE = 19 (152
       cells). Three are admitted and two dropped, and FREE_COUNT must match
       the model
   * - At the reserve
     - 2
     - ``drops``
     - With FREE_COUNT at F and nothing moving, a frame without PRIORITY is
       admitted at RESERVE = F / 8, rounded down. At one unit more, frames
       without PRIORITY are dropped (single, multicast and over-length) with
       rx_ready held high. Single and multicast priority frames are admitted,
       and FREE_COUNT reads F again, so the dropped frames cost no cell
   * - Crossing inside a frame (R11)
     - 2
     - ``drops``
     - Two frames are admitted about 20 cells above the reserve and finish
       whole below it. A later frame without PRIORITY is dropped with rx_ready
       held high, and a priority frame is admitted
   * - Free count back above the reserve
     - 2
     - ``drops``
     - Once the outputs drain, FREE_COUNT reads 248 and a frame without
       PRIORITY is admitted
   * - Reserve written in traffic
     - 2
     - ``drops``
     - RESERVE is set to 22, 31, 29, 0, 31, 15 and 0 units during random
       traffic over routes with and without PRIORITY. At least one frame must
       be dropped, the counters must match and FREE_COUNT must end at 248

Apart from the traffic part, each case in ``drops`` also requires the model to
have decided every frame one way, with none left to either outcome, so that the
case cannot pass without being tested. The pacing cases fail when fewer than
20 head cells could be checked against the bucket.

8.3 Results
-----------

The figures below come from the sign-off runs of release 1.3 (run full-19),
whose design, bench, mutants and coverage checks ran on the sources of
``make eco1-source`` and ``make eco2-source``. Every run passes on every
level.

======================================  ===========  ===========  ===========
Figure                                  Base         Revision 1   Revision 2
======================================  ===========  ===========  ===========
Cycles per cell, slowest port           16           16           16
First-word latency                      12 cycles    12 cycles    12 cycles
Mutants caught, all (bar 26 of 30)      26 of 30     27 of 30     27 of 30
Mutants caught, control (bar 14 of 20)  19 of 20     19 of 20     19 of 20
Lines covered                           671 of 671   671 of 671   676 of 676
Branches covered                        327 of 328   327 of 328   330 of 331
Bench time, twelve runs                 8.3 s        5.3 s        6.1 s
======================================  ===========  ===========  ===========

The bench figures come from ``workload`` and ``latency``, and the bench time
is sign-off's rtl_simulation_s. Lines and branches exclude the two points of
section 5 on every level, and the branch not covered is the one of section 5
on each.

The pacing cases of ``registers_pacing`` gave the results below.

==============================================  ============  ============
Result                                          Revision 1    Revision 2
==============================================  ============  ============
Head cells checked against the bucket           54            54
Cells debited by the model                      828           828
Latest start after its credit (limit 19)        16 cycles     16 cycles
PACE inside a frame, start after repayment      95 cycles     93 cycles
Stall inside a frame, start after repayment     41 cycles     41 cycles
Small frame at an idle output (limit 31)        9 cycles      9 cycles
==============================================  ============  ============

In ``drops`` of revision 2, the model decided 7 admissions and 6 drops in the
cases at the reserve. In the traffic part it decided 54 admissions and 18 drops,
and left 4 frames to either outcome.

Line numbers below are those of the patched sources. Sign-off's default draw
leaves the same four survivors in both revisions. Three are the base
revision's survivors of section 4 (rtl/tx_scheduler.v:298 and :296 and
rtl/sync_cell.v:16). The fourth, rtl/pacer.v:34, inverts a bit of the constant
in ``spent_over ? limit : spent`` and is the base revision's survivor at
rtl/pacer.v:30. A start always debits a cell from a credit no higher than the
bucket, so spent_over is never true. The draw also inverts spent[22]
(rtl/pacer.v:32), the base revision's survivor at rtl/pacer.v:28, and
``registers_pacing`` now catches it, because a frame larger than its credit
takes the credit below zero.

The reg_ack check was seen to fail in ``reset_core`` on a mutant that keeps
the acknowledge register out of the core reset (``acknowledge_rst_n`` in
rtl/reg_port.v). Sign-off
placed it with ``--seed 2`` on the revision 2 sources before the amendment of
revision 1. That draw was not repeated on the amended sources. Neither draw
places a mutant on the reserve logic of revision 2, so the two mutants of
section 8.4 were made by hand.

8.4 Checks seen to fail
-----------------------

Both revision benches were built with Verilator 5.046 against the base RTL and
against the RTL of revision 1 before its amendment, which debits a frame's
whole cell count at its head cell. The runs that fail are listed below, and
the other runs pass.

=====================================  ==============================================
RTL                                    Failing runs
=====================================  ==============================================
Base, revision 1 bench                 ``random``, ``registers_pacing``
Base, revision 2 bench                 ``random``, ``registers_pacing``,
                                       ``reset_core``, ``drops``
Whole-frame debit, revision 1 bench    ``registers_pacing`` (3 errors)
Whole-frame debit, revision 2 bench    ``registers_pacing`` (3 errors)
=====================================  ==============================================

On the base RTL, paced frames pause at cell boundaries and head cells start on
one cell of credit. Some of the lines are shown below.

::

   ERROR cycle 11649: output 5 word 160: tx_valid fell for 16 cycles inside a paced frame with no stall to explain it
   ERROR cycle 9503: output 2: frame 286 (lane 0, 256 words, rx cycles 9159 to 9414) started on at most 1.125 cells of credit, it needs 4
   ERROR cycle 23602: register 048 read 000000f8, expected 1f0000f8
   ERROR cycle 14713: FREE_COUNT read 79, the frames held leave 146 to 147
   ERROR cycle 15020: output 0: frame starting 55514a31, no frame is due here

The first line is from ``random`` and the second from ``registers_pacing``.
The register line is from ``reset_core``, where RESERVE = 31 is not read
back. The last two are from ``drops``, where the base RTL admitted the five
frames that should have met the reserve of 152 cells, along with the frames
that it should have dropped. These four base runs were repeated with the
revision 2 bench that reads RESERVE back, and the other eight were not.

With the whole-frame debit, only the PACE write and the stall inside a frame
fail, as section 8.1 leads to expect. The lines from revision 1 follow.

::

   ERROR cycle 20379: output 7: frame started at cycle 20379 after a PACE write inside the frame before, its predecessor's last 22 cells are repaid at 21405
   ERROR cycle 20380: output 7: frame 331 (lane 0, 100 words, rx cycles 19827 to 19926) started on at most -14.500 cells of credit, it needs 2
   ERROR cycle 22251: output 7: frame started at cycle 22251 after a 600-cycle stall inside the frame before, its predecessor's last 22 cells are repaid at 22578

The RATE 0 case was run only on the revision 1 RTL that preceded the present
pacer test, which counted a bucket at exactly its depth as full even at RATE 0,
and fails there. That build (Verilator 5.046, the kit's SRAM
models) gave the following line in ``registers_pacing``.

::

   ERROR cycle 25566: output 5: a 7-cell frame started at RATE 0 on 2 cells of credit

The idle-output case passes on every RTL above, since none of them waits for
a full bucket. It was seen to fail on the amended revision 1 with the 2-cell
frame made 200 words long, a frame that must wait for a full bucket.

::

   ERROR cycle 25803: output 7: a 2-cell frame with credit for it started 1191 cycles after its last word in, limit 31

The revision 2 bench was also built against the four RTL versions below, with
revision 1 amended. Each was run in ``registers_pacing``, ``reset_core`` and
``drops``, or in ``drops`` alone where the change touches only admission. The
last two rows are mutants of revision 2 made by hand. Every run listed fails.

=====================================  ==============================================
RTL                                    Failing runs (errors)
=====================================  ==============================================
Revision 1                             ``registers_pacing`` (4), ``reset_core`` (1),
                                       ``drops`` (60)
RESERVE write-only at 0x049            ``registers_pacing`` (71), ``reset_core`` (1),
                                       ``drops`` (60)
PRIORITY left out of the VALID gate    ``drops`` (52)
Reserve met from 8 x RESERVE + 8       ``drops`` (51)
=====================================  ==============================================

Revision 1 and the write-only RESERVE fail the read-back first, and in
``drops`` they admit the frames that the reserve should drop. A few lines
follow.

::

   ERROR cycle 3246: register 048 read 000000f8, expected 1f0000f8
   ERROR cycle 14713: FREE_COUNT read 0000004f, RESERVE is 19

Without PRIORITY in the gate, the priority frames at the reserve are dropped
and never reach their outputs. With the strict compare, the frame that meets
RESERVE = F / 8 exactly is dropped. Both then fail to drain, and the free
count no longer matches the model.

::

   ERROR cycle 23726: traffic to the running outputs did not drain
   ERROR cycle 39628: FREE_COUNT read 147, the frames held leave 143 to 145

8.5 Not run
-----------

The following is not run yet on the revisions:

- Gate-level simulation of either revision's netlist.
- A mutant of sign-off's draw on the reserve logic of revision 2. The two
  hand-made mutants of section 8.4 stand in for it.
- Timing of the PRIORITY path of revision 2 from the route macro's pin
  through two gates to the VALID return register, which awaits the
  revision's layout (*Multicast Distributor Specification*, section 14).
- A write of ones to bits [28:24] of FREE_COUNT in the base and revision 1
  benches. Those benches check that the bits read 0, but never set them.
- Sign-off's draw with ``--seed 2`` on the amended sources.
- A head-cell check on an output that saw tx_ready low since its last PACE
  write. Such starts are checked only against the bound at the port and, in
  the stall case, against the repayment after the stall.
