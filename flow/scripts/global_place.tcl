# ------------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
open_stage 2_4_pdn

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ==============================================================================
# Sides of the bank column
# ==============================================================================
# Left free, the placer spread writer and bank-select cells over both sides
# of the column, so that their buses crossed it through the channels and
# global routing overflowed at the channel ends. Fences beside the column
# hold the west units (writers, route table, bank selects) and the schedulers
# on their sides during global placement only;
# the strip south of the column is open to every unit. Later stages
# legalise and repair without them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set column_left ""
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_256x64* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        if {$column_left eq "" || [$box xMin] < $column_left} {
            set column_left [$box xMin]
            set column_right [$box xMax]
        }
        if {![info exists column_bottom] || [$box yMin] < $column_bottom} {
            set column_bottom [$box yMin]
        }
    }
}
if {$column_left eq ""} {
    error "global_place: no data bank found"
}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set fence_bottom [expr {$column_bottom - round($::env(BANK_CHANNEL) * $dbu)}]

set fences {}
foreach {side x_min x_max patterns} [list \
        west [$core xMin] [expr {$column_left - $halo}] $::env(COLUMN_WEST_UNITS) \
        east [expr {$column_right + $halo}] [$core xMax] $::env(FENCE_EAST_UNITS)] {
    set region [odb::dbRegion_create $block ${side}_units]
    odb::dbBox_create $region $x_min $fence_bottom $x_max [$core yMax]
    set group [odb::dbGroup_create $region ${side}_units]
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts "global_place: $members cells fenced $side of the column"
    lappend fences $group $region
}

# Timing-driven placement sees the slow corner with scan flops, clock gates,
# derates and uncertainty in place. The chains are stitched afterwards.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

foreach {group region} $fences {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 3_1_global_place
