# mcd: ARINC 818 multicast distributor

`mcd` is the frame store of an avionics display network switch. It takes
class-3 Fibre Channel video frames from four receive MACs as 32-bit streams,
cuts them into 64-byte cells striped over eight data SRAMs, and replicates
every complete frame to any of eight paced transmit MACs. A 144-bit chip bus
crosses the block in two pipeline stages. The block is hardened flat in IHP
SG13G2 at 137 MHz (7.30 ns) with ten kit SRAMs. Two functional ECOs are built
on its routed database: revision 1 (`mcd-eco1`, whole-frame pacing) and
revision 2 (`mcd-eco2`, a free-cell reserve for priority routes).

![Routed layout](runs/full-11.png)

The picture is the routed base of release 1.2 (run full-13, commit
82a4702), which drew it byte for byte as run full-11 did: the eight data
banks in the centre column, the route SRAM in the north-west and the link
SRAM in the south-west corner, the buffer manager in the south-east.
Release 1.0's and 1.1's base is runs/mcd_final.png.

## Main after release 1.2

From commit 24a0fc5 on, main's RTL is not the RTL of any release. It mends
three faults seen at the ports of release 1.2: route accesses that could
wait for ever (behind short frames, behind four busy lanes, or with the
buffer full), a receive lane that a lower lane oversubscribing an output
could shut out of that output's queue for ever, and a register-port reset
that could tear a register write. doc/interface.rst (sections 2.3, 6.1, 7
and 8) gives the rules and bounds that now hold, and runs/ports-01.rst the
causes, the tests, each of which fails on release 1.2's RTL, and the
placement of the mended RTL. The revisions take the mends from the base
sources, and their patches are rebased with unchanged content.

On main (commit d8cf902), all twelve bench runs pass on the base and on
both revisions, and sign-off's function checks pass: 26 of 30 mutants (19
of 20 in control logic), 671 of 671 lines and 327 of 328 branches. Commit
d8cf902 adds register accesses held through the release of reg_rst_n to
the bench and narrows the model's stall-gap window to the documented 32
cycles. It changes no RTL or flow file.

A clean-checkout `make signoff SIGNOFF_ARGS=--record` of commit 2f04020
(run full-15, runs/full-15.rst) failed the base's electrical check (an SRAM
input's slew from a NAND2 with no larger size, a capture register's
capacitance 0.7 fF over, two 16-way clock-tree roots) and its typical
clock-pin slew, and the own checks read a reg_clk skew of 0.394 ns and
four SRAMs' clock advance out of bounds. Commit 9226ae0 changes the tree
stage and the repairs after routing for each of these (doc/design_review.rst,
C16 to C20).

Run full-16 (runs/full-16.rst, picture runs/full-16.png) built commit
9226ae0's base stage by stage in the project's build folder, 2 h 10 min
to GDS, and `make signoff SIGNOFF_ARGS=--record` signed it off:
**SIGNOFF PASS mcd (29 checks)**, setup +0.107 ns and hold +0.030 ns,
power 121.652 mW at the workload, reg_clk skew 0.021 ns and every SRAM's
clock advance within bounds. It is not a clean-checkout run. Revision 1,
built on that base, failed sign-off's frozen check (two patch registers
moved by the patch's own repair, and a pacer's placement buffer removed
that the exception list did not name) and its clocks check (one clock
pin at 150.31 ps against 150 at the typical corner); the run was stopped
with the session before revision 1's drc and revision 2's build ended.
The patch stage and revision 1's exception list are mended in commit
15e7b9e.

