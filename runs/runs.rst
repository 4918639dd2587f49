======================================
Multicast Distributor Run Table
======================================

Every run that decided something is listed below, newest last. Timing is at
the slow corner (1.08 V, 125 C) with 0.22 ns setup uncertainty and 5% derate,
with ideal clocks before the clock tree and propagated clocks after it. Hold
is the worst of both corners, repaired only from the clock tree on. Global
route rows give the router's estimate before repair. Area is the design area
that OpenROAD reports.

============  =======  ============  ===========  ========  ==========  ========  =====  ===========
Run           RTL      Stage         WNS (ns)     TNS (ns)  Hold (ns)   Overflow  DRC    Area (mm2)
============  =======  ============  ===========  ========  ==========  ========  =====  ===========
size-01       a8a1f0e  synthesis     -0.95 \*     -2121 \*  n/a         n/a       n/a    1.34 \*\*
place-02      dbf2a07  placement     -0.527       -7.914    n/a         n/a       n/a    n/a
groute-02     note 1   global route  -0.239       -4.226    n/a         299       n/a    n/a
place-03      3cb77b6  placement     -0.059       -0.410    -0.394      n/a       n/a    2.65 \*\*\*
groute-03     note 2   global route  -0.406       -32.09    n/a         813       n/a    n/a
groute-04     note 2   global route  -0.406       -32.10    n/a         290       n/a    2.65
cts-01        note 2   clock tree    -0.204       -2.772    -0.785      n/a       n/a    3.03
groute-05     4448c86  global route  -0.377       -12.70    n/a         266       n/a    2.65
cts-02        4448c86  clock tree    -0.426       -12.31    +0.042      n/a       n/a    2.99
groute-06     4448c86  global route  -4.402       -2108     n/a         16591     n/a    n/a
cts-03        ab83d63  clock tree    -0.669       -6.263    +0.038      n/a       n/a    2.97
groute-07     ab83d63  global route  -1.487       n/a       -2.827      0         n/a    n/a
full-01       ab83d63  routed        -1.619 \*4   -10.22    -0.464 \*4  0         13997  3.00
full-02       ab83d63  routed        -2.640 \*4   -12.70    -0.097 \*4  0         14483  3.01
cts-05        ab83d63  global route  -0.591 \*5   -10.46    +0.014      0         n/a    n/a
full-03       ab83d63  routed        -0.720 \*6   -30.43    -0.086 \*6  0         27924  3.01
drt-01        ab83d63  routed        n/a          n/a       n/a         0         35     n/a
full-04       ab83d63  routed        -0.876 \*7   -38.94    -0.128 \*7  0         0      2.99
sta-01        ab83d63  routed        -0.876 \*8   -38.94    n/a         n/a       n/a    n/a
nwell-01      ab83d63  routed        n/a          n/a       n/a         n/a       5 \*8  n/a
rrp-01        ab83d63  routed        -1.798 \*8   -135.3    +0.032      n/a       0      n/a
full-05       ab83d63  tree repair   -1.058 \*9   -8.960    +0.095      n/a       n/a    n/a
cts-07        ab83d63  clock tree    -2.171       -112.9    -0.212      n/a       n/a    n/a
full-06       ab83d63  routed        +0.013 \*10  0.000     +0.020      0         0      2.87
cts-08        ab83d63  clock tree    -2.170       n/a       -0.218      n/a       n/a    n/a
eco1-01       note 11  routed        -8.065       -1780     -0.086      n/a       0      n/a
full-07       ab83d63  routed        +0.025 \*12  0.000     +0.023      0         0      2.87
eco1-02       note 13  patch         -0.808       -2.518    n/a         n/a       n/a    n/a
eco1-03       note 13  routed        +0.000       0.000     +0.020      n/a       0      2.88
eco1-04       note 14  routed        +0.025       0.000     +0.023      n/a       0      2.88
eco2-01       note 14  routed        -1.396       -10.90    n/a         n/a       0      n/a
eco2-02       note 14  routed        +0.009       0.000     +0.023      n/a       0      2.88
eco2-03       note 14  routed        +0.006       0.000     +0.023      n/a       0      2.88
cts-09        ab83d63  clock tree    -2.156       n/a       -0.218      n/a       n/a    n/a
eco2-04       note 15  routed        +0.005       0.000     +0.023      n/a       0      2.88
full-08       ab83d63  routed        +0.090 \*16  0.000     +0.009      0         0      2.87
eco1-05       note 17  routed        +0.085       0.000     +0.009      n/a       0      2.88
eco2-05       note 17  routed        +0.083       0.000     +0.009      n/a       0      2.88
eco1-06       note 18  routed        +0.089       0.000     +0.009      n/a       0      2.88
eco2-06       note 18  routed        +0.012       0.000     +0.009      n/a       0      2.88
spef-01       ab83d63  views         +0.090       0.000     +0.009      n/a       n/a    n/a
schedule-01   note 18  sign-off      n/a          n/a       n/a         n/a       n/a    n/a
eco1-07       a8ecb66  routed        +0.085       0.000     +0.009      n/a       0      2.88
hold-01       a8ecb66  ECO route     n/a          n/a       n/a         n/a       95     n/a
full-09       ab83d63  routed        +0.090       0.000     +0.009      0         0      2.87
full-09 eco1  note 19  routed        +0.085       0.000     +0.009      n/a       0      2.88
full-09 eco2  note 19  routed        +0.006       0.000     +0.009      n/a       0      2.88
cts-10        ab83d63  tree repair   -0.708       n/a       +0.044      n/a       n/a    n/a
place-04      ab83d63  placement     -2.598       -2763     n/a         n/a       n/a    n/a
full-10       note 20  routed        -0.130       -0.271    +0.027      0         0      2.86
hold-03       note 20  routed        -0.117       -0.220    +0.030      n/a       n/a    2.85
full-11       note 21  routed        +0.106       0.000     +0.030      0         0      2.85
full-11 eco1  note 21  routed        +0.080       0.000     +0.030      n/a       0      2.85
full-11 eco2  note 21  routed        +0.101       0.000     +0.029      n/a       0      2.85
full-12       0f71055  routed        +0.106       0.000     +0.030      n/a       0      2.85
full-13       note 22  routed        +0.106       0.000     +0.030      0         0      2.85
full-13 eco1  note 22  routed        +0.080       0.000     +0.030      n/a       0      2.85
full-13 eco2  note 22  routed        +0.101       0.000     +0.029      n/a       0      2.85
place-05      eedfc0c  placement     -0.667       -26.5     -0.331      n/a       n/a    2.59
place-06      24a0fc5  placement     -0.624       -4.502    -0.296      n/a       n/a    2.60
full-14       8646fd3  route repair  -0.583       -2.450    -0.071      n/a       0      n/a
full-15       note 23  routed        +0.127       0.000     +0.029      0         0      2.87
full-16       note 24  routed        +0.107       0.000     +0.030      0         0      2.87
full-17 eco1  note 25  routed        +0.031       0.000     +0.024      n/a       0      2.87
full-17 eco2  note 25  routed        +0.025       0.000     +0.021      n/a       0      2.87
full-18       note 26  routed        +0.107       0.000     +0.030      0         0      2.87
full-19       note 27  routed        +0.107       0.000     +0.030      0         0      2.87
full-19 eco1  note 27  routed        +0.031       0.000     +0.024      n/a       0      2.87
full-19 eco2  note 27  routed        +0.025       0.000     +0.021      n/a       0      2.87
============  =======  ============  ===========  ========  ==========  ========  =====  ===========

