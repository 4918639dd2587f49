# ------------------------------------------------------------------------------
# route_global.tcl : global route, repair and antennas
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
set ::clock_tree_built 1
open_stage 4_2_repair

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(FINAL_ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set reports $flow_dir/reports
file mkdir $reports

# ==============================================================================
# Global route
# ==============================================================================
# Detailed routing starts only without overflow, unless GROUTE_ALLOW_OVERFLOW
# is set. The route is kept either way, so that the congestion can be read.
# The router writes a congestion report only when congestion is left, so a
# report is removed before each route and a missing one counts as none.
proc overflow_count {report} {
    set count 0
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $file
    return $count
}

proc judge_overflow {report} {
    set count [overflow_count $report]
    puts "route_global: $count congested cells after [file tail $report]"
    if {$count && !$::env(GROUTE_ALLOW_OVERFLOW)} {
        save_stage 5_1_groute_failed
        error "route_global: $count congested cells after [file tail $report]"
    }
}

proc route_increment {report} {
    file delete -force $report
    global_route -end_incremental -allow_congestion -congestion_report_file $report
    judge_overflow $report
}

file delete -force $reports/5_groute_congestion.rpt
global_route -congestion_iterations $::env(GROUTE_ITERATIONS_FINAL) -allow_congestion -verbose \
    -congestion_report_file $reports/5_groute_congestion.rpt
judge_overflow $reports/5_groute_congestion.rpt

# ==============================================================================
# Repair on the routed estimate
# ==============================================================================
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# The capture registers in the bank channels are FIRM. Resizing one stopped
# repair_design (ODB-0359), and holding them untouched stopped it too, since
# a buffer could then not go before their scan inputs (RSZ-3006). They are
# released for both repairs and legalisation and fixed again afterwards. Should
# repair with the margins still fail, it runs again without them and the
# log says so.
set firm {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        lappend firm $inst
    }
}

global_route -start_incremental -allow_congestion
if {[catch {repair_design -cap_margin $::env(REPAIR_CAP_MARGIN) -slew_margin $::env(REPAIR_SLEW_MARGIN)} message]} {
    puts "route_global: repair_design with margins stopped ($message); repaired again without them"
    repair_design
}
detailed_placement
route_increment $reports/5_groute_congestion_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
detailed_placement
foreach inst $firm {
    $inst setPlacementStatus FIRM
}
route_increment $reports/5_groute_congestion_timing.rpt

# ==============================================================================
# Antennas
# ==============================================================================
repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $reports/5_groute_antennas.rpt

# ==============================================================================
# Reports
# ==============================================================================
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $reports/5_groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $reports/5_groute_hold.rpt

save_stage 5_1_groute
