# ------------------------------------------------------------------------------
# handoff_model.tcl : Liberty timing model of one corner
# ------------------------------------------------------------------------------

# With the slow and fast corners both loaded, the fast model of the full-06
# database got the slow corner's voltage and clock-to-output delays (reg_ack
# 1.097 ns at the smallest load, 0.438 ns with the fast corner alone), which
# hides hold misses at the top. Every model is therefore written in a session
# that knows only its corner.
if {[llength $::env(CORNERS)] != 1} {
    error "handoff_model: CORNERS must name one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set views  $::env(HANDOFF_VIEWS)
set spef   $::env(FLOW_DIR)/6_final_$corner.spef
if {![file isfile $spef]} {
    error "handoff_model: no $spef"
}

source flow/scripts/open.tcl
set ::clock_tree_built 1
open_stage 6_final

# Parasitics
# The session saves no database, so the cloned cell and net can take their
# SPEF names in memory.
source flow/scripts/spef_names.tcl
rename_divider_names
read_spef -corner $corner $spef
check_parasitic_annotation $corner

# ==============================================================================
# Model
# ==============================================================================
write_timing_model -library_name mcd_$corner -cell_name mcd $views/mcd_$corner.lib

# ==============================================================================
# Clock insertion delay
# ==============================================================================
# From the clock pin to each register and SRAM clock pin, without derates as
# in the model. The tag of each path names its clock.
unset_timing_derate

proc active_edge {vertex} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    return $active
}

sta::find_timing -full_update

# Earliest and latest arrival at each clock pin, by clock
set arrival {}
foreach pin [all_registers -clock_pins] {
    set kind register
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        set kind SRAM
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    if {$edge eq ""} {
        error "handoff_model: [get_full_name $pin] has no clock to output arc"
    }
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
                error "handoff_model: path tag '[$path tag]' at [get_full_name $pin] is not understood"
            }
            set time [expr {([$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e9}]
            set key [list $clock $kind [get_full_name $pin] $side]
            if {[dict exists $arrival $key]} {
                set time [expr {$side eq "min" ? min($time, [dict get $arrival $key]) : max($time, [dict get $arrival $key])}]
            }
            dict set arrival $key $time
        }
        $paths finish
    }
}

# Range over the pins of each clock and kind
set latency {}
dict for {key time} $arrival {
    lassign $key clock kind pin side
    if {$side ne "max" || ![dict exists $arrival [list $clock $kind $pin min]]} {
        continue
    }
    set early [dict get $arrival [list $clock $kind $pin min]]
    if {![dict exists $latency [list $clock $kind]]} {
        dict set latency [list $clock $kind] [list $early $time 0]
    }
    lassign [dict get $latency [list $clock $kind]] low high count
    dict set latency [list $clock $kind] [list [expr {min($low, $early)}] [expr {max($high, $time)}] [expr {$count + 1}]]
}
if {![dict size $latency]} {
    error "handoff_model: no register clock pin has a propagated clock"
}

set report [open $views/reports/clock_latency_$corner.rpt w]
puts $report "clock latency at the $corner corner, ns, from the clock pin"
puts $report [format "%-10s %-9s %7s %9s %9s" clock sinks pins "early min" "late max"]
foreach key [lsort [dict keys $latency]] {
    lassign $key clock kind
    lassign [dict get $latency $key] early late count
    puts $report [format "%-10s %-9s %7d %9.3f %9.3f" $clock $kind $count $early $late]
}
close $report
puts [exec cat $views/reports/clock_latency_$corner.rpt]
