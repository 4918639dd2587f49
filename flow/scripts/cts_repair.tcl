# ------------------------------------------------------------------------------
# cts_repair.tcl : setup and hold repair on the built trees
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
set ::clock_tree_built 1
open_stage 4_1_cts

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# ==============================================================================
# Before repair
# ==============================================================================
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# ==============================================================================
# Setup, then hold at both corners
# ==============================================================================
# The flow's SDC leaves scan_en and test_mode free, so the shift paths from
# each flop to the next get hold repair here with the functional ones.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_last_gasp
if {[remove_rebuffer_chains]} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_last_gasp -skip_buffering
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
detailed_placement
check_placement -verbose

# ==============================================================================
# Reports
# ==============================================================================
set reports $flow_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_skew -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $reports/4_cts_hold.rpt

save_stage 4_2_repair
