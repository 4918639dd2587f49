# ------------------------------------------------------------------------------
# global_route.tcl : trial global route of the placed design
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
open_stage 3_3_place

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set reports $flow_dir/reports
file mkdir $reports

# The trial judges the floorplan: it stops after a few rounds of overflow
# removal and reports what is left.
global_route -allow_congestion -verbose -congestion_iterations $::env(GROUTE_ITERATIONS) \
    -congestion_report_file $reports/4_groute_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $reports/4_groute_setup.rpt

save_stage 4_groute