\* Yosys with the slow Liberty and OpenROAD repair at zero wire load.
\*\* Cell area of the Yosys trial netlist at QUEUE_DEPTH 16, before scan.
\*\*\* Placed design area as the placement report gives it, at 47% utilisation.

Note 1: the global route ran on an intermediate RTL between dbf2a07 and
3cb77b6 (first attempt at the release loop), with the flow of commit 90c48a2.
DRC is not measured before routing.

Note 2: the RTL of commit 9a2f5fc with 60 um channels and the placement edits
of commit 4448c86. groute-05 to cts-02 ran the RTL of 9a2f5fc with the flow of
4448c86. cts-03 is the clean-checkout run of commit ab83d63 (synthesis to the
clock tree). groute-07 routed the tree of cts-03 with the derating of commit
7c8a4b4. Records: groute-07.rst (groute-03 to groute-07), cts-02.rst (cts-01
and cts-02).

\*4 full-01's WNS and hold are sign-off's (slow corner setup, fast corner
hold, with its own extraction); TNS is the flow's. DRC is the detailed
router's violation count after two rounds (runs/full-01.rst).

full-02 is the clean-checkout run of commit e63a00b (runs/full-02.rst). Its
WNS and hold are sign-off's, hold at the worst corner (slow); TNS is the
flow's; DRC is the router's count after three rounds. \*5 cts-05 is a
clock-tree trial on full-02's placement, after repair at global route with
Metal2 derated 0.65 (runs/cts-05.rst).

