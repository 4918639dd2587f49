==========================================================
spef-01: parasitics of the cloned clock gate, read back
==========================================================

Timing repair cloned the register port's command clock gate at the top
level and named the copy after its module path,
``clone_1_u_registers/u_command_gate/u_cell``, with the output net
``clonenet_1_u_registers/command_clk``. The database holds both names with
a plain '/', and write_spef printed them so. OpenSTA reads such a name on
the database as a path through module instances that do not exist, so every
session that read a flow SPEF on the database (the finish reports, the own
layout checks, the hand-off constraints and models, the ECO repair) warned
and left four nets with loads without their parasitics::

  [WARNING STA-1648] ... instance clone_1_u_registers/u_command_gate/u_cell:CLK not found.
  [WARNING STA-1650] ... net clonenet_1_u_registers/command_clk not found.

The clock tree's own nets below the gate (``clknet_*_clonenet_1_...``) are
held with an escaped divider and read back correctly.

Cause and fix
=============

A cut-down SPEF with the five affected nets was read on full-08's
6_final.odb with the names plain, with '\\/' and with other escapes, and
with another divider. Each form gave the same 16 warnings, so no SPEF name
reaches these two objects on the database. The fix has two parts
(flow/scripts/spef_names.tcl):

- the finish stage escapes every divider in the name map that follows the
  deepest module instance of a name (two names here), so the SPEF itself
  names them as the Verilog does;
- each session that reads a SPEF on the database renames the two objects in
  memory to the escaped form before read_spef. The finish stage does so only
  after it has written the database, DEF, netlist and SPEF; the ECO repair
  gives the names back before it saves.

``check_parasitic_annotation`` then counts, per corner, the nets with a
driver and at least one load whose parasitics are missing or miss a load,
prints them and stops the script on any. Drivers without loads (976 here:
unused SRAM outputs and dangling gates) need none and are only counted.
The hand-off read-back, the own layout checks, the finish stage and the ECO
repair run it.

Results on full-08
==================

The finish stage was run again on full-08's repair database in a scratch
folder, and the hand-off views of the base were written and checked there.

=================================================  ======  =====
Figure                                             Before  After
=================================================  ======  =====
STA-1648/1650 warnings, finish and layout checks   60      0
STA-1648/1650 warnings, hand-off model / SDC logs  20 / 60 0
Nets with loads without parasitics, each corner    4       0
Setup / hold slack at the finish stage (ns)        +0.090 / +0.009  +0.090 / +0.009
=================================================  ======  =====

6_final.odb, 6_final.def and 6_final.v compared byte for byte equal with
full-08's. The SPEF differs in its date and the two name-map lines. The
clone's 19 registers now get their clock 12.6 ps later at the slow corner
and their worst path has 1.641 ns of slack (1.654 before). ``make
handoff-base`` passed 12 of 12, with the latency reports unchanged and both
Liberty views differing only in the order of two timing groups.

On the ECO repair's SPEF of revision 1 (6_2_route of eco1-05) the escape,
rename, read and give-back left 0 nets with loads unannotated at each
corner, and both objects were found under their database names afterwards.

Bad case
========

``make handoff-bad`` now also reads back a copy of the slow SPEF without
the section of net48752 (a register output with two loads)::

  spef_bad: net48752 (*5582) left out of .../bad/spef/mcd_slow.spef, 47 lines
  parasitics: 1 nets with loads not annotated, 976 drivers without loads
       net48752: no parasitics, driver u_registers\/reg_ack$_DFF_PN0_/Q, 2 loads
  handoff-bad: failed as expected

The earlier cases of handoff-bad still fail as before (4 passed, 7
failed). The stages that read the flow's SPEF before this fix (the base's
route repair of full-08 among them) are not run again: the base's layout
stays as released.
