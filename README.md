# mcd: ARINC 818 multicast distributor

`mcd` is the frame store of an avionics display network switch. It takes
class-3 Fibre Channel video frames from four receive MACs as 32-bit streams,
cuts them into 64-byte cells striped over eight data SRAMs, and replicates
every complete frame to any of eight paced transmit MACs. A 144-bit chip bus
crosses the block in two pipeline stages. The block is hardened flat in IHP
SG13G2 at 137 MHz (7.30 ns) with ten kit SRAMs.

![Routed layout](runs/mcd_final.png)

The picture is the routed design of run `full-06` (RTL of commit ab83d63,
flow of commit f390839): the eight data banks in the centre column, the
route SRAM in the north-west and the link SRAM in the south-west corner,
the buffer manager in the south-east.

## Targets and results

The table compares the specification's targets with the latest measurement
and names the run that gave it. Nothing is signed off yet. Timing figures are
sign-off's unless marked as the flow's.

| Target                                   | Specification        | Measured                  | Run                  |
|------------------------------------------|----------------------|---------------------------|----------------------|
| Core clock, slow corner                  | 7.30 ns, WNS >= 0    | WNS +0.013 ns             | full-06 (f390839)    |
| Hold, every corner                       | >= 0                 | +0.020 ns worst           | full-06 (f390839)    |
| Slew, capacitance (sign-off)             | Liberty and SRAM limits | all pins within        | full-06 (f390839)    |
| Clock-pin slew (sign-off)                | 150 ps typical       | 185.4 ps at 5 pins of one gated leaf | full-06 (f390839) |
| Sustained cell interval, slowest port    | <= 16 cycles         | 16 cycles                 | bench (ab83d63)      |
| First word out of an idle output         | <= 12 cycles         | 12 cycles                 | bench (ab83d63)      |
| Outline                                  | die <= 5,720,000 um2 | 2927.61 x 1951.74 um, 5,713,934 um2, 44.9% start | full-06 (f390839) |
| Cells                                    | about 32,000 (estimate); 80,000 planned in the specification, section 10.1 | 79,872 after synthesis, 105,194 at the end | full-06 (f390839) |
| Mutants caught (all, control)            | 26 of 30, 14 of 20   | 26 of 30, 19 of 20        | CI (ab83d63)         |
| Coverage (lines, branches)               | 90%, 90%             | 99.5%, 99.3%; 100% with two exclusions | CI (ab83d63) |
| Global-route overflow                    | none                 | none                      | full-06 (f390839)    |
| Detailed-route violations                | none                 | none; sign-off's routing check clean | full-06 (f390839) |
| Antenna ratio                            | <= 200               | no net over               | full-06 (f390839)    |
| DRC, LVS (kit decks)                     | none                 | clean (drc 3 of 3, lvs 12 of 12)                     | full-06 (f390839)    |
| Scan shift, four-state reset             | every chain, no unknown control output | 8 of 8 chains shift, no unknown output | full-06 (f390839) |
| Whole sign-off run (both modes)          | SIGNOFF PASS         | SIGNOFF OPEN: 28 checks passed, clocks open (clock-pin slew at the typical corner, in signoff/pending)                 | full-06 (f390839)    |
| Static IR drop                           | <= 3% a rail         | passed (ir check)                      | full-06 (f390839)    |
| Clock skew (own check)                   | <= 0.30 ns           | 0.476 ns slow, 0.303 ns typical, 0.198 ns fast                    | full-06 (f390839)    |
| SRAM clock advance (own check)           | 0.45 +- 0.2 ns       | all ten SRAMs within 0.2 ns                     | full-06 (f390839)    |
| Clock-tree slew (own check)              | <= 0.50 ns           | passes, both modes, every corner                   | full-06 (f390839)    |
| ECO revision 1                           | <= 150 gates, < 1% moved, tree frozen | 144 gates and 0.037% moved at the patch step on full-04; not routed | eco1-01 |
| ECO revision 2                           | <= 150 gates, a few flops | about 300 gates, 9 flops (RTL count) | not run |

## Status

The RTL is frozen at commit ab83d63. Closed:

- all twelve bench runs pass, with both bench figures at their limits
  (16 cycles a cell, first word after 12 cycles), and the revisions' benches
  pass too (doc/verification.rst, section 8);
- the flow times what sign-off times: three corners with sign-off's
  capacitance scale, one SPEF per corner (runs/sta-01.rst); the finish stage
  and sign-off read the same slack in full-06;
- setup and hold are met at sign-off in full-06. The SRAMs are clocked 0.45 ns
  ahead of the registers around them (specification, section 9.3), which cut
  the hold delay cells from 6,412 to 2,555, and a repair stage after
  detailed routing sizes drivers, repairs timing and antennas on the
  extracted parasitics and reroutes incrementally (runs/rrp-01.rst);
- electrical limits, antennas, routing, drc and lvs pass at sign-off, and
  the whole run with `--record` (run full-06, flow of commit f390839) ended
  SIGNOFF OPEN with only the clocks check open; runs/signoff.csv is its
  record;
- the NW.b1 markers of full-04 were traced to rows too close to the SRAMs'
  NWell band and the row cuts were widened (runs/nwell-01.rst);
- tie cells are shared (5,627 where there were 14,184), and the planned size
  is derived by class in the specification (runs/size-02.rst);
- the function side of both ECO revisions: RTL and bench patches in eco/,
  built by `make eco1-source` and `make eco2-source`.

Open, each with its row in signoff/pending where sign-off judges it:

- clock-pin slew at the typical corner at 5 pins of one gated leaf that
  crosses the bank column (runs/full-06.rst);
- the own clock-skew check (0.476 ns at the slow corner, 0.303 ns at the
  typical one), after three attempts (runs/cts-07.rst);
- full-06 reused its synthesis and its stages up to tree repair from the same
  scripts in the project's build folder, so no `make signoff` from a clean
  checkout has been made of this flow yet. The head commit adds the split of
  gated leaves at the column (runs/cts-08.rst), tried at the tree only;
- ECOs: revision 1's layout run on the new base, revision 2's gate and flop
  counts (about 300 gates and 9 flops against 150 and a few), equivalence,
  gate simulation and sign-off of both revisions, the hand-off views and
  the release.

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

`make signoff` builds everything from a clean checkout to GDS, runs the
project's own checks (`make own-checks`) and `signoff run signoff/mcd.toml`
side by side. Run full-06 took about two hours to GDS on ten threads, and the whole
sign-off run 63 minutes more, most of it one drc deck.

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

`python3 scripts/size_classes.py NETLIST_OR_DB` counts cells by class for the
size plan, and `make eco-compare-bad` shows that the ECO comparison
(scripts/eco_compare.tcl) fails on a bad database.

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
| flow/       | ORFS settings, constraints by mode, own OpenROAD stages        |
| scripts/    | own checks that sign-off does not make                         |
| mk/         | make fragments of the own checks                               |
| signoff/    | sign-off configuration, the specification's limits, pending list |
| doc/        | specification, ports and registers, review, integration, verification |
| runs/       | table of runs and a record of each run that decided something   |
| tests/cases | inputs that the project writes for its own checks              |

`build/` holds every generated file and is not committed.
