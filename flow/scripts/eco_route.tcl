# ------------------------------------------------------------------------------
# eco_route.tcl : detailed route of the patched database
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
open_stage 6_1_patch 0

if {![grt::have_routes]} {
    error "eco_route: the patched database holds no global route"
}
set reports $flow_dir/reports
file mkdir $reports

# ==============================================================================
# Detailed route
# ==============================================================================
# Only the nets that the patch left without wires are routed, but the
# router's first rounds still visit the whole die.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
    -output_drc $reports/6_2_route_drc.rpt \
    -output_maze $flow_dir/logs/6_2_route_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -drc_report_iter_step 10 \
    -verbose 1

check_antennas -report_file $reports/6_2_antennas.rpt

save_stage 6_2_route
