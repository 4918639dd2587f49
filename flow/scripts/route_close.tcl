# ------------------------------------------------------------------------------
# route_close.tcl : one closure round on the parasitics of the repaired route
# ------------------------------------------------------------------------------
# The repair after detailed routing works on the first route's parasitics.
# In full-10 it read +0.051 ns after it had placed 538 hold cells, and the
# reroute of 1,254 nets around them took the worst setup path to -0.130 ns
# (u_buffer's free count, runs/full-10.rst). A round (flow/scripts/
# route_close.sh) reads the parasitics of the route as it stands at every
# corner. Where setup slack is under ROUTE_CLOSE_TARGET, hold slack is
# negative, a pin is over a slew or capacitance limit or its margin, or a
# net is over the antenna ratio, it mends antennas, sizes drivers over a
# limit one step up (full-11's base failed sign-off's capacitance check by
# 2 fF at a bank capture register) and buffers a pin whose driver has no
# larger size, delays capture clocks where there is room (below), sizes
# cells on the failing paths (no other new buffers, no clones, no buffer
# removal, so that few nets change), repairs hold with the route repair's
# margin, and routes the changed nets again.
#
# Pin swaps are left out: a swapped pin is missing from its net's
# parasitics as read from the SPEF, so the repair reads that pin's wire as
# free. On full-10's repaired route a round with swaps read +0.082 ns after
# 14 swaps, 5 of them on the worst path, and its route read -0.043 ns; the
# same sizes without the swaps read -0.117 ns on the old parasitics.
#
# Round ROUTE_CLOSE_ROUNDS + 1 only reads and reports the last route, so
# the log ends on the figures of the saved database. The database is saved
# as 5_4_close in every round, and 5_4_close.met marks a round that met all
# three.

source flow/scripts/open.tcl
set ::clock_tree_built 1
open_stage $::env(CLOSE_FROM)
set round $::env(CLOSE_ROUND)

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(FINAL_ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $flow_dir/$::env(CLOSE_FROM)_$corner.spef
}

set block   [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports
set stage_label   route_close
set report_prefix 5_4
source flow/scripts/route_procs.tcl

report_stage "round_$round"
set setup [worst_slack -max]
set hold  [worst_slack -min]
set electrical [llength [electrical_pins]]
set antennas [check_antennas]
set figures [format "setup %.3f ns, hold %.3f ns, %d pins over a slew or capacitance limit or its margin, %d nets over the antenna ratio" \
    $setup $hold $electrical $antennas]
if {$setup >= $::env(ROUTE_CLOSE_TARGET) && $hold >= 0 && !$electrical && !$antennas} {
    puts "route_close: round $round reads $figures: met"
    close [open $flow_dir/5_4_close.met w]
    save_stage 5_4_close
    exit
}
if {$round > $::env(ROUTE_CLOSE_ROUNDS)} {
    puts "route_close: round $round reads $figures: not met after $::env(ROUTE_CLOSE_ROUNDS) rounds"
    save_stage 5_4_close
    exit
}

# The capture registers in the bank channels are FIRM and are released for
# sizing, as in the route repair.
set firm {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        lappend firm $inst
    }
}

# Capture clocks delayed where the register's own paths have room
#
# On the repaired route of full-11 the two worst paths end at u_buffer's
# free count (bits 8 and 7, -0.111 and -0.079 ns) and start at buffer cells'
# counts on another branch. Launch and capture clocks arrive within 0.03 ns
# of each other without derates, but the two clock paths part after 1.3 ns,
# so the 5% derates cost 0.28 ns less 0.13 ns of common-path credit, and
# sizing alone took the worst path only to -0.092 ns (no cell on it can grow
# further). The free count's own outputs have 3.9 ns or more of setup slack.
# For each register endpoint under ROUTE_CLOSE_TARGET whose outputs keep
# ROUTE_CLOSE_SKEW_KEEP of setup slack after the delay, a cell of
# ROUTE_CLOSE_SKEW_CELLS (smallest delay first) is put between its leaf net
# and its clock pin; the first cell that brings the endpoint to the target
# stays, else the last. Hold at the delayed register is repaired below.
proc register_outputs_slack {inst} {
    set slack 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set value [get_property [get_pins [$iterm getName]] slack_max]
            if {$value ne "INF" && $value < $slack} {
                set slack $value
            }
        }
    }
    return $slack
}

