# mcd: ARINC 818 multicast distributor

`mcd` is the frame store of an avionics display network switch. It takes
class-3 Fibre Channel video frames from four receive MACs as 32-bit streams,
cuts them into 64-byte cells striped over eight data SRAMs, and replicates
every complete frame to any of eight paced transmit MACs. A 144-bit chip bus
crosses the block in two pipeline stages. The block is hardened flat in IHP
SG13G2 at 137 MHz (7.30 ns) with ten kit SRAMs. Two functional ECOs are built
on its routed database: revision 1 (`mcd-eco1`, whole-frame pacing) and
revision 2 (`mcd-eco2`, a free-cell reserve for priority routes).

![Routed layout](runs/full-16.png)

The picture is the routed base of release 1.3 (run full-19, commit
ee8b799), which drew it byte for byte as run full-16 did: the eight data
banks in the centre column, the route SRAM in the north-west and the link
SRAM in the south-west corner, the buffer manager in the south-east.

## Release 1.3

Release 1.3 is run full-19 (runs/full-19.rst). A clean checkout of commit
ee8b799, with the specification's lock beside it, ran `make signoff
SIGNOFF_ARGS=--record` with the Makefile's defaults (NUM_CORES=10,
SIGNOFF_JOBS=6). It built the base to GDS and both revisions on it, and
signed off all three: **SIGNOFF PASS mcd (29 checks passed), SIGNOFF PASS
mcd-eco1 (30) and SIGNOFF PASS mcd-eco2 (30)**. runs/signoff.csv holds this
run's recorded figures. The own skew check is the one miss, listed in
signoff/pending, so the target failed (make exited 2). The hand-off views of all three
were written from this run's databases and pass their check (12 of 12
each). Later commits change documents and run records only.

Release 1.3 mends three faults seen at the ports of release 1.2. Route
accesses could wait for ever behind short frames, behind four busy lanes,
or while the buffer was full. A lane that oversubscribed an output could
shut a higher lane out of that output's queue for ever. A register-port
reset could tear a register write. doc/interface.rst (sections 2.3, 6.1, 7
and 8) gives the rules and bounds that now hold, and runs/ports-01.rst the
causes and the directed tests, each of which fails on release 1.2's RTL.
The revisions take the mends from the base sources. The mends add 90 flops
and about 900 logic cells, and the tree and closure stages were changed for
the new layout (doc/design_review.rst, C16 to C21).

Power at the typical corner over the bench's workload, from sign-off's
power check, and cells by class from `make size-classes` on each final
database, beside release 1.2's:

| Figure                  |   1.2 base |   1.3 base | 1.2 rev. 1 | 1.3 rev. 1 | 1.2 rev. 2 | 1.3 rev. 2 |
|-------------------------|------------|------------|------------|------------|------------|------------|
| power_mw                |    121.584 |    121.652 |    121.654 |    121.733 |    121.730 |    121.819 |
| clock_power_mw          |     35.458 |     35.826 |     35.480 |     35.853 |     35.524 |     35.902 |
| sequential_power_mw     |     47.560 |     47.770 |     47.562 |     47.778 |     47.592 |     47.808 |
| combinational_power_mw  |     20.698 |     20.187 |     20.744 |     20.234 |     20.745 |     20.240 |
| macro_power_mw          |     17.869 |     17.869 |     17.869 |     17.869 |     17.869 |     17.869 |
| internal_power_mw       |     89.228 |     89.923 |     89.230 |     89.924 |     89.260 |     89.952 |
| switching_power_mw      |     32.325 |     31.698 |     32.393 |     31.778 |     32.438 |     31.836 |
| leakage_power_mw        |      0.031 |      0.032 |      0.031 |      0.032 |      0.031 |      0.032 |
| workload_energy_nj      |    13807.5 |    13815.3 |    13815.5 |    13824.5 |    13824.1 |    13834.2 |
| setup, slow corner (ns) |     +0.106 |     +0.107 |     +0.080 |     +0.031 |     +0.101 |     +0.025 |
| hold, every corner (ns) |     +0.030 |     +0.030 |     +0.030 |     +0.024 |     +0.029 |     +0.021 |
| cell_area_um2           |  2,023,230 |  2,044,252 |  2,025,213 |  2,045,992 |  2,026,173 |  2,046,765 |
| standard cells          |    105,221 |    106,206 |    105,328 |    106,318 |    105,381 |    106,368 |
| flops                   |     16,915 |     17,005 |     16,915 |     17,005 |     16,920 |     17,010 |
| logic                   |     52,337 |     53,233 |     52,345 |     53,241 |     52,370 |     53,272 |
| clock gates             |        314 |        314 |        314 |        314 |        314 |        314 |
| ties                    |      5,627 |      5,621 |      5,627 |      5,621 |      5,627 |      5,621 |
| buffers                 |     21,112 |     20,909 |     21,197 |     20,977 |     21,212 |     20,987 |
| hold delay cells        |      2,429 |      2,665 |      2,429 |      2,665 |      2,429 |      2,665 |
| clock tree              |      5,952 |      5,948 |      5,952 |      5,948 |      5,952 |      5,948 |
| antenna diodes          |        535 |        511 |        549 |        547 |        557 |        551 |

The workload takes 113563.734 ns on every level of both releases. Each
level stays under the power bar of release 1.2 (10% below release 1.1:
122.77, 122.84 and 122.92 mW).

## Earlier releases

Release 1.2 is run full-13 (runs/full-13.rst), a clean checkout of commit
82a4702 that signed off all three levels (121.584, 121.654 and 121.730 mW).
It has release 1.1's RTL and recovers 10.9% of its power in the layout
(runs/power-01.rst, doc/design_review.rst section 5). Release 1.1 is run
full-09 (runs/full-09.rst, commit 9e33fcd), which signed off all three
levels at 136.41, 136.49 and 136.57 mW. Release 1.0 is run full-08 (commit
f2a4db3), which signed off the base alone. A release rebuilds from its
commit: check it out and run `make signoff`.

## Targets and results

The table compares the specification's targets with each revision's
measurement in run full-19 (release 1.3). Timing figures are sign-off's.

| Target                                   | Specification        | Base                     | Revision 1             | Revision 2             |
|------------------------------------------|----------------------|--------------------------|------------------------|------------------------|
| Core clock, slow corner                  | 7.30 ns, WNS >= 0    | +0.107 ns                | +0.031 ns              | +0.025 ns |
| Hold, every corner                       | >= 0                 | +0.030 ns                | +0.024 ns              | +0.021 ns |
| Slew, capacitance, fanout                | Liberty and SDC limits | all within             | all within             | all within |
| Clock-pin slew                           | 150 ps typical       | 140.87 ps                | 141.16 ps              | 142.30 ps |
| Equivalence to the RTL                   | proved               | proved                   | proved                 | proved |
| DRC, LVS (kit decks)                     | none                 | clean                    | clean                  | clean |
| Antenna ratio                            | <= 200               | no net over              | no net over            | no net over |
| Static IR drop                           | <= 3% a rail         | 0.09% VDD, 0.13% VSS     | 0.09% VDD, 0.13% VSS   | 0.09% VDD, 0.13% VSS |
| Whole sign-off run                       | SIGNOFF PASS         | **SIGNOFF PASS**, 29 passed | **SIGNOFF PASS**, 30 passed | **SIGNOFF PASS**, 30 passed |
| Gates added by the ECO                   | <= 150               | n/a                      | 120                    | 44 |
| Flops added by the ECO                   | a few (at most 5)    | n/a                      | 0                      | 5 |
| Placed cells moved by the ECO            | under 1%             | n/a                      | 0.000%                 | 0.000% |
| Clock-tree cells changed by the ECO      | none                 | n/a                      | 0 of 6,262             | 0 of 6,262 |
| Sustained cell interval, slowest port    | <= 16 cycles         | 16 cycles                | 16 cycles              | 16 cycles |
| First word out of an idle output         | <= 12 cycles         | 12 cycles                | 12 cycles              | 12 cycles |
| Mutants caught (all, control)            | 26 of 30, 14 of 20   | 26 of 30, 19 of 20       | 27 of 30, 19 of 20     | 27 of 30, 19 of 20 |
| Coverage (lines, branches)               | 90%, 90%             | 671 of 671, 327 of 328   | 671 of 671, 327 of 328 | 676 of 676, 330 of 331 |
| Outline                                  | die <= 5,720,000 um2 | 2927.61 x 1951.74 um, 5,713,934 um2 | same        | same                   |
| Cells                                    | about 32,000 (estimate); 80,000 planned (specification, section 10.1) | 81,027 after synthesis, 106,206 placed | 106,318 placed | 106,368 placed |
| Power at the workload (sign-off, typical corner) | release 1.2's bars: 122.77, 122.84, 122.92 mW | 121.652 mW | 121.733 mW | 121.819 mW |
| Clock skew (own check)                   | <= 0.30 ns           | 0.758 ns slow, 0.472 typ, 0.326 fast | 0.756 ns slow | 0.756 ns slow |
| Scan shift, four-state reset (own)       | every chain, no unknown control output | 8 of 8, none | 8 of 8, none    | 8 of 8, none |
| Clock-tree slew, TopMetal2, SRAM clock advance (own) | 0.50 ns, TM2.bR, 0.45 +- 0.2 ns | all pass | all pass               | all pass |

The bench, mutant and coverage figures of each level come from its sign-off
run's design, bench, mutants and coverage checks (doc/verification.rst,
section 8). The one branch not covered on each level is the writer's
shortcut to the route state when a lookup result arrives in the same cycle
(rtl/rx_writer.v), which is reachable but no test reaches it.

## Status

Closed:

- the base and both revisions of release 1.3 are signed off: one
  clean-checkout `make signoff` (full-19) passed every check of all three,
  with setup, hold, clock-pin slew, drc, lvs, equivalence, antenna, IR and
  electrical limits met, and the hand-off views of each are written,
  checked and read back with every net annotated (12 of 12 each);
- the three port faults of release 1.2 are mended in the base and in both
  ECO patches, each with a directed test that fails on release 1.2's RTL,
  and the access bound, the owed-frame rule and the register-port reset
  rule are stated in doc/interface.rst (runs/ports-01.rst);
- all twelve bench runs pass on every revision, with both bench figures at
  their limits;
- the flow times what sign-off times, the SRAMs are clocked 0.45 ns ahead
  of their registers, a repair stage after detailed routing closes timing
  on the extracted parasitics and closure rounds after it size cells, mend
  antennas and delay capture clocks with room, and the closure findings C1
  to C21 each have a run record (doc/design_review.rst, section 3);
- both ECOs are scripted stages on the routed database (`make eco1`,
  `make eco2`) whose patch is proved against the revision's synthesis
  (eco_patch.py, with ABC) and keeps the scan chains' outputs, within the
  ECO's gate and flop budget (120 gates and no flop, 44 gates and 5 flops),
  with the tree frozen. The ECO repair reads electrical limits and
  clock-pin slew as the closure does (C21);
- the SPEF of every stage and view names the cloned clock gate so that it
  reads back, and every read-back fails on a net with loads but without
  parasitics (runs/spef-01.rst);
- the sign-off runs of `make signoff` take turns, so no two run at once,
  and a killed run fails the target (runs/schedule-01.rst).

Open:

- the own clock-skew check, 0.758 ns at the slow corner against 0.30 ns on
  the base (0.472 ns typical, 0.326 ns fast), 0.756 ns on each revision,
  in signoff/pending. The closure stage delays a few registers' capture
  clocks on purpose, and the attempts on each tree are listed there;
- `make signoff` took 5 h 04 min in full-19, over the five hours aimed at.
  Two sign-off runs at once would meet the time but need about 65 GB
  (runs/full-09.rst);
- the ECO repair's reroute of patch nets away from a slow clock leaf (C21)
  has not been called on by any run, since no revision had such a leaf;
- the ECO routes rewire base nets that the patch does not touch (228 in
  revision 1, 64 of them clock nets; 73 in revision 2, 21 of them clock
  nets), which eco-compare counts. Holding those wires as special nets
  left release 1.1's revision 2 with 95 router errors at its pins
  (runs/hold-01.rst), so the plain route stays;
- the route repair still makes pin swaps, whose gain it reads without the
  swapped pin's wire (C13); the closure rounds after it judge the result on
  new parasitics and make no swaps;
- the testbench's known gaps are listed in doc/verification.rst, section 7.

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
(build/signoff/memory.log). Measured in full-19 (release 1.3) on this
15-core, 47 GB machine: the base to GDS 1 h 48 min, each sign-off run
61 to 74 minutes, each revision's build 33 to 42 minutes beside the base's
sign-off run, 5 h 04 min in all, with a peak of 36.4 GB in use, 2.7 GB
of it the hand-off views written beside it (runs/full-19.rst). Two
sign-off runs at once, which would bring it well under five hours, do not
fit in memory. `make -j3 handoff` then writes the views that chip
integration takes for every revision (doc/integration.rst, section 9).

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

Six targets serve the power, area and hand-off work. None is a sign-off
check, and each has a bad case that must fail (`make classes-bad` for the
first three, `make power-screen-bad`, `make hold-endpoints-bad` and
`make handoff-ports-bad`):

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
