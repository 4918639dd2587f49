# mcd: ARINC 818 multicast distributor

`mcd` is the frame store of an avionics display network switch. It takes
class-3 Fibre Channel video frames from four receive MACs as 32-bit streams,
cuts them into 64-byte cells striped over eight data SRAMs, and replicates
every complete frame to any of eight paced transmit MACs. A 144-bit chip bus
crosses the block in two pipeline stages. The block is hardened flat in IHP
SG13G2 at 137 MHz (7.30 ns) with ten kit SRAMs.

![Placed layout](runs/mcd_place.png)

The picture is the placed design of run `place-03` on commit 3cb77b6: the
eight data banks in the centre column, the route SRAM in the north-west and
the link SRAM in the south-west corner.

## Targets and results

The table compares the specification's targets with the latest measurement
and names the run that gave it. Nothing is signed off yet.

| Target                                   | Specification        | Measured                  | Run                  |
|------------------------------------------|----------------------|---------------------------|----------------------|
| Core clock, slow corner, placed          | 7.30 ns, WNS >= 0    | WNS -0.059 ns, TNS -0.41  | place-03 (3cb77b6)   |
| Register port clock                      | 40 ns, asynchronous  | constrained, met in place-03 | place-03          |
| Sustained cell interval, slowest port    | <= 16 cycles         | 16 cycles                 | bench workload (3cb77b6) |
| First word out of an idle output         | <= 12 cycles         | 12 cycles                 | bench latency (3cb77b6) |
| Outline                                  | 3:2, 45% start       | 2927.6 x 1951.7 um die, 45.0% | place-03         |
| Cells                                    | about 32,000         | 80,509 after ORFS synthesis (53,784 Yosys trial) | size-01 |
| Mutants caught (all, control)            | 26 of 30, 14 of 20   | 25 of 30, 17 of 20        | CI mutant run (3cb77b6) |
| Routing, clock tree, hold, IR, DRC, LVS  | see specification    | not run yet               |                      |

## Status

The figures come from commit 3cb77b6. The RTL of every unit, the testbench
with its reference model, the constraints and the flow through placement
are in place. Closed:

- every unit and all ten SRAMs in the placed design at full size;
- all twelve bench runs pass, with both bench figures at their limits;
- placed slow-corner timing within 5% of the period (-0.059 ns).

Open:

- The design is 80,509 cells after synthesis against about 32,000 planned.
  The ten-entry transmit buffers and two-entry writer cell buffers that fix
  the second review's cases are most of the excess (doc/specification.rst,
  sizing).
- Mutants: 25 of 30 caught against a bar of 26 (signoff/pending). One
  survivor needs a skid-path test; seven change nothing at the ports, with
  the reasons in doc/verification.rst.
- A trial global route of an intermediate RTL had 299 overflows at the bank
  channel ends; the clock tree, routing, GDS and the whole sign-off run are
  not done, and nothing is signed off.
- Gate-level simulation, scan shift simulation, the four-state reset check,
  IR drop and the TopMetal2 check have no run yet.
- The RTL is not frozen.

## Test command

```
make ci
```

`make ci` runs `signoff run signoff/mcd.toml --only lock,design,bench,mutants`,
the flow through placement with its constraint, macro and supply checks, the
early sign-off of the placed database (`signoff run --early`), and the
floorplan and scan check, including the run in which that check must fail on a
bad floorplan. CI calls it from `.ci/run`.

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
| signoff/    | sign-off configuration, the specification's limits, pending list |
| doc/        | specification, ports and registers, review, integration, verification |
| runs/       | table of runs and a record of each run that decided something   |
| tests/cases | inputs that the project writes for its own checks              |

`build/` holds every generated file and is not committed.
