# mcd: ARINC 818 multicast distributor

`mcd` is the frame store of an avionics display network switch. It takes
class-3 Fibre Channel video frames from four receive MACs as 32-bit streams,
cuts them into 64-byte cells striped over eight data SRAMs, and replicates
every complete frame to any of eight paced transmit MACs. A 144-bit chip bus
crosses the block in two pipeline stages. The block is hardened flat in IHP
SG13G2 at 137 MHz (7.30 ns) with ten kit SRAMs.

![Routed layout](runs/mcd_final.png)

The picture is the routed design of run `full-01` (RTL of commit ab83d63,
flow of commit 504dbb7): the eight data banks in the centre column, the
route SRAM in the north-west and the link SRAM in the south-west corner.

## Targets and results

The table compares the specification's targets with the latest measurement
and names the run that gave it. Nothing is signed off yet. Timing figures of
full-01 come from the flow's own extraction; the sign-off run's figures are in
runs/full-01.rst.

| Target                                   | Specification        | Measured                  | Run                  |
|------------------------------------------|----------------------|---------------------------|----------------------|
| Core clock, slow corner                  | 7.30 ns, WNS >= 0    | WNS -0.450 ns, TNS -10.4 ns at global route | full-01 |
| Hold, both corners                       | >= 0                 | -2.162 ns at global route (capture registers in the bank channels) | full-01 |
| Sustained cell interval, slowest port    | <= 16 cycles         | 16 cycles                 | bench (ab83d63)      |
| First word out of an idle output         | <= 12 cycles         | 12 cycles                 | bench (ab83d63)      |
| Outline                                  | 3:2, 45% start       | 2927.6 x 1951.7 um die, 45.0% start, 54% after repair | full-01 |
| Cells                                    | about 32,000         | 79,872 after synthesis, 103,851 placed | full-01 |
| Mutants caught (all, control)            | 26 of 30, 14 of 20   | 26 of 30, 19 of 20        | CI (ab83d63)         |
| Coverage (lines, branches)               | 90%, 90%             | 99.5%, 99.3%; 100% with two exclusions | CI (ab83d63) |
| Global-route overflow                    | none                 | none                      | full-01              |
| Detailed-route violations                | none                 | 13,997 after two rounds  | full-01              |
| Scan shift, four-state reset             | every chain, no unknown control output | 8 of 8 chains shift, no unknown output | full-01 netlist |
| Whole sign-off run (both modes)          | SIGNOFF PASS         | not finished in the session; 23 checks passed, antenna, electrical, slack, clocks and routing failed before drc and lvs ended | full-01 |
| Static IR drop                           | <= 3% a rail         | passed (ir check)         | full-01              |
| Clock skew (own check)                   | <= 0.30 ns           | 2.166 ns slow, 1.644 ns fast | full-01           |

## Status

The RTL is frozen at commit ab83d63. A later change to it needs a reason from
a report, a review or a failing test. The figures below come from that RTL and
the flow of commit 504dbb7. Closed:

- all twelve bench runs pass, with both bench figures at their limits
  (16 cycles a cell, first word after 12 cycles);
- mutants 26 of 30 and 19 of 20, coverage 99.5% of lines and 99.3% of
  branches before the two listed exclusions, all in CI;
- the flow runs from a clean checkout through synthesis, floorplan, scan,
  placement, clock tree, repair, global and detailed routing, fill and GDS;
- global routing has no overflow with its own derating (run groute-07).

Open, each with its row in signoff/pending where sign-off judges it:

- Timing: sign-off reads setup -1.62 ns (353 endpoints) and hold -0.46 ns at
  the fast corner. The capture registers in the bank channels get their clock
  from buffers above the banks, and the routed nets reach the channels only
  through their ends, so those leaves come up to 2 ns late (runs/full-01.rst).
  A trial with a tree per channel (cts-04) was worse and is not committed.
- Routing: detailed routing was stopped after two rounds with 13,997
  violations, mostly Metal2 spacing and shorts; sign-off's routing check finds
  3,853 shorts. 75 nets break the antenna rule.
- Electrical: slew and capacitance on the capture registers' outputs, and two
  gated-clock roots with 16 sinks against Liberty's 8.
- The whole sign-off run of full-01 had not ended (drc and lvs) when the
  session closed, so its verdict and runs/signoff.csv are not recorded. The
  pending rows were written from the checks that had ended.
- `make signoff` ran in one go from a clean checkout only through the clock
  tree; the routed result came from the same placement in a second folder.
- The own checks of clock skew and clock-tree slew fail, and the scan-shift
  bad case was not caught on the final netlist (signoff/pending).
- Size: 79,872 cells after synthesis against about 32,000 in the
  requirements (signoff/pending size_plan).

## Test command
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
project's own checks (`make own-checks`) and then `signoff run
signoff/mcd.toml`. It takes about four hours on eight cores.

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