\*6 full-03 is the clean-checkout run of the flow of commit 10089d4
(runs/full-03.rst). WNS, TNS and hold are sign-off's, hold at the worst
corner (slow); DRC is the router's count after the antenna round's routing
(13,943 before it). Its whole sign-off run ended SIGNOFF OPEN.
drt-01 is a trial of twenty detailed-routing rounds on full-03's global
route, without the antenna round (runs/drt-01.rst).

\*7 full-04 is the clean-checkout run of commit 2e223c7 (runs/full-04.rst),
with twenty detailed-routing rounds and rows cut 1.5 um clear of the SRAMs.
WNS, TNS and hold are sign-off's, hold at the worst corner (typical); DRC is
the router's count after the antenna round's routing. Sign-off found
routing and lvs clean; its whole run ended FAIL on full-03's pending rows
that nothing fails under now.

\*8 Probes of full-04's database. sta-01 timed it with the flow's SPEF at
sign-off's capacitance scale (runs/sta-01.rst). nwell-01 traced the five
NW.b1 markers of its sign-off run (runs/nwell-01.rst). rrp-01 ran the first
version of the repair after detailed routing on its route; its figures are
from a fresh extraction of the result (runs/rrp-01.rst).

\*9 full-05 ran the flow of commits dabef83 to 35db6b5 and stopped at global
route (GRT-0232 inside repair); its figures are the flow's after tree repair,
with sign-off's capacitance scale (runs/full-05.rst). cts-07 gives the tree
before repair on full-05's placement (runs/cts-07.rst).

\*10 full-06 ran the flow of commit f390839 in the project's build folder,
reusing full-05's stages up to tree repair (runs/full-06.rst). WNS, TNS and
hold are sign-off's, hold at the worst corner (fast); DRC is the router's
count, and sign-off's drc and lvs checks passed. Its whole sign-off run with
--record ended SIGNOFF OPEN (clocks). cts-08 tried the split of gated leaves
at the column on its placement (runs/cts-08.rst).

Note 11: eco1-01 ran the first revision-1 RTL patch through the ECO stage on
full-04's routed database; its figures are the flow's (runs/eco1-01.rst).

\*12 full-07 built commit 85909bb from a clean checkout to GDS and ran the
whole sign-off with --record (runs/full-07.rst). WNS and hold are sign-off's,
which ended SIGNOFF OPEN with only clocks open (one clock pin at 154.88 ps at
the typical corner).

Note 13: eco1-02 and eco1-03 took the first revision-1 patch through the ECO
stage on full-06's database (runs/eco1-02.rst, runs/eco1-03.rst). eco1-02 was
stopped after its patch step; eco1-03 reached GDS and failed sign-off's
equivalence. Their figures are the flow's, except eco1-03's setup and hold,
which are sign-off's.

Note 14: the ECO revisions of release 1.0. eco1-04 built revision 1 from
full-07's database and eco2-02 and eco2-03 revision 2 from eco1-04's
(runs/eco1-04.rst, runs/eco2-02.rst, runs/eco2-03.rst). WNS and hold are
sign-off's where its slack check ran, otherwise the flow's. eco2-01 tried
the first revision 2 on eco1-03's database and stopped in its repair step
(runs/eco2-01.rst); its WNS is the placement estimate after the patch.

Note 15: eco2-04 built revision 2 again on eco1-04's database with the scan
outputs kept (runs/eco2-04.rst). WNS and hold are the flow's.

\*16 full-08 built commit f2a4db3 from a clean checkout to GDS and ran the
whole sign-off with --record, which ended SIGNOFF PASS for the base
(runs/full-08.rst). WNS and hold are sign-off's. cts-09 is the tree step of
that run judged alone on full-07's placement (runs/cts-09.rst).

