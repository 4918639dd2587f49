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
rise before the sixth reg_clk edge after reg_rst_n rises. xbus_out must equal
xbus_in of two cycles earlier throughout.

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
       pending throughout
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
       read. No delivery may be lost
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
       sending lane must then take no word. Four rounds on different outputs
   * - ``drops``
     - 17
     - Runts of 1 to 6 words, invalid entries, empty masks, tag mismatches,
       stray words, 535-word and longer frames, and rx_sof inside a frame, with
       their counters. Then 320 runts at line rate with rx_ready held high,
       then traffic
   * - ``buffer_full``
     - 19
     - All outputs stopped until all four lanes stall, where FREE_COUNT must
       read 0. The buffer must then drain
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
signoff/mcd.toml --only lock,design,bench,mutants,coverage -j 4`` on the RTL
with the writer change of section 6, in which every run passes.

Sign-off's default draw of mutants catches 26 of 30 overall (87%, bar 26) and
19 of 20 in control logic (95%, bar 14). The five survivors are listed below.
None of them changes anything that can be seen at the ports.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Location
     - Mutation
     - Reason it is not caught
   * - rtl/tx_scheduler.v:296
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
   * - rtl/tx_scheduler.v:294
     - release_push stuck at 1 for release_entry3
     - Needs four cells in a reader's release list, which never holds more
       than two

A reader's release list never holds more than two cells because its cells end
at least 2 cycles apart, any three of them span at least 16 cycles, and its
release slot comes every 8 cycles (*Multicast Distributor Specification*,
section 5.1).

The three survivors of the earlier draw in the writer's link-entry logic are
gone with that logic. The draw now places two mutants on the remaining link
entries (rtl/rx_writer.v:447 and :459), and both are caught.


5. Coverage
===========

The twelve runs reach 99.5% of lines (613 of 616) and 99.3% of branches (279
of 281), against bars of 90%. The port-reset sweep over a route read in
``reset_port`` reaches the case in which the request falls while the register
port waits for the route SRAM (rtl/reg_port.v:182). The two branches that are
not reached cannot be reached in function mode, for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Branch
     - Reason
   * - rtl/reset_sync.v:27, test_mode arm
     - test_mode is held at 0 in function mode. The bypass from the pin
       serves only scan shift
   * - rtl/rx_writer.v:350, else arm of ``if (stock_count == 2'd1)``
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

- Gate-level simulation of the netlist.
- Scan shift simulation through every chain.
- Wrap of the 16-bit status counters, which no run drives to 65,536 events.
- The runs on revisions 1 and 2, whose RTL changes are not yet written.
