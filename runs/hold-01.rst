=================================================================
hold-01: revision 2's patch routed around held base wires
=================================================================

The ECO route (flow/scripts/eco_route.tcl) runs a plain detailed route on
the patched database, and the router then rewires base nets beside the
patch as well. Revision 2 on eco1-07's database shows it before repair:
205 base nets with unchanged pins got new wires, 127 of them clock nets.
The router has no option that keeps a routed net, but it leaves special
wires alone. This run tried the method that follows from that on
revision 2's real patch (eco1-07's revision 2 folder, 6_1_patch.odb with
124 unrouted patch nets), to see whether the base wires can be held
while the patch is routed.

Method
======

flow/scripts/eco_route_held.tcl reads the patched database in a scratch
session and turns every routed signal net outside the patch into a
special net, its wire into special boxes, with its guides and pins
dropped (104,708 nets, 1,545,946 shapes, 17 to 37 s). It then runs the
flow's detailed_route and copies the patch nets' wires, opcode by
opcode, into a fresh read of the patched database. The copy was tested
alone first: the 124 patch nets taken from the plain route came back
with identical shapes, and no other net changed.

With the held nets' pins connected, the router crashed at its end (run
hold-04)::

  Signal 11 received
   2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)

The script runs in the environment of the ECO route (mk/eco_flow.mk),
with FLOW_DIR set to a copy of revision 2's folder and NUM_CORES=4.
scripts/wire_changes.py digests every net's wire shapes and pins under
``openroad -python`` and counts the base nets whose wires differ from
revision 1's final database (it stops on a line it cannot parse, shown
once on a damaged table). All figures below are measured on the same
patch, with 4 threads for the held route.

Result
======

Every base wire stayed in place, but the router could not finish the
patch beside them. The errors sit on Metal2 over the patch cells' pins,
between a patch net and a held wire::

  violation type: Metal Spacing
      srcs: net:g_bank\[1\].u_bank/write_enable net:u_registers/eco2_15_Y
      bbox = (483.7400, 879.2050) - (483.9400, 879.3800) on Layer Metal2
  [INFO DRT-0199]   Number of violations = 95.

The table compares the plain route with the held route.

========================================  ================  ==============
Figure                                    Plain route       Held route
========================================  ================  ==============
Threads, rounds                           10, 20            4, 7
detailed_route time                       9 min 20 s        9 min 48 s
Peak memory                               7.1 GB            4.2 GB
Router errors at the end                  0                 95 (80 short,
                                                            15 spacing)
Base nets with new wires                  205               0
of them clock nets                        127               0
Patch nets' wire length                   32,937 um         33,022 um
Antenna nets (patch nets only)            6                 7
========================================  ================  ==============

The held route with 20 rounds (hold-01) stood at 90 errors from round 8
to round 10 and was stopped in round 11. Releasing every base net with
Metal1 or Metal2 within 1 um of a patch cell (1,101 nets, hold-02) left
91 errors after round 7, and that run was stopped in round 8 at 10 GB.
Neither variant therefore reaches a clean route on this patch, so
release 1.1 keeps the plain route, and eco-compare keeps counting the
base nets that it rewires.

Not run
=======

The guide's variant that works on a DEF (special wires written into the
DEF text and the routed patch spliced back into it) was not built. No
held route reached timing, repair, fill or sign-off. The released-net
variant never got to its splice, and the held route was not run with
the flow's 20 rounds to its end. The next attempt should release the
nets that block the patch pins' access points rather than a fixed
distance around the cells.
