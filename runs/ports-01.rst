=====================================================================
ports-01: three port faults, their tests, and the mended RTL placed
=====================================================================

Three faults were seen at the ports of release 1.2 (RTL of commit 82a4702,
unchanged up to eedfc0c). Route accesses could wait for ever behind short
frames, behind four busy lanes, or while the buffer was full. A lane that
oversubscribed an output could shut a higher lane out of that output's
queue for ever. A register-port reset between the request's arrival in the
core and the command capture could tear the captured command. Commit 24a0fc5
mends all three in the RTL and in the ECO patches, and commit 8646fd3 adds a
directed test for each to existing runs of the bench.

Causes and mends
================

The route table granted a write only in a cycle without a lookup in the
slot's lane and without any lane holding an unlooked-up first word, and a
read only in a cycle without a lookup. Short frames back to back always
hold a new first word, four lanes of them fill every slot, and a first word
behind a last word that waits for a cell is never looked up while the buffer
stays full. A write now marks the first words held when it arrives and waits
for their lookups alone, a first word behind the head word is looked up
early, and an access refused for 12 cycles takes the next slot, with the
displaced lane holding its seventh word until its lookup has issued.

The descriptor queue gave lane l room only with more than l entries free.
Lane 0 took every entry that output 6 freed, so lane 1, which needed two,
never got in, and its owed frame stopped the lane. While any lane is owed,
the queue now gives room to one owed lane at a time in round-robin order.

The held command registers of the register port were cleared by reg_rst_n
while the command register could sample them. They now load only with the
rising request, outside the reset, and have no reset.

The new tests on the old and the new RTL
========================================

Each test was run on a snapshot of commit eedfc0c with the new bench, and on
the working tree of commit 24a0fc5, with ``signoff run signoff/mcd.toml
--only design,bench``.

.. list-table::
   :header-rows: 1
   :widths: 44 38 18

   * - Test (run)
     - Release 1.2 RTL
     - Mended RTL
   * - Route write behind two-word frames, 16 phases (``drops``)
     - no reg_ack at the 8 odd phases
     - pass
   * - Same, four-word frames, 8 phases
     - no reg_ack at 2 phases
     - pass
   * - Same, two lanes of two-word frames, 4 phases
     - no reg_ack at all 4
     - pass
   * - Route read behind four busy lanes, 6 cases (``drops``)
     - no reg_ack in 6 of 6
     - pass, 6 edges
   * - Route write with the buffer full (``buffer_full``)
     - no reg_ack after 400 reg_clk cycles
     - pass, 3 edges
   * - Oversubscribed output 6 (``full_queue``)
     - lane 1 delivered 0 of 9 frames in 5,000 cycles
     - pass
   * - Port reset before the capture (``reset_port``)
     - the capture assertion fires at offset 2
     - pass

On the old RTL the torn command was a read of ROUTE[0], so only the
assertion showed it. The acknowledge bound of 7 reg_clk edges was also seen
to fail on the new RTL with the limit set to 5, where the route reads behind
four busy lanes take 6 edges.

Mutants
=======

Sign-off's mutant check on the mended RTL with the tests above caught 24 of
30 mutants, below the bar of 26. Two survivors lay in the new writer logic:
the seventh-word hold stuck off, and bit 4 of the next-frame route's mask
stuck at 0. Two more tests were written for them. 96 route reads beside
seven-word frames started among runts (``latency``) fail with 23 latency
misses of 13 to 16 cycles when the hold is forced off, and a full buffer
with a multicast frame behind each lane's waiting last word
(``buffer_full``) fails for each of the 64 stuck bits of the kept mask. The
check then caught 26 of 30, and 19 of 20 in control logic.

Placement
=========

The flow placed the mended RTL (commit 24a0fc5, run place-06) and, for
comparison, release 1.2's RTL through the same flow (commit eedfc0c, run
place-05, which repeats full-09's placement), both at 10 threads. Figures are
place.tcl's, slow corner, ideal clocks.

==============================  ============  ============
After placement                 place-05      place-06
==============================  ============  ============
Standard cells                  95,897        96,782
Design area (um2)               2,588,648     2,603,717
Flops after synthesis           16,915        17,005
Clock gates after synthesis     313           314
Worst setup slack (ns)          -0.667        -0.624
Total negative slack (ns)       -26.5         -4.50
Violating endpoints             143           49
Worst hold slack (ns)           -0.331        -0.296
==============================  ============  ============

The worst paths of both are the buffer manager's free count and the
writers' stock registers. A first placement of the mended RTL showed the
route table's VALID-bit read (-0.288 ns, through the writers' lookup
request and the address select) and the writers' offer among them. The
VALID bit is now read for the lookup and for the register index apart and
selected last, the lookup word is chosen from registers alone, and the move
and offer logic read the route without the next-frame take. Neither path
is among the violating endpoints of place-06.

Not checked
===========

The mended RTL has not yet been routed and signed off at any level (run
full-14). The bound on a gap after a skipped read is derived in *Multicast
Distributor Ports and Registers*, section 3, and no run checks it.