Note 17: the release's revisions, built on full-08's database at commit
6de3d89 (runs/eco1-05.rst, runs/eco2-05.rst). WNS and hold are sign-off's
(eco2-05's of its second sign-off run).

Note 18: both revisions built again on full-08's database in its checkout,
revision 1 at commit 12e6b15 and revision 2 at commit fdadbba, and signed
off one after the other, SIGNOFF PASS each (runs/eco1-06.rst,
runs/eco2-06.rst). WNS and hold are sign-off's. schedule-01 measured the
memory and time of these builds and sign-off runs (runs/schedule-01.rst),
and spef-01 the read-back of full-08's parasitics with the cloned clock
gate's names fixed (runs/spef-01.rst).

eco1-07 built revision 1 once more at commit a8ecb66, with pin access before
the antenna round's route (runs/eco1-07.rst). WNS and hold are the flow's;
it was not signed off.

hold-01 routed revision 2's patch on eco1-07's database with every other
net held as special wires (runs/hold-01.rst). It kept every base wire but
ended with 95 router errors at the patch cells' pins, so the flow keeps
its plain ECO route.

Note 19: full-09 is release 1.1, one clean-checkout ``make signoff`` of
commit 9e33fcd, whose revisions were built on its own base in the same
run (runs/full-09.rst). WNS and hold are sign-off's. Its base is byte for
byte full-08's.

cts-10 rebuilt the clock tree on full-09's placement with leaves of
sg13g2_buf_4 (runs/cts-10.rst); the row is its variant x1 after the tree's
repair stage. place-04 undid the placer's own design repair
(runs/place-04.rst) and was not kept.

Note 20: full-10 is the first candidate base of release 1.2, built from
the tree on at commit 863c26a's flow (runs/full-10.rst). WNS, TNS and
hold are sign-off's for full-10 and the flow's finish stage for hold-03,
which took 677 hold cells out of full-10's route in a prototype step
(runs/hold-03.rst). Neither was signed off, and no revision was built on
them. runs/power-01.rst and runs/hold-02.rst measured full-09's databases
and built nothing.

Note 21: full-11 is the second candidate base of release 1.2, built from the
route repair on at commit ff4d9ee's flow, with full-10's tree and detailed
route (runs/full-11.rst), and its two revisions built and signed off on it
in the same ``make signoff``. WNS, TNS and hold are sign-off's. They failed
sign-off's capacitance check by 2 fF at one pin, which full-12 (the route
repair on of commit 0f71055, runs/full-12.rst) fixes; full-12's figures are
sign-off's slack check alone, and its other checks were not run.

Note 22: full-13 is release 1.2, one clean-checkout ``make signoff`` of
commit 82a4702, whose revisions were built on its own base in the same run
(runs/full-13.rst). WNS and hold are sign-off's. Its base is byte for byte
full-12's, and its stages up to the detailed route full-10's.

place-05 placed release 1.2's RTL once more through the same flow, as the
reference for place-06, which placed the RTL that mends three port faults
(runs/ports-01.rst). Both are place.tcl's figures at 10 threads. place-05
repeats full-09's placement.

full-14 took the mended RTL through the flow in the project's build folder
and stopped in the route repair on a macro pin in the violator report,
which commit ee5d049 mends (runs/full-14.rst). Its row gives the repair
stage's figures on entry, after the detailed route's 0 violations.

Note 23: full-15 is one clean-checkout ``make signoff`` of commit 2f04020,
the mended RTL (runs/full-15.rst). Its row gives the final stage's own
figures of the base. The base's sign-off run failed the electrical check
(one slew, one capacitance and two clock fanout misses) and was stopped
with the revisions unbuilt, so no level was signed off.

Note 24: full-16 built commit 9226ae0's base in the project's build folder,
stage by stage, and ran ``make signoff SIGNOFF_ARGS=--record`` on it
(runs/full-16.rst). WNS and hold are sign-off's; **SIGNOFF PASS mcd (29
checks)**. Revision 1's sign-off failed frozen and clocks and was stopped
with the session, and revision 2 was not signed off.

Note 25: full-17 rebuilt both revisions on full-16's base with the patch
stage of commit 15e7b9e and the ECO repair of commit 49d6b27, in the
project's build folder (runs/full-17.rst). WNS and hold are
sign-off's: **SIGNOFF PASS mcd-eco1 (30 checks)** and, after a stale
frozen exception was taken out, **SIGNOFF PASS mcd-eco2 (30 checks)**.

Note 26: full-18 is one clean-checkout ``make signoff`` of commit
2f34d28 (runs/full-18.rst). WNS and hold are sign-off's: **SIGNOFF PASS
mcd (29 checks)**. The machine was replaced before the revisions' verdicts
were read, so the run gives none for them. Its databases were byte for
byte full-16's (base) and full-17's (revisions).

Note 27: full-19 is release 1.3, one clean-checkout ``make signoff`` of
commit ee8b799, whose revisions were built on its own base in the same run
(runs/full-19.rst). WNS and hold are sign-off's: **SIGNOFF PASS mcd (29
checks), mcd-eco1 (30) and mcd-eco2 (30)**. Every recorded figure equals
full-16's (base) and full-17's (revisions).
