# mcd: ARINC 818 multicast distributor

`mcd` is the frame store of an avionics display network switch. It takes
class-3 Fibre Channel video frames from four receive MACs as 32-bit streams,
cuts them into 64-byte cells striped over eight data SRAMs, and replicates
every complete frame to any of eight paced transmit MACs. A 144-bit chip bus
crosses the block in two pipeline stages. The block is hardened flat in IHP
SG13G2 at 137 MHz (7.30 ns) with ten kit SRAMs.

![Routed layout](runs/mcd_final.png)

The picture is the routed design of run `full-02` (RTL of commit ab83d63,
flow of commit e63a00b): the eight data banks in the centre column, the
route SRAM in the north-west and the link SRAM in the south-west corner.

## Targets and results

The table compares the specification's targets with the latest measurement
and names the run that gave it. Nothing is signed off yet. Timing figures are
sign-off's unless marked as the flow's.

| Target                                   | Specification        | Measured                  | Run                  |
|------------------------------------------|----------------------|---------------------------|----------------------|
| Core clock, slow corner                  | 7.30 ns, WNS >= 0    | WNS -2.640 ns, 673 endpoints, TNS -341.8 ns | full-02 |
| Hold, every corner                       | >= 0                 | -0.097 ns slow, -0.066 ns fast | full-02         |
| Sustained cell interval, slowest port    | <= 16 cycles         | 16 cycles                 | bench (ab83d63)      |
| First word out of an idle output         | <= 12 cycles         | 12 cycles                 | bench (ab83d63)      |
| Outline                                  | 3:2, 45% start       | 2927.6 x 1951.7 um die, 44.9% start, 53.6% routed | full-02 |
| Cells                                    | about 32,000         | 79,872 after synthesis, 103,884 placed | full-02              |
| Mutants caught (all, control)            | 26 of 30, 14 of 20   | 26 of 30, 19 of 20        | CI (ab83d63)         |
| Coverage (lines, branches)               | 90%, 90%             | 99.5%, 99.3%; 100% with two exclusions | CI (ab83d63) |
| Global-route overflow                    | none                 | none                      | full-02              |
| Detailed-route violations                | none                 | 14,483 after three rounds, 12,551 on Metal2 | full-02 |
| Antenna ratio                            | <= 200               | 69 nets over              | full-02              |
| Scan shift, four-state reset             | every chain, no unknown control output | 8 of 8 chains shift, no unknown output | full-02 |
| Whole sign-off run (both modes)          | SIGNOFF PASS         | FAIL on stale and new pending rows; 21 checks passed; antenna, electrical, slack, clocks, routing and lvs failed; drc had not ended at landing | full-02 |
| Static IR drop                           | <= 3% a rail         | passed (ir check)         | full-02              |
| Clock skew (own check)                   | <= 0.30 ns           | 0.871 ns slow, 0.834 ns fast | full-02           |
| Clock-tree slew (own check)              | <= 0.50 ns           | 1.557 ns at one gate-tree buffer, 4 problems a mode | full-02 |

## Status

The RTL is frozen at commit ab83d63. A later change to it needs a reason from
a report, a review or a failing test. Closed:

- all twelve bench runs pass, with both bench figures at their limits
  (16 cycles a cell, first word after 12 cycles);
- mutants 26 of 30 and 19 of 20, coverage 99.5% of lines and 99.3% of
  branches before the two listed exclusions, all in CI;
- `make signoff` ran from a clean checkout to GDS, the project's own checks
  and the sign-off run with `--record` (run full-02); one drc deck had not
  ended at landing, so the run's verdict and runs/signoff.csv are not in the
  repository yet;
- global routing has no overflow with its own derating;
- the rows no longer run under the SRAMs (full-01's lvs found 267,813 faults
  at their edges).

Open, each with its row in signoff/pending where sign-off judges it:

- Timing: sign-off reads setup -2.640 ns (673 endpoints), worst inside the
  writers' gated cell buffers, and hold -0.097 ns. Three clock faults are
  known (runs/full-02.rst): the capture registers in the bank channels were
  clocked across the banks, the clock gates sit on the tree builder's macro
  tree and one of its nets crosses the bank column, and the registers behind
  one writer gate spread over up to 1 mm. The channel trees of
  runs/cts-05.rst, committed after full-02 and not yet run through detailed
  routing, remove the first.
- Routing: detailed routing stopped after three rounds with 14,483
  violations, mostly Metal2; 69 nets break the antenna ratio. An antenna
  round after detailed routing (commit e3a685c, after full-02) left 3 of
  full-01's 75 on its routed database.
- Electrical: capacitance and slew on the capture registers' read buses
  (485 fF against 300 fF), and one gated-clock root with 16 sinks against
  Liberty's 8.
- Layout: lvs finds 2,022 shorts, from the unfinished detailed route, and
  one wire touching bank 3's inner Metal2; the rows' 267,813 macro-edge faults
  of full-01 are gone. One drc deck had not ended at landing; the others
  marked 4,279 back-end shapes (4,011 of them M2.b) and 4 NW.b1.
- The recorded sign-off run ends FAIL, because the pending list of its commit
  still held full-01's rows and none for drc, lvs and the new routing items.
  signoff/pending is now written from full-02; a partial run with it ends
  OPEN for antenna, electrical, slack and clocks.
- The own checks of clock skew and clock-tree slew fail.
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
side by side. Run full-02 took about two hours to GDS on twelve threads, and
sign-off about an hour more.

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
