=============================================================
full-04: twenty routing rounds and rows cut clear of SRAM pins
=============================================================

`make finish picture-final NUM_CORES=12`, then `make signoff NUM_CORES=12
SIGNOFF_JOBS=12` (without `--record`), in a fresh clone with an empty build
folder, at commit 2e223c7. RTL of the freeze (ab83d63). Two changes against
full-03, both from trial drt-01 (runs/drt-01.rst):

- DETAILED_ROUTE_ITERATIONS = 20 (was 2), for both detailed routes: the
  first and the one in the antenna round (commit e3265bc);
- ROW_CUT_Y = 1.5 um (was 0.5): rows whose rail came within 1.5 um of an
  SRAM edge are cut, which removes the row below bank 4's and the link
  SRAM's pin edges (commit 1211b2c);

and the finish stage reads the SPEF into both timing corners before its
reports (commit 7ea0072).

Stage times, at 12 threads:

=============  ======  =================================================
Stage          Time    Result
=============  ======  =================================================
synthesis      65 s    79,872 cells
global place   221 s
placement      203 s   WNS -0.257 ns, hold -0.356 ns
clock tree     181 s   setup skew 1.36 ns (placement estimate); 4 tree
                       loads handed across to their own side of the column
tree repair    255 s   WNS -0.351 ns, TNS -3.874 ns, hold +0.096 ns
global route   456 s   0 overflow, then repair and antennas
detail route   2498 s  0 violations, see below
finish, GDS    135 s   OpenRCX; WNS -0.498 ns, hold -0.190 ns
=============  ======  =================================================

Global routing had no overflow::

  Metal2          604555        258692           42.79%             0 /  0 /  0
  Metal3         1039613        474230           45.62%             0 /  0 /  0
  Total          4018241       1119578           27.86%             0 /  0 /  0

Detailed routing, the router's counts::

  round 0   46,046   7.8 min
  round 1   13,854   7.3 min
  round 2   12,630   7.1 min
  round 3      361   3.8 min
  round 4        9
  rounds 5, 6    4
  round 7        0   27.2 min in all
  antennas  80 nets; repair, legalisation, fill again
  round 0    2,014
  round 1      201
  round 2      135
  round 3        0   5.9 min in all; 3 antenna nets left

Timing through the back end, setup at the slow corner, hold the worse corner:

==============  ========  =========  =========  ==========
Stage           WNS (ns)  TNS (ns)   Hold (ns)  Area (mm2)
==============  ========  =========  =========  ==========
placement       -0.257    -1.083     -0.356     n/a
clock tree      -1.740    -35.01     -0.619     n/a
tree repair     -0.351    -3.874     +0.096     n/a
global route    -0.810    -76.97     -0.167     n/a
after repair    -0.178    -0.583     -0.036     2.99
finish          -0.498    -4.019     -0.190     2.99
sign-off        -0.876    -38.94     -0.128     2.99
==============  ========  =========  =========  ==========

The whole sign-off run (`signoff run signoff/mcd.toml -j 12`, inside
`make signoff`, 4,407 s, most of it one drc deck) ended::

  SIGNOFF FAIL mcd (not signed off): 22 passed; failed: routing, lvs, clocks, electrical, record; open: antenna, drc, slack; not applicable: frozen, rebuilt, levels, faults

It failed on rows of full-03's pending list under which nothing fails now
("nothing fails under the pending row ...: remove the row"): every routing
and lvs row, both clock-slew rows and ten electrical rows; and the record
check stopped because the checkout of commit 2e223c7 had no
runs/signoff.csv yet (full-03's was committed after it). signoff/pending
is now written from this run's report: each item that fails here has its
row, and no other sign-off row is left. A whole run with that list has not
been made.

What sign-off found, against full-03:

==========  ============================  ====================================
Check       full-03                       full-04
==========  ============================  ====================================
routing     3,762 shorts, 12 rule items   clean (0 shorts, 0 opens, no rule)
lvs         1,990 shorts                  clean
drc         11 rules, M2.b 4,002          NW.b1 5 (wells at SRAM edges)
antenna     4 nets                        3 nets, worst ratio 326 on Metal3
clocks      slew 287 ps (typ), 14 pins    clean
electrical  16 items: cap 437 fF, slew    6 items: cap 362.6 fF (16 pins,
            0.894 ns, fanout 16           slow), slew 0.729 ns at bank 5's
                                          A_DIN[50] against 0.595 (11 pins)
slack       setup -0.720 ns (166),        setup -0.876 ns (205 endpoints,
            hold -0.086 ns                TNS -38.94 ns), hold -0.128 ns
==========  ============================  ====================================

lock, design, size, bench, placement, structure, grid, crossings, equiv,
coverage, macros, parasitics, corners, mutants, gatesim, power, exceptions,
constrained, sdc, rtl, ir and goals passed every item. Power 136.3 mW;
cell area 2.165 mm2.

The worst setup path now runs from scheduler 7's read_upper register to
bank 6's A_DIN[46] through the bank select: the SRAM is clocked 0.35 ns
before the launching register, and two hold buffers (dlygate4sd3, 1.28 ns
together) sit on the path, put there by hold repair at global route (their
instance names, hold51488 and hold57444, say so). The writers' clock-gate enables of full-03
are no longer the worst. Hold misses only at the route SRAM's data-in pins
from the register file (4 to 11 endpoints).

The five NW.b1 markers lie at bank 2's bottom corners, below bank 6 and at
two more SRAM edges; they were there in full-02 and full-03 too, and stayed
with a clean route. Their source (the row cells beside the SRAMs or the
SRAMs' own wells) is not traced yet.

The own checks (`make own-checks`) ran beside sign-off: floorplan 17 of 17,
scan shift 8 of 8 chains, four-state reset with no unknown control output,
clock-tree slew worst 0.315 ns against 0.5 ns (both modes), TopMetal2 with
no shape, and every bad case failing as required. Clock skew fails at the
slow corner only: core_clk 0.455 ns against 0.30 ns (full-03: 0.707), 0.242
ns at the fast corner; reg_clk 0.016 ns. Utilization 53.3%.

The routed layout is runs/mcd_final.png.
