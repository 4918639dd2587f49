# mcd: ARINC 818 multicast distributor

`mcd` is the frame store of an avionics display network switch. It takes
class-3 Fibre Channel video frames from four receive MACs as 32-bit streams,
cuts them into 64-byte cells striped over eight data SRAMs, and replicates
every complete frame to any of eight paced transmit MACs. A 144-bit chip bus
crosses the block in two pipeline stages. The block is hardened flat in IHP
SG13G2 at 137 MHz (7.30 ns) with ten kit SRAMs.

![Routed layout](runs/mcd_final.png)

The picture is the routed design of run `full-04` (RTL of commit ab83d63,
flow of commit 2e223c7): the eight data banks in the centre column, the
route SRAM in the north-west and the link SRAM in the south-west corner.

## Targets and results

The table compares the specification's targets with the latest measurement
and names the run that gave it. Nothing is signed off yet. Timing figures are
sign-off's unless marked as the flow's.

| Target                                   | Specification        | Measured                  | Run                  |
|------------------------------------------|----------------------|---------------------------|----------------------|
| Core clock, slow corner                  | 7.30 ns, WNS >= 0    | WNS -0.876 ns, 205 endpoints, TNS -38.94 ns | full-04 |
| Hold, every corner                       | >= 0                 | -0.123 ns slow, -0.128 ns typical, -0.116 ns fast | full-04 |
| Sustained cell interval, slowest port    | <= 16 cycles         | 16 cycles                 | bench (ab83d63)      |
| First word out of an idle output         | <= 12 cycles         | 12 cycles                 | bench (ab83d63)      |
| Outline                                  | 3:2, 45% start       | 2927.6 x 1951.7 um die, 44.9% start, 53.3% routed | full-04 |
| Cells                                    | about 32,000         | 79,872 after synthesis    | full-04              |
| Mutants caught (all, control)            | 26 of 30, 14 of 20   | 26 of 30, 19 of 20        | CI (ab83d63)         |
| Coverage (lines, branches)               | 90%, 90%             | 99.5%, 99.3%; 100% with two exclusions | CI (ab83d63) |
| Global-route overflow                    | none                 | none                      | full-03              |
| Detailed-route violations                | none                 | none; sign-off's routing and lvs checks clean | full-04 |
| Antenna ratio                            | <= 200               | 3 nets over               | full-04              |
| DRC (kit decks)                          | none                 | 5 NW.b1 markers at SRAM edges | full-04          |
| Scan shift, four-state reset             | every chain, no unknown control output | 8 of 8 chains shift, no unknown output | full-04 |
| Whole sign-off run (both modes)          | SIGNOFF PASS         | full-03: SIGNOFF OPEN, 22 checks passed, every failing item in its pending list. full-04: 22 passed, antenna, drc, slack and electrical open; FAIL on full-03's rows that nothing fails under now; the list is rewritten from it | full-03, full-04 |
| Static IR drop                           | <= 3% a rail         | passed (ir check)         | full-04              |
| Clock skew (own check)                   | <= 0.30 ns           | 0.455 ns slow, 0.242 ns fast | full-04           |
| Clock-tree slew (own check)              | <= 0.50 ns           | 0.315 ns worst, both modes | full-04             |

## Status

The RTL is frozen at commit ab83d63. A later change to it needs a reason from
a report, a review or a failing test. Closed:

- all twelve bench runs pass, with both bench figures at their limits
  (16 cycles a cell, first word after 12 cycles);
- mutants 26 of 30 and 19 of 20, coverage 99.5% of lines and 99.3% of
  branches before the two listed exclusions, all in CI;
- `make signoff` ran from a clean checkout to GDS, the project's own checks
  and the whole sign-off run with `--record` (run full-03, flow of commit
  10089d4): SIGNOFF OPEN, every failing item in signoff/pending with its
  figure; runs/signoff.csv is that run's record, written by `signoff run
  --record`;
- global routing has no overflow with its own derating;
- the clock tree's column crossing of full-02 is gone (clock-tree slew
  passes the own check), and the capture registers in the bank channels
  have trees of their own;
- detailed routing ends clean: twenty rounds (trial drt-01, commit
  e3265bc) and rows cut 1.5 um clear of the SRAMs' pin edges (commit
  1211b2c) gave run full-04 no routing violation, and sign-off's routing
  and lvs checks pass on it.

Open, each with its row in signoff/pending where sign-off judges it. The
list is written from full-04's whole run, which ended FAIL only on rows of
full-03's list under which nothing fails now; a whole run with the new list
has not been made, and it needs `--record`, since runs/signoff.csv holds
full-03's figures.

- Timing: setup -0.876 ns (205 endpoints) on the banks' data-in paths from
  the schedulers, on which hold repair put delay cells; hold -0.128 ns
  (typical corner) at the route SRAM's data-in pins from the register file.
- Electrical: read-bus capacitance 362.6 fF against 300 fF (16 pins) and
  slew at bank data-in pins (0.729 ns against the SRAM's 0.595 ns, 11
  pins); no repair runs after detailed routing.
- Antenna: 3 nets after the antenna round.
- drc: five NW.b1 markers at SRAM edges, not from the route; not traced yet.
- The own clock-skew check fails at the slow corner (0.455 ns against 0.30).
- Size: 79,872 cells after synthesis against about 32,000 in the
  requirements (signoff/pending size_plan).
- ECOs: not started.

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
side by side. Run full-04 took 67 minutes to GDS on twelve threads, and
the whole sign-off run 73 minutes more, most of it one drc deck.

## Own checks

These cover what the `signoff` command does not measure. Each has a bad case
that must fail, and each fails when it cannot run.

| Target                  | Check                                                         |
|-------------------------|---------------------------------------------------------------|
| check-floorplan         | floorplan and scan targets of the placed design (17 items)    |
| check-scan-shift        | scan shift through all eight chains of the final netlist (Icarus) |
| check-four-state        | no control output unknown after reset, final netlist (Icarus) |
| check-layout-figures    | utilization, clock insertion delay and skew per corner       |
| check-clock-slew        | clock-tree slew at every tree pin against the SDC's 0.5 ns, per corner and mode |
| check-topmetal2         | nothing drawn on TopMetal2, and TM2.bR spacing               |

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
