# ------------------------------------------------------------------------------
# place.tcl : port buffers, design repair and detailed placement
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
open_stage 3_2_scan

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ==============================================================================
# Tie cells
# ==============================================================================
# Every flop of the kit has a reset pin, so each flop without a reset ties
# RESET_B high, and the floorplan gave every tied pin a tie cell of its own.
# After global placement the ties are shared: the pins in one square of
# TIE_SHARE_SQUARE um take their level from one cell, at most TIE_SHARE_FANOUT
# pins each, placed at the middle of its pins.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set square [expr {round($::env(TIE_SHARE_SQUARE) * $dbu)}]
set tie_cells [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
set ties_before 0
set ties_after  0
foreach tie_cell $tie_cells {
    set groups {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_cell} {
            continue
        }
        incr ties_before
        lassign [$inst getLocation] x y
        dict lappend groups "[expr {$x / $square}] [expr {$y / $square}]" $inst
    }
    dict for {key members} $groups {
        set pins {}
        foreach inst $members {
            set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend pins $load
                }
            }
        }
        for {set first 0} {$first < [llength $pins]} {incr first $::env(TIE_SHARE_FANOUT)} {
            set share  [lrange $pins $first [expr {$first + $::env(TIE_SHARE_FANOUT) - 1}]]
            set keeper [lindex $members [expr {$first / $::env(TIE_SHARE_FANOUT)}]]
            set output [lindex [lmap iterm [$keeper getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
            set net    [$output getNet]
            set sum_x 0
            set sum_y 0
            foreach pin $share {
                if {[$pin getNet] ne $net} {
                    $pin disconnect
                    $pin connect $net
                }
                lassign [$pin getAvgXY] found px py
                incr sum_x $px
                incr sum_y $py
            }
            $keeper setLocation [expr {$sum_x / [llength $share]}] [expr {$sum_y / [llength $share]}]
            incr ties_after
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tie_cells} {
        continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$loads == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
puts "place: $ties_before tie cells shared as $ties_after"
estimate_parasitics -placement

# ==============================================================================
# Repair
# ==============================================================================
buffer_ports
repair_design

# ==============================================================================
# Detailed placement
# ==============================================================================
detailed_placement
optimize_mirroring

# ==============================================================================
# Channels
# ==============================================================================
# Legalisation can push logic into a bank channel, which holds only the
# capture row, the ties of the macro pins and repeaters. The channels are
# closed by hard blockages for one more pass, with those cells held, so that
# only the rest moves out.
set closures {}
set held {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    lappend closures [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach inst [$block getInsts] {
        set cell_box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "PLACED" || [$cell_box xMax] <= [$box xMin] || [$cell_box xMin] >= [$box xMax]
                || [$cell_box yMax] <= [$box yMin] || [$cell_box yMin] >= [$box yMax]} {
            continue
        }
        set name [[$inst getMaster] getName]
        set lib_cell [lindex [get_lib_cells */$name] 0]
        if {$name in $tie_cells || [$lib_cell is_buffer] || [$lib_cell is_inverter]} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
}
# A cell in the middle of a channel moves up to half a bank width to leave it
detailed_placement -max_displacement {800 400}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach closure $closures {
    odb::dbBlockage_destroy $closure
}

# ==============================================================================
# Setup pass
# ==============================================================================
# Cells moved out of the channels drive longer wires, so design repair runs
# again. A quick pass on the worst paths then takes out the buffer chains
# that placement leaves on high-fanout nets,
# so that the slack reported here shows the logic and the floorplan. Full
# setup and hold repair follow the clock tree.
estimate_parasitics -placement
repair_design
report_worst_slack -max -digits 3
repair_timing -setup -skip_last_gasp -repair_tns $::env(PLACE_REPAIR_TNS)
detailed_placement
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ==============================================================================
# Reports
# ==============================================================================
estimate_parasitics -placement
set reports $flow_dir/reports
file mkdir $reports

report_design_area
set cells 0
set repeaters 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr cells
    set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
    if {[$lib_cell is_buffer] || [$lib_cell is_inverter]} {
        incr repeaters
    }
}
puts "place: $cells standard cells, [expr {$cells - $repeaters}] without buffers and inverters"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $reports/3_place_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 -sort_by_slack \
    -format end > $reports/3_place_endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -digits 3 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

save_stage 3_3_place