proc delay_capture_clocks {} {
    set target $::env(ROUTE_CLOSE_TARGET)
    set keep   $::env(ROUTE_CLOSE_SKEW_KEEP)
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
        set pin [get_property $path endpoint]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set clock [$inst findITerm CLK]
        if {![[$inst getMaster] isSequential] || $clock eq "NULL" || [dict exists $ends [$inst getName]]} {
            continue
        }
        dict set ends [$inst getName] [list $inst [get_full_name $pin] [get_property $path slack]]
    }
    set count 0
    dict for {name end} $ends {
        lassign $end inst data slack
        set need [expr {$target - $slack}]
        set spare [register_outputs_slack $inst]
        if {$spare - $need < $keep} {
            puts [format "route_close: %s needs %.3f ns, its outputs keep %.3f ns: left to sizing" $name $need $spare]
            continue
        }
        set clock_pin [get_pins [[$inst findITerm CLK] getName]]
        incr count
        set cells $::env(ROUTE_CLOSE_SKEW_CELLS)
        lassign [$inst getLocation] x y
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        # The new cell joins the register's module, with a number appended
        set buffer [insert_buffer -buffer_cell [lindex $cells 0] -net [get_nets -of_objects $clock_pin] \
            -load_pins $clock_pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clkskew_ -net_name clkskew_net_]
        foreach cell $cells {
            replace_cell $buffer $cell
            set now [get_property [get_pins $data] slack_max]
            if {$now >= $target} {
                break
            }
        }
        puts [format "route_close: %s: clock delayed by %s %s, setup %.3f -> %.3f ns, outputs keep %.3f ns" \
            $name [get_full_name $buffer] $cell $slack $now [register_outputs_slack $inst]]
    }
    return $count
}

remove_fillers
set cells [snapshot]
global_route -start_incremental -allow_congestion
repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
buffer_unsized_drivers
upsize_drivers
delay_capture_clocks
repair_timing -setup -setup_margin $::env(ROUTE_CLOSE_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp \
    -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
report_stage "round_${round}_repaired"
legalise_and_free $cells

# In the first tries of this stage on full-11, with the antenna repair after
# the timing repair, the incremental global route left two of the round's
# 13 new nets without a guide (the first net that the round made and the
# last), touched or not, and the detailed route left them without a wire.
# The antenna repair, which reads the global router's state, now runs
# first, as in the route repair. Every new net is touched before the global
# route, a net still without a wire after the detailed route is touched and
# routed once more, and one left after that stops the stage.
set new_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $::routed_nets [$net getName]]} {
        lappend new_nets $net
    }
}
touch_nets $new_nets
global_route -end_incremental
filler_placement $::env(ROW_FILL_CELLS)
global_connect
route_details
set unrouted [unrouted_nets]
if {[llength $unrouted]} {
    puts "route_close: [llength $unrouted] nets without a wire, routed once more: [lmap net $unrouted {$net getName}]"
    global_route -start_incremental -allow_congestion
    touch_nets $unrouted
    global_route -end_incremental
    route_details
    set unrouted [unrouted_nets]
    if {[llength $unrouted]} {
        error "route_close: [llength $unrouted] nets without a wire: [lmap net $unrouted {$net getName}]"
    }
}

foreach inst $firm {
    $inst setPlacementStatus FIRM
}
check_placement -verbose
check_antennas -report_file $reports/5_4_antennas.rpt
save_stage 5_4_close
