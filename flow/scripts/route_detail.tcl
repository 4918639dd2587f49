# ------------------------------------------------------------------------------
# route_detail.tcl : fill cells and detailed routing
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
open_stage 5_1_groute 0

if {![grt::have_routes]} {
    error "route_detail: the database holds no global route"
}
set reports $flow_dir/reports
file mkdir $reports

# ==============================================================================
# Fill
# ==============================================================================
# Decap cells next to some cells break Metal1 rules, so the rows are filled
# with plain fill cells only. Placed before detailed routing, they route clean.
filler_placement $::env(ROW_FILL_CELLS)
check_placement -verbose
global_connect

# ==============================================================================
# Detailed route
# ==============================================================================
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
proc route_details {} {
    detailed_route \
        -output_drc $::reports/5_route_drc.rpt \
        -output_maze $::flow_dir/logs/5_route_maze.log \
        -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
        -drc_report_iter_step 10 \
        -verbose 1
}
route_details

# Antennas are repaired after this route, on its extracted parasitics
check_antennas -report_file $reports/5_route_antennas.rpt

save_stage 5_2_route
