=================================================
rrp-01: repair after detailed routing (trial)
=================================================

Nothing repaired run full-04 after detailed routing, and its sign-off run
left setup at -0.876 ns, hold at -0.128 ns, 16 pins over the capacitance
limit, 11 SRAM data-in pins over their slew limit and 3 antenna nets. The
trial ran the new stage route_repair (flow/scripts/extract.tcl, then
flow/scripts/route_repair.tcl as first written) on full-04's detailed route
(5_2_route.odb, commit 2e223c7) at 6 threads: extraction with one SPEF per
corner, diodes, repair_design, repair_timing for setup and hold, cells held
except new and resized ones, incremental global route, fill and detailed
route, then a second antenna round. The finished database was extracted again
and timed in a session of its own.

Repair
======

The repair saw the extracted parasitics of the detailed route::

  route_repair: before     worst slack max -0.876   tns -38.936   min -0.128
  [INFO GRT-0015] Inserted 41 diodes.
  [INFO RSZ-0036] Found 25 capacitance violations.
  [INFO RSZ-0035] Found 30 fanout violations.
  [INFO RSZ-0038] Inserted 70 buffers in 72 nets.
  [INFO RSZ-0051] Resized 102 instances: 102 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0032] Inserted 46 hold buffers.
  route_repair: repaired   worst slack max -0.125   tns -0.151    min 0.032
  route_repair: 301 cells changed, 442 nets to route again

Setup came from resizing alone. The worst path of full-04 (sta-01, C3 of the
review) lost its weak repeaters to larger ones. Hold was mended with 46
buffers, and the route table's data-in pins met hold.

Reroute
=======

Detailed routing of the 442 freed nets, with every other net in place,
started at 5,620 violations in round 0 and ended at 0 in round 4, in 15
minutes, 5 of them pin access. The new routes broke the antenna rule on 15
nets. The second round put in 26 diodes, freed 15 nets, and routed from 384
violations to 0 in 10 minutes. check_antennas then found no net over the
ratio.

After extraction
================

The finished database told another story at setup::

  worst slack max -1.798   tns -135.283   worst slack min 0.032

  fanout57545/X (sg13g2_buf_1)  0.574 pF  3.602 ns slew  2.671 ns
  fanout57554/X (sg13g2_buf_1)  0.249 pF  1.569 ns slew  1.248 ns

repair_design had split high-fanout nets (Liberty allows eight loads) with
buf_1 cells placed beside their drivers. It saw the new nets without wire,
since they had no parasitics in the SPEF, and detailed routing then drew
them to loads up to 800 um away. Five such buffers break the capacitance
limit, and the setup misses behind them are new. The 16 capacitance and 11
slew misses of full-04 are gone but two (A_DIN of banks 5 and 3, 0.65 and
0.61 ns against 0.60).

=============================  ==========  ============  ===================
Figure                         full-04     Repair view   Extracted after
=============================  ==========  ============  ===================
Setup WNS (ns)                 -0.876      -0.125        -1.798
Setup TNS (ns)                 -38.94      -0.15         -135.3
Hold, worst corner (ns)        -0.128      +0.032        +0.032
Capacitance over limit (pins)  16          n/a           5 (new buffers)
Slew over limit (pins)         11          n/a           2 plus the new nets
Antenna nets                   3           n/a           0
Routing violations             0           n/a           0
=============================  ==========  ============  ===================

Fix
===

The stage keeps the diodes, the held placement, the freed nets and the
second antenna round, which worked as planned. repair_design is taken out.
Drivers over a slew or capacitance limit on the extracted parasitics are
sized up instead, one size per pass over two passes, and repair_timing
follows. The typical-corner SPEF was read in this trial, but not checked
separately. Run full-06 takes the changed stage.
