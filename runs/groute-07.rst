=========================================================
groute-03 to groute-07: overflow at the bank channel ends
=========================================================

A trial global route (ten rounds of overflow removal) of the placed design
at commit 9a2f5fc, with the placement edits that commit 4448c86 later took
in, left 113 overflows on Metal3 and Metal5, all within 50 um
of the column's west and east edges. Four trials followed, each from a new
placement. All were judged at global route, none went on to detailed routing.

groute-03 added soft blockages 40 um wide at both ends of every channel and
a Metal3 adjustment of 0.15 over the channels. The region adjustment broke
the router's capacity model, so the run says nothing about the floorplan::

  Metal3        15026245        361475            2.41%             3 /  1 / 234
  Total         17741899       1111549            6.27%            11 /  6 / 813

groute-04 kept only the soft blockages at the channel ends. The overflow
moved into the empty strips themselves (x = 1,600 to 1,650 um), so the
blockages were dropped::

  Metal3          759913        371341           48.87%             4 /  1 / 117
  Metal5         1242676        270359           21.76%             4 /  0 / 131
  Total          3475567       1095373           31.52%             8 /  6 / 290

groute-05 widened every channel from 60 to 80 um (commit 4448c86, section 10.3
of the specification). The overflow stayed at the column's east edge between
banks 1 and 5, now with fewer cells on Metal3::

  Metal3          759004        373085           49.15%             3 /  0 / 80
  Metal5         1241841        284943           22.95%             4 /  0 / 148
  Total          3474831       1114118           32.06%             7 /  3 / 266

The placement picture shows writer and bank-select cells on both sides of the
column. groute-06 fenced the writers, route table and bank selects west of the
column and the schedulers east of it during global placement. Wire demand rose
by 55%, because the bank selects serve the readers as much as the writers, and
the fences were taken out again (commit 97d8efc)::

  Metal3          759004        495896           65.34%             7 /  1 / 8450
  Total          3474831       1728521           49.74%            16 /  7 / 16591

The table gives the trials side by side. Timing is at the slow corner after
the trial global route, with ideal clocks.

==========  ==============================  ========  ========  ========
Run         Floorplan                       Overflow  WNS (ns)  TNS (ns)
==========  ==============================  ========  ========  ========
trial       60 um channels (9a2f5fc)        113       -0.387    n/a
groute-03   + end blockages, Metal3 0.15    813       -0.406    -32.09
groute-04   + end blockages                 290       -0.406    -32.10
groute-05   80 um channels                  266       -0.377    -12.70
groute-06   80 um channels, fences          16591     -4.402    -2108
groute-07   80 um channels, tree, derating  0         -1.487    n/a
==========  ==============================  ========  ========  ========

The floorplan of groute-05 went on to the clock tree. Three full global routes
of such trees, with the trial's derating (Metal2 0.65, Metal3 0.5, Metal4 and
Metal5 0.15), ran their 50 rounds of overflow removal, about a minute each on
one thread, without clearing it, and the router began to drop the clock
tree's non-default rule (GRT-0273). Those runs were stopped. The derating was
made for the speed of detailed routing, not as a capacity limit, so
groute-07 tried Metal2 0.5, Metal3 0.3, Metal4 0.15 and Metal5 0.1 on the
tree of the clean run cts-03 (commit ab83d63)::

  Metal3         1039588        481051           46.27%             0 /  0 /  0
  Metal5         1330161        203400           15.29%             0 /  0 /  0
  Total          4018038       1165672           29.01%             0 /  0 /  0
  [INFO GRT-0303] Global routing runtime = 00:08:33

The full global route now uses that derating (commit 7c8a4b4), and the clock
tree keeps its non-default rule on the root nets only (commit ff11f4e).
