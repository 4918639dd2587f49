# ------------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
open_stage 2_4_pdn

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Timing-driven placement sees the slow corner with scan flops, clock gates,
# derates and uncertainty in place. The chains are stitched afterwards.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 3_1_global_place
