==========================================================
full-12: the base of commit 0f71055, driver sizing fixed
==========================================================

full-11's base failed sign-off's capacitance check by 2 fF at
g_bank[3].u_bank/capture[29] (runs/full-11.rst). Commit 0f71055 escapes
the checker's names before the driver sizing looks them up, stops on a
name that matches no pin, and runs a closure round while any pin is over
a slew or capacitance limit. full-12 ran the route repair, the closure
stage, finish and the GDS of that commit in a folder of its own
(build/full12), from full-11's detailed route, at NUM_CORES=10 and at low
priority beside full-11's sign-off runs. The route repair took 61
minutes there (35 alone) and the closure stage 18.

- The route repair's database equals full-11's byte for byte (same md5 of
  5_3_repair.odb): its driver sizing met no bracketed name there, so the
  fix changed nothing in that stage.
- The closure stage's first round sized one driver (capture[29]) ahead of
  the same four clock delays, 11 sizes and 9 hold cells as full-11, and
  routed 55 nets again (49 in full-11). Round 2 read setup +0.106 ns, hold
  +0.030 ns and no pin over a slew or capacitance limit.

Sign-off's checks that the fix bears on were run on the result alone,
from a copy of signoff/mcd.toml with the flow folder changed (not
committed), ``--only electrical,slack,power``::

  PASS  power        4 of 4 items passed, 244 s
  PASS  electrical   19 of 19 items passed, 257 s
  PASS  slack        39 of 39 items passed, 258 s
  figures: power_mw=121.58 period_ns=7.3 setup_slack_ns=0.10576 hold_slack_ns=0.030018
  SIGNOFF PARTIAL mcd_full12 (not signed off): 3 passed

This is not a sign-off of full-12: the other checks ran on full-11, whose
base differs from full-12's by one resized register and the routes of 55
nets, and the revisions were built on full-11. The release run builds and
signs off this commit's base and both revisions from a clean checkout.
