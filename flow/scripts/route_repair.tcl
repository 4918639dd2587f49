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

# Drivers over a limit, from the checker's report, one size up per pass
proc stronger {master} {
    if {![regexp {^(.*_)(\d+)$} $master -> stem drive]} {
        return ""
    }
    foreach larger {2 4 8 16} {
        if {$larger > $drive && [[ord::get_db] findMaster $stem$larger] ne "NULL"} {
            return $stem$larger
        }
    }
    return ""
}

proc upsize_drivers {} {
    set sized {}
    foreach pass {1 2} {
        set report $::reports/5_3_violators_$pass.rpt
        report_check_types -max_slew -max_capacitance -violators > $report
        set file [open $report]
        set lines [split [read $file] \n]
        close $file
        set count 0
        foreach line $lines {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            if {[get_property $pin direction] ne "output"} {
                set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            }
            if {[llength $pin] != 1} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[dict exists $sized [$inst getName]] && [dict get $sized [$inst getName]] == $pass} {
                continue
            }
            set master [stronger [[$inst getMaster] getName]]
            if {$master eq "" || [$inst isFixed]} {
                continue
            }
            replace_cell [get_cells -of_objects $pin] $master
            dict set sized [$inst getName] $pass
            incr count
        }
        puts "route_repair: pass $pass, $count drivers sized up"
        if {!$count} {
            break
        }
    }
}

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

# A further round for nets that the new routes left over the antenna ratio
set round 0
while {[check_antennas] && $round < $::env(ANTENNA_DRT_ROUNDS)} {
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