The clock-pin miss came from coupling: the leaf kept the base's wire, and
gained 13.4 fF to a patch net routed alongside it. From commit 49d6b27 on,
the ECO repair reads electrical limits and clock-pin slew as the closure
does, and routes patch nets that couple to a slow clock leaf away from it
(doc/design_review.rst, C21). Run full-17 (runs/full-17.rst) rebuilt both
revisions on full-16's base in the build folder, and both are signed
off: **SIGNOFF PASS mcd-eco1 (30 checks)**, setup +0.031 ns, hold
+0.024 ns, power 121.733 mW, and **SIGNOFF PASS mcd-eco2 (30 checks)**,
setup +0.025 ns, hold +0.021 ns, power 121.819 mW. runs/signoff.csv
holds full-16's figures for the base and full-17's for the revisions.
The three levels of the mended RTL have not yet been signed
off in one clean-checkout `make signoff`, and the hand-off views, size
classes and power table are release 1.2's.

Every other figure in this README, the tables below included, is release
1.2's, of commit 82a4702. The release that signs off the mended RTL is one
clean-checkout `make signoff SIGNOFF_ARGS=--record` of main.

## Release 1.2

Release 1.2 is run full-13 (runs/full-13.rst). A clean checkout of commit
82a4702, with the specification's lock beside it, ran `make signoff
SIGNOFF_ARGS=--record` with the Makefile's defaults (NUM_CORES=10,
SIGNOFF_JOBS=6). It built the base to GDS and both revisions on it, and
signed off all three: **SIGNOFF PASS mcd (29 checks passed), SIGNOFF PASS
mcd-eco1 (30) and SIGNOFF PASS mcd-eco2 (30)**. runs/signoff.csv holds this run's
recorded figures. The own skew check is the one miss, listed in
signoff/pending, so the command exited 2. The hand-off views of all
three were written from this run's databases and pass their check (12 of
12 each).

Release 1.2 has release 1.1's RTL, bench, workload, floorplan and pins. It
recovers power and area in the layout: leaves of sg13g2_buf_4 in the clock
tree (runs/cts-10.rst), hold cells that the route no longer needs removed
after detailed routing, those on the paths of least setup slack first
(runs/hold-03.rst), and closure rounds after the route repair that size
cells and delay the capture clock of registers with room (runs/full-11.rst).
Where release 1.1's power goes, and why these changes were chosen, is in
runs/power-01.rst; doc/design_review.rst, section 5, lists each finding
with its run.

Sign-off's figures of release 1.2 beside release 1.1's, power at the
typical corner over the same workload, cells by class from `make
size-classes` on each final database:

| Figure                  |   1.1 base |   1.2 base | 1.1 rev. 1 | 1.2 rev. 1 | 1.1 rev. 2 | 1.2 rev. 2 |
|-------------------------|------------|------------|------------|------------|------------|------------|
| power_mw                |    136.410 |    121.584 |    136.487 |    121.654 |    136.574 |    121.730 |
| clock_power_mw          |     49.817 |     35.458 |     49.839 |     35.480 |     49.887 |     35.524 |
| sequential_power_mw     |     47.705 |     47.560 |     47.707 |     47.562 |     47.738 |     47.592 |
| combinational_power_mw  |     21.020 |     20.698 |     21.072 |     20.744 |     21.080 |     20.745 |
| macro_power_mw          |     17.869 |     17.869 |     17.869 |     17.869 |     17.869 |     17.869 |
| internal_power_mw       |    101.840 |     89.228 |    101.842 |     89.230 |    101.873 |     89.260 |
| switching_power_mw      |     34.538 |     32.325 |     34.613 |     32.393 |     34.669 |     32.438 |
| leakage_power_mw        |      0.032 |      0.031 |      0.032 |      0.031 |      0.032 |      0.031 |
| workload_ns             | 113563.734 | 113563.734 | 113563.734 | 113563.734 | 113563.734 | 113563.734 |
| workload_energy_nj      |    15491.2 |    13807.5 |    15500.0 |    13815.5 |    15509.9 |    13824.1 |
| setup, slow corner (ns) |     +0.090 |     +0.106 |     +0.085 |     +0.080 |     +0.006 |     +0.101 |
| hold, every corner (ns) |     +0.009 |     +0.030 |     +0.009 |     +0.030 |     +0.009 |     +0.029 |
| cell_area_um2           |  2,049,991 |  2,023,230 |  2,052,027 |  2,025,213 |  2,052,966 |  2,026,173 |
| standard cells          |    105,241 |    105,221 |    105,357 |    105,328 |    105,411 |    105,381 |
| flops                   |     16,915 |     16,915 |     16,915 |     16,915 |     16,920 |     16,920 |
| logic                   |     52,337 |     52,337 |     52,345 |     52,345 |     52,370 |     52,370 |
| clock gates             |        314 |        314 |        314 |        314 |        314 |        314 |
| ties                    |      5,627 |      5,627 |      5,627 |      5,627 |      5,627 |      5,627 |
| buffers                 |     21,118 |     21,112 |     21,203 |     21,197 |     21,217 |     21,212 |
| hold delay cells        |      2,523 |      2,429 |      2,523 |      2,429 |      2,523 |      2,429 |
| clock tree              |      5,895 |      5,952 |      5,895 |      5,952 |      5,895 |      5,952 |
| antenna diodes          |        512 |        535 |        535 |        549 |        545 |        557 |

Against the targets of the recovery: power is 10.9% lower on each level
(bars 122.77, 122.84 and 122.92 mW), setup is at least +0.050 ns and hold
at least 0 on every level, and placed cells and cell area are lower on
every level. The tree has 57 cells more than release 1.1's, of smaller
size, and the clock power is 14.36 mW lower. The own skew check misses its 0.30 ns:
0.770 ns at the slow corner on the base (signoff/pending).

## Release 1.1

Release 1.1 is run full-09 (runs/full-09.rst). A clean checkout of commit
9e33fcd, with the specification's lock beside it, ran `make signoff
SIGNOFF_ARGS=--record` with the Makefile's defaults (NUM_CORES=10,
SIGNOFF_JOBS=6). It built the base to GDS and both revisions on it, and
signed off all three: **SIGNOFF PASS mcd (29 checks passed), SIGNOFF PASS
mcd-eco1 (30) and SIGNOFF PASS mcd-eco2 (30)**, at 136.41, 136.49 and
136.57 mW. The own skew check was the one miss (0.457 ns at the slow
corner). The hand-off views of all three were written from that run's
databases and passed their check (12 of 12 each). Release 1.1 rebuilds
from its commit: check out 9e33fcd and run `make signoff`.

Release 1.0 is run full-08 (runs/full-08.rst), a clean checkout of commit
f2a4db3, which signed off the base (SIGNOFF PASS mcd, 28 checks passed).
Its revisions ended SIGNOFF OPEN. Release 1.1's base is byte for byte
release 1.0's.

## Targets and results

The table compares the specification's targets with each revision's
measurement in run full-13 (release 1.2). Timing figures are sign-off's.

| Target                                   | Specification        | Base                     | Revision 1             | Revision 2             |
|------------------------------------------|----------------------|--------------------------|------------------------|------------------------|
| Core clock, slow corner                  | 7.30 ns, WNS >= 0    | +0.106 ns                | +0.080 ns              | +0.101 ns |
| Hold, every corner                       | >= 0                 | +0.030 ns                | +0.030 ns              | +0.029 ns |
| Slew, capacitance, fanout                | Liberty and SDC limits | all within             | all within             | all within |
| Clock-pin slew                           | 150 ps typical       | 88.51 ps                 | 88.51 ps               | 89.48 ps |
| Equivalence to the RTL                   | proved               | proved                   | proved                 | proved |
| DRC, LVS (kit decks)                     | none                 | clean                    | clean                  | clean |
| Antenna ratio                            | <= 200               | no net over              | no net over            | no net over |
| Static IR drop                           | <= 3% a rail         | 0.11% VDD, 0.12% VSS     | 0.11% VDD, 0.12% VSS   | 0.11% VDD, 0.12% VSS |
| Whole sign-off run                       | SIGNOFF PASS         | **SIGNOFF PASS**, 29 passed | **SIGNOFF PASS**, 30 passed | **SIGNOFF PASS**, 30 passed |
| Gates added by the ECO                   | <= 150               | n/a                      | 120                    | 41 |
| Flops added by the ECO                   | a few (at most 5)    | n/a                      | 0                      | 5 |
| Placed cells moved by the ECO            | under 1%             | n/a                      | 0.000%                 | 0.002% (2 cells, in the patch) |
| Clock-tree cells changed by the ECO      | none                 | n/a                      | 0 of 6,266             | 0 of 6,266 |
| Sustained cell interval, slowest port    | <= 16 cycles         | 16 cycles                | 16 cycles              | 16 cycles |
| First word out of an idle output         | <= 12 cycles         | 12 cycles                | 12 cycles              | 12 cycles |
| Mutants caught (all, control)            | 26 of 30, 14 of 20   | 26 of 30, 19 of 20       | 27 of 30, 19 of 20     | 27 of 30, 19 of 20 |
| Coverage (lines, branches)               | 90%, 90%             | 610 of 610, 277 of 277   | 610 of 610, 277 of 277 | 615 of 615, 280 of 280 |
| Outline                                  | die <= 5,720,000 um2 | 2927.61 x 1951.74 um, 5,713,934 um2 | same        | same                   |
| Cells                                    | about 32,000 (estimate); 80,000 planned (specification, section 10.1) | 79,872 after synthesis, 105,221 placed | 105,328 placed | 105,381 placed |
| Power at the workload (sign-off, typical corner) | 10% below release 1.1: 122.77, 122.84, 122.92 mW | 121.584 mW | 121.654 mW | 121.730 mW |
| Clock skew (own check)                   | <= 0.30 ns           | 0.770 ns slow, 0.438 typ, 0.276 fast | 0.764 ns slow | 0.765 ns slow |
| Scan shift, four-state reset (own)       | every chain, no unknown control output | 8 of 8, none | 8 of 8, none    | 8 of 8, none |
| Clock-tree slew, TopMetal2, SRAM clock advance (own) | 0.50 ns, TM2.bR, 0.45 +- 0.2 ns | all pass | all pass               | all pass |

The bench, mutant and coverage figures of each level come from its sign-off
run's design, bench, mutants and coverage checks (doc/verification.rst,
section 8). The power bars are those of the recovery, 10% below release
1.1's 136.41, 136.49 and 136.57 mW.

## Status

Closed:

- the base and both revisions of release 1.2 are signed off: one
  clean-checkout `make signoff` (full-13) passed every check of all three,
  with setup, hold, clock-pin slew, drc, lvs, equivalence, antenna, IR and
  electrical limits met, and the hand-off views of each are written,
  checked and read back with every net annotated (12 of 12 each);
- the power recovery: 10.9% less power at the same workload on every
  level, fewer cells and less cell area, setup of at least +0.050 ns
  and hold of at least 0 on every level, with the findings P1 to P7 and V1
  to V5 each covered by a run (doc/design_review.rst, section 5);
- the ECO's antenna round reads the design anew before each later route
  (pin access), so it keeps every base diode (E10), and a base cell that the
  repair sizes up without room in its row gets its master back and is
  held, so no base cell outside the patch moves (E11,
  doc/design_review.rst);
- all twelve bench runs pass on every revision, with both bench figures at
  their limits;
- the flow times what sign-off times (finish stage +0.106 ns, sign-off
  +0.106 ns), the SRAMs are clocked 0.45 ns ahead of their registers, a repair
  stage after detailed routing closes timing and antennas on the extracted
  parasitics and closure rounds after it size cells and delay capture
  clocks with room, the tree moves registers off its branch nets, and the
  closure findings C1 to C21 each have a run record (doc/design_review.rst,
  section 3);
- both ECOs are scripted stages on the routed database (`make eco1`,
  `make eco2`) whose patch is proved against the revision's synthesis
  (eco_patch.py, with ABC) and keeps the scan chains' outputs, within the
  ECO's gate and flop budget (120 gates and no flop, 41 gates and 5 flops),
  with the tree frozen;
- the SPEF of every stage and view names the cloned clock gate so that it
  reads back, and every read-back fails on a net with loads but without
  parasitics (runs/spef-01.rst);
- the sign-off runs of `make signoff` take turns, so no two run at once,
  and a killed run fails the target (runs/schedule-01.rst).

Open:

- the mended RTL of main is signed off for the base (full-16) and for
  both revisions on that base (full-17), but not in one clean-checkout
  run, so release 1.2 does not carry the mends. A clean-checkout
  `make signoff` of main is still owed. The ECO repair's reroute of patch
  nets away from a slow clock leaf (C21) has not yet been called on by
  any run;
- the own clock-skew check, 0.770 ns at the slow corner against 0.30 ns on
  release 1.2's base (0.758 ns on full-16's) (0.764 and 0.765 ns on the revisions), in
  signoff/pending. The closure stage delays two free-count registers on
  purpose; without them the spread is 0.626 ns. Release 1.1's tree read
  0.457 ns, and the attempts on both trees are listed in signoff/pending;
- `make signoff` took 5 h 06 min in full-13 with a peak of 37.4 GB
  in use (6 h 31 min and 41.4 GB in full-09), over the five hours aimed at;
  two sign-off runs at once would meet the time but need about 65 GB
  (runs/full-09.rst). On the mended RTL, full-15's base took 4 h 41 min to
  GDS on a slower machine, with a route repair of 91 minutes in three
  routing rounds; with the route repair's antenna rounds moved to the
  closure (C20), full-16's base took 2 h 10 min and its sign-off run
  1 h 09 min on a faster one;
- the ECO routes rewire base nets that the patch does not touch (244 in
  revision 1, 85 of them clock nets; 116 in revision 2, 24 of them clock nets), which
  eco-compare counts; release 1.1's base gave 601 (356) and 193 (95).
  Holding those wires as special nets kept them all but left revision 2's
  patch with 95 router errors at its pins (runs/hold-01.rst), so the plain
  route stays;
- the route repair still makes pin swaps, whose gain it reads without the
  swapped pin's wire (C13); the closure rounds after it judge the result on
  new parasitics and make no swaps.

## Test command

```
make ci
```

`make ci` runs `signoff run signoff/mcd.toml --only
lock,design,bench,mutants,coverage`, the flow through placement with its
constraint, macro and supply checks, the early sign-off of the placed database
(`signoff run --early`), the floorplan and scan check and the TopMetal2 check,
each with the run in which it must fail on a bad input. CI calls it from
`.ci/run`.

`make signoff` builds the base from a clean checkout to GDS, then revision 1
from the base's routed database and revision 2 from revision 1's
(`make eco1`, `make eco2`), and signs each off: `signoff run` on
signoff/mcd.toml, mcd_eco1.toml and mcd_eco2.toml, each beside the
project's own checks of that revision. One sign-off run holds 28 to 35 GB
with its tools, so the sign-off runs take turns: the base's runs while the
revisions are built, then revision 1's and revision 2's. A sign-off run
that is killed fails the target. The defaults are the settings of the
recorded figures (NUM_CORES=10, SIGNOFF_JOBS=6), so a plain `make signoff`
repeats them, and `SIGNOFF_ARGS=--record` writes runs/signoff.csv. At the
end the target prints the time and peak memory of each part
(build/signoff/memory.log). Measured in full-13 (release 1.2) on this
15-core, 47 GB machine: the base to GDS 1 h 57 min, each sign-off run 62 to
64 minutes (most of it the drc decks, up to 34.6 GB), each revision's build
about 30 minutes beside a sign-off run (up to 9.4 GB), 5 h 06 min in all,
with a peak of 37.4 GB in use (runs/full-13.rst; full-09 took 6 h 31 min).
The mended RTL on a slower machine of the same kind (full-15, 2.00 GHz
cores) took 4 h 41 min for the base alone (runs/full-15.rst). Two sign-off runs at once, which would bring it under five hours, do not
fit in memory. `make -j3 handoff` then writes the views that chip integration
takes for every revision (doc/integration.rst, section 9).

## Own checks

These cover what the `signoff` command does not measure. Each has a bad case
that must fail, and each fails when it cannot run.

| Target                  | Check                                                         |
|-------------------------|---------------------------------------------------------------|
| check-floorplan         | floorplan and scan targets of the placed design (17 items)    |
| check-scan-shift        | scan shift through all eight chains of the final netlist (Icarus) |
| check-four-state        | no control output unknown after reset, final netlist (Icarus) |
| check-layout-figures    | utilization, clock insertion delay and skew per corner, SRAM clock advance |
| check-clock-slew        | clock-tree slew at every tree pin against the SDC's 0.5 ns, per corner and mode |
| check-topmetal2         | nothing drawn on TopMetal2, and TM2.bR spacing               |
| eco1-compare, eco2-compare | gates, flops and buffers added, cells resized and moved, clock-tree cells changed, against the start database |

The ECO revisions run the final-layout checks and their comparison with the
start database on their own folders. `make eco-compare-bad` and
`make eco-patch-bad` show that the ECO comparison and the patch's proofs
(flow/scripts/eco_patch.py) fail on bad input, and `make handoff-bad` that the
view check does.

Five tools serve the power, area and hand-off work. None is a sign-off
check, and each has a bad case that must fail (`make classes-bad`,
`make power-screen-bad`, `make hold-endpoints-bad`, `make handoff-ports-bad`):

| Target           | Output                                                           |
|------------------|------------------------------------------------------------------|
| size-classes     | cells by class, clock-tree cells by role (scripts/clock_roles.tcl, the classification that eco-compare uses too), leaves by sinks |
| power-breakdown  | sign-off's per-instance power by unit, class and clock role, checked against its report.json |
| buffer-origins   | buffers, inverters and delay cells by the stage and reason that inserted them |
| power-screen     | power of a placed, tree or routed database at the workload, simulated on its own netlist (an estimate at the typical corner) |
| hold-endpoints   | hold cells by endpoint class, with the hold and setup slack through each |
| handoff-ports    | setup and hold of each input group and clock-to-output of each output group at 20 fF, slow and fast, from a revision's Liberty views (doc/integration.rst section 5) |

Static IR drop is measured by `signoff` itself, with the feed points of the
chip's TopMetal2 grid under [power] in signoff/mcd.toml and the locked bar of
3%, so the project has no IR script of its own.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD with OpenROAD-flow-scripts, Yosys (with read_slang), Verilator,
KLayout and the IHP SG13G2 kit as installed under `$PDK_ROOT` and
`$FLOW_HOME`. Nothing from the kit is copied into the repository.

## Layout of the repository

| Folder      | Content                                                        |
|-------------|----------------------------------------------------------------|
| rtl/        | Verilog RTL, one module per file                               |
| tb/         | testbench `mcd_tb` and the frame-level reference model         |
| eco/        | RTL and bench patches of the two ECO revisions                 |
| flow/       | ORFS settings, constraints by mode, own OpenROAD stages        |
| scripts/    | own checks that sign-off does not make                         |
| mk/         | make fragments of the own checks, the ECOs and the hand-off    |
| signoff/    | sign-off configuration of each revision, the specification's limits, pending list |
| doc/        | specification, ports and registers, review, integration, verification |
| runs/       | table of runs and a record of each run that decided something   |
| tests/cases | inputs that the project writes for its own checks              |

`build/` holds every generated file and is not committed.
