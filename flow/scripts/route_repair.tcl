# ------------------------------------------------------------------------------
# route_repair.tcl : repair on extracted parasitics, antennas and reroute
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
set ::clock_tree_built 1
open_stage 5_2_route

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(FINAL_ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $flow_dir/5_2_route_$corner.spef
}

set block   [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports
set stage_label   route_repair
set report_prefix 5_3
source flow/scripts/route_procs.tcl

report_stage before

# The capture registers in the bank channels are FIRM and are released for
# repair, as at global route.
set firm {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        lappend firm $inst
    }
}

# ==============================================================================
# Repair
# ==============================================================================
# Diodes go in first, on the routed wires of the nets that break the antenna
# rule. Drivers over a slew or capacitance limit are sized up, and timing
# repair follows, all on the extracted parasitics. repair_design is not used
# here: on full-04's route it split high-fanout nets with buf_1 cells beside
# their drivers, seeing their new nets without wire, and detailed routing gave
# one of them 0.57 pF and 2.7 ns (runs/rrp-01.rst).
remove_fillers
set cells [snapshot]
global_route -start_incremental -allow_congestion
if {$::env(HOLD_TRIM)} {
    source flow/scripts/hold_trim.tcl
    trim_hold_cells
}
repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
buffer_unsized_drivers
upsize_drivers
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
report_stage repaired
legalise_and_free $cells
global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt

# ==============================================================================
# Reroute
# ==============================================================================
filler_placement $::env(ROW_FILL_CELLS)
global_connect
route_details

# A further round for nets that the new routes left over the antenna ratio,
# up to ROUTE_REPAIR_ANTENNA_ROUNDS. In full-15 two such rounds, for 5 nets
# and then 1, took 24 and 23 minutes, since each repeats the router's pin
# access and first iterations on the whole design. The closure stage that
# follows mends antennas in its own rounds and does not end while a net is
# over the ratio, so these rounds are off by default.
set round 0
while {[check_antennas] && $round < $::env(ROUTE_REPAIR_ANTENNA_ROUNDS)} {
    remove_fillers
    set cells [snapshot]
    global_route -start_incremental -allow_congestion
    repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    legalise_and_free $cells
    global_route -end_incremental
    filler_placement $::env(ROW_FILL_CELLS)
    global_connect
    route_details
    incr round
}
foreach inst $firm {
    $inst setPlacementStatus FIRM
}
check_placement -verbose
check_antennas -report_file $reports/5_3_antennas.rpt

save_stage 5_3_repair
