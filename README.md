# mcd: ARINC 818 multicast distributor

`mcd` is the frame store of an avionics display network switch. It takes
class-3 Fibre Channel video frames from four receive MACs as 32-bit streams,
cuts them into 64-byte cells striped over eight data SRAMs, and replicates
every complete frame to any of eight paced transmit MACs. A 144-bit chip bus
crosses the block in two pipeline stages. The block is hardened flat in IHP
SG13G2 at 137 MHz (7.30 ns) with ten kit SRAMs. Two functional ECOs are built
on its routed database: revision 1 (`mcd-eco1`, whole-frame pacing) and
revision 2 (`mcd-eco2`, a free-cell reserve for priority routes).

![Routed layout](runs/mcd_final.png)

The picture is the routed base of run `full-07` (RTL of commit ab83d63, flow
of commit 85909bb): the eight data banks in the centre column, the route SRAM
in the north-west and the link SRAM in the south-west corner, the buffer
manager in the south-east.

## Release 1.0

Release 1.0 is declared by the commit that adds this section. Its base is run
full-07, built by `make signoff` from a clean checkout of commit 85909bb to
GDS, with its whole sign-off run. Its two ECO revisions are runs eco1-04 and
eco2-03, built by `make eco1` (commit 9f4b3e3) and `make eco2 -o eco1`
(commit c4f49be) on full-07's routed database in the same build folder,
where every base stage reported up to date. The figures below are those
runs'. **No revision is signed off**: the base and revision 1 end open on the
items in signoff/pending, and revision 2 has had only part of its sign-off
run and fails the project's scan shift check (Status).

## Targets and results

The table compares the specification's targets with each revision's
measurement and names the run that gave it. Timing figures are sign-off's
unless marked as the flow's.

| Target                                   | Specification        | Base (full-07)           | Revision 1 (eco1-04)   | Revision 2 (eco2-03)   |
|------------------------------------------|----------------------|--------------------------|------------------------|------------------------|
| Core clock, slow corner                  | 7.30 ns, WNS >= 0    | +0.025 ns                | +0.025 ns             | +0.006 ns |
| Hold, every corner                       | >= 0                 | +0.023 ns                | +0.023 ns              | +0.023 ns              |
| Slew, capacitance, fanout                | Liberty and SDC limits | all within             | all within              | all within              |
| Clock-pin slew                           | 150 ps typical       | 154.88 ps at one pin     | same tree              | same tree              |
| Equivalence to the RTL                   | proved               | proved                   | proved             | proved             |
| DRC, LVS (kit decks)                     | none                 | clean                    | clean (drc of a second run) | not run |
| Antenna ratio                            | <= 200               | no net over              | 2 nets over (304, 352)               | no net over |
| Static IR drop                           | <= 3% a rail         | passed                   | passed                | not run                |
| Whole sign-off run                       | SIGNOFF PASS         | SIGNOFF OPEN (clocks)    | every check reported passed or open (antenna, clocks); mutants of the second run unfinished at release | partial run: equiv, slack, electrical, antenna, frozen pass; clocks open; the rest not run |
| Gates added by the ECO                   | <= 150               | n/a                      | 120             | 41 |
| Flops added by the ECO                   | a few (at most 5)    | n/a                      | 0             | 5             |
| Placed cells moved by the ECO            | under 1%             | n/a                      | 0.000%             | 0.002% (2 cells) |
| Clock-tree cells changed by the ECO      | none                 | n/a                      | 0 of 6,199             | 0 of 6,199             |
| Sustained cell interval, slowest port    | <= 16 cycles         | 16 cycles                | 16 cycles              | 16 cycles              |
| First word out of an idle output         | <= 12 cycles         | 12 cycles                | 12 cycles              | 12 cycles              |
| Mutants caught (all, control)            | 26 of 30, 14 of 20   | 26 of 30, 19 of 20       | 27 of 30, 19 of 20     | 27 of 30, 19 of 20     |
| Coverage (lines, branches)               | 90%, 90%             | 613 of 616, 279 of 281   | 610 of 610, 277 of 277 | 615 of 615, 280 of 280 |
| Outline                                  | die <= 5,720,000 um2 | 2927.61 x 1951.74 um, 5,713,934 um2 | same        | same                   |
| Cells                                    | about 32,000 (estimate); 80,000 planned (specification, section 10.1) | 79,872 after synthesis, 105,284 at the end | 105,409 placed | 105,461 placed |
| Clock skew (own check)                   | <= 0.30 ns           | 0.455 ns slow, 0.284 typ, 0.194 fast | same tree  | same tree              |
| Scan shift, four-state reset (own)       | every chain, no unknown control output | 8 of 8, none | 8 of 8, none    | scan shift **fails** on 8 of 8 chains; four-state passes |
| Clock-tree slew, TopMetal2, SRAM clock advance (own) | 0.50 ns, TM2.bR, 0.45 +- 0.2 ns | all pass | all pass   | pass                  |

