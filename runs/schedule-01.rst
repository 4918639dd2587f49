==========================================================
schedule-01: memory and time of the parts of make signoff
==========================================================

``make signoff`` used to start the three sign-off runs as soon as their
layouts existed, under ``make -k -j3``, so up to three sign-off processes
ran beside an ECO build. In eco2-05 and again in a clean-checkout run of
commit 422ca51 the kernel's out-of-memory killer ended one of them (12.5 to
12.9 GB in the sign-off process alone). This run measured the parts on
full-08's database, in full-08's checkout, with the new order in place.

Order
=====

Commit 832ace5 lets the sign-off runs take turns: each takes a lock
(build/signoff/.turn) before it starts, runs beside its own checks, and
gives the lock back when both have ended. The ECO builds do not take the
lock, so the base's sign-off runs while revision 1 and then revision 2 are
built, and each revision's sign-off follows. ``scripts/memory_log.py``
samples the machine every 15 seconds and adds up the resident memory of
each part's processes (a sign-off run with its tools, a revision's build
stages, the own checks); ``make signoff`` prints its summary at the end.

A sign-off run killed with SIGKILL 40 seconds after its start showed that
such a run fails its part::

  signoff/mcd_eco1.toml: the sign-off run was killed by signal 9
  make: *** [Makefile:229: signoff-eco1] Terminated
  make exit 2

Measured
========

Revision 1 was built (eco1-06), then ``make -k -j3 signoff-eco1
signoff-eco2`` signed it off while revision 2 was built, and signed off
revision 2 after it (eco2-06). Processes of an unrelated investigation ran
beside, up to 5.4 GB, and are shown apart.

==========================  ========  ========  ===========
Part                        Start     Minutes   Peak (GB)
==========================  ========  ========  ===========
build eco1 (repair on)      0         33        9.6
sign-off mcd-eco1           41        91        31.1
own checks of revision 1    41        17        2.8
build eco2                  42        47        9.3
sign-off mcd-eco2           131       72        34.6
==========================  ========  ========  ===========

The machine's peak in use was 41.4 GB with the investigation's 5.3 GB, and
37.1 GB without it, while revision 1's sign-off (30.2 GB) ran beside
revision 2's build (6.7 GB). A sign-off run grows with the memory its own
estimate finds free: alone, revision 2's reached 34.6 GB while its rtl,
lvs, ir, gatesim and mutants checks ran beside its drc decks. Its drc check
is the longest part (5352 s for revision 1 beside a build, 4357 s for the
base alone in full-08), and within it the first extra-rules deck with LU.c,
one thread for about an hour.

Plan of the release run
=======================

From full-08 and these figures, with the base to GDS in 1 h 43 min to
2 h 15 min at ten threads:

===========================================  ===========  ============
Parts at once                                Minutes      Peak (GB)
===========================================  ===========  ============
base stages to GDS                           103 to 135   about 10
base sign-off, revision 1 then 2 built       about 85     about 40
revision 1's sign-off                        about 85     about 35
revision 2's sign-off                        about 85     about 35
===========================================  ===========  ============

That is about six hours, against the five that were aimed at. Two sign-off
runs at once would take it under five hours but need about 65 GB, and a
sign-off beside a build already comes to about 40 GB, so the time goal
and the memory goal cannot both be met on this machine: the order above
keeps the memory and misses the time. The release run measures both.