The bench, mutant and coverage figures of the revisions come from
`signoff run signoff/mcd_eco1.toml` and `signoff/mcd_eco2.toml` with
`--only design,bench,mutants,coverage` on the release's patches
(doc/verification.rst, section 8). Power at the workload is 136.5 mW in
full-07 (sign-off's power check, typical corner).

## Status

Closed:

- all twelve bench runs pass on every revision, with both bench figures at
  their limits;
- the base's whole sign-off run from a clean checkout passes every check but
  the clock-pin slew at one pin (full-07), with setup, hold, drc, lvs,
  equivalence, antenna, IR and electrical limits met;
- the flow times what sign-off times (finish stage +0.025 ns, sign-off
  +0.026 ns), the SRAMs are clocked 0.45 ns ahead of their registers, a repair
  stage after detailed routing closes timing and antennas on the extracted
  parasitics, and the closure findings C1 to C11 each have a run record
  (doc/design_review.rst, section 3);
- both ECOs are scripted stages on the routed database (`make eco1`,
  `make eco2`) whose patch is proved against the revision's synthesis
  (eco_patch.py, with ABC), within the ECO's gate and flop budget (120 gates
  and no flop, 41 gates and 5 flops), with the tree frozen;
- `make handoff` writes and checks every view of every revision
  (doc/integration.rst, section 9).

Open, each with its row in signoff/pending:

- clock-pin slew at the typical corner, 154.88 ps against 150 ps at one
  register that the tree builder left on a branch net (runs/full-07.rst), in
  every revision, since the ECOs keep the base's tree;
- the own clock-skew check, 0.455 ns at the slow corner against 0.30 ns,
  after three attempts (runs/cts-07.rst);
- revision 1's two antenna nets, which the ECO's single reroute after its
  diodes leaves, because a second antenna round stopped on DRT-1231
  (runs/eco1-04.rst);
- revision 2 (eco2-03): the scan shift check fails on all eight chains of
  its netlist, cause not found; its sign-off was run for equivalence,
  frozen, slack, electrical, antenna and clocks only. The first layout
  (eco2-02) failed equivalence because its patch was derived against
  revision 1's synthesis names, which the ECO flow now replaces with revision
  1's final netlist (runs/eco2-02.rst, runs/eco2-03.rst);
- the SPEF names one clock gate that timing repair cloned without escaping
  the hierarchy divider, so the own checks and the views read its two clock
  nets without parasitics (sign-off's parasitics check passes).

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
project's own checks of that revision. A revision's sign-off starts as soon
as its layout exists. In full-07 the base took 2 h 14 min to GDS at eight
threads and its sign-off run 70 minutes, most of it the drc decks. Each ECO
stage took about 40 minutes from the patch to the GDS at eight threads. `make -j3 handoff` then writes the views that chip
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

`python3 scripts/size_classes.py NETLIST_OR_DB` counts cells by class for the
size plan.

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
