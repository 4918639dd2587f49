# ------------------------------------------------------------------------------
# cts.tcl : clock trees, with each SRAM beside its capture leaf
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
open_stage 3_3_place

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# SRAM clock pins
# ==============================================================================
# The tree builder gives macros a tree of their own, which clocks an SRAM
# well before the registers that capture its output. The SRAM clock pins are
# taken off the net while the trees are built and hung on the register tree
# afterwards, level with their capture registers.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm A_CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "cts: [$inst getName] has no clock"
    }
    lappend macro_clocks [list $inst $net]
    $iterm disconnect
}

# ==============================================================================
# Trees
# ==============================================================================
# Double-spaced wires on the upper half of the tree's levels left overflow at
# the column's east edge, and the global router had to drop them there. Only
# the root nets keep the rule.
repair_clock_inverters
clock_tree_synthesis \
    -sink_clustering_enable \
    -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers     $::env(CTS_BUF_DISTANCE) \
    -buf_list                     $::env(CTS_BUF_LIST) \
    -root_buf                     $::env(CTS_ROOT_BUF) \
    -balance_levels \
    -apply_ndr                    $::env(CTS_NDR) \
    -repair_clock_nets

# ==============================================================================
# SRAMs on the register tree
# ==============================================================================
# Each SRAM clock pin joins the nearest leaf with a free sink among those
# that clock its capture registers, so that the SRAM and its capture
# registers are clocked together. A buffer of its own
# beside the pin, fed from the leaf's input, came 0.36 ns late in a trial.
# An SRAM whose outputs reach no register directly takes the nearest leaf.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc sink_count {net} {
    set sinks 0
    foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && ([$master isSequential] || [$master isBlock])} {
            incr sinks
        }
    }
    return $sinks
}

proc is_leaf {net} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} {
        return 0
    }
    return [expr {[sink_count $net] > 0}]
}

proc capture_clock_nets {macro} {
    set nets {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
                set clock_net [[$inst findITerm CLK] getNet]
                if {$clock_net ne "NULL" && [is_leaf $clock_net]} {
                    dict set nets [$clock_net getName] $clock_net
                }
            }
        }
    }
    return [dict values $nets]
}

set leaf_nets {}
foreach net [$block getNets] {
    if {[is_leaf $net]} {
        lappend leaf_nets $net
    }
}

foreach entry $macro_clocks {
    lassign $entry macro root_net
    set clock_pin [$macro findITerm A_CLK]
    lassign [$clock_pin getAvgXY] found x y

    set candidates [capture_clock_nets $macro]
    if {![llength $candidates]} {
        set candidates $leaf_nets
    }
    set best ""
    foreach net $candidates {
        set sinks [sink_count $net]
        if {$sinks >= $::env(CTS_LEAF_LIMIT)} {
            continue
        }
        lassign [[driver_of $net] getAvgXY] found px py
        set key [list $sinks [expr {abs($px - $x) + abs($py - $y)}]]
        if {$best eq "" || [lindex $key 1] < [lindex $best 0 1]} {
            set best [list $key $net]
        }
    }
    if {$best eq ""} {
        error "cts: no leaf with a free sink found for [$macro getName]"
    }
    set leaf_net [lindex $best 1]
    $clock_pin connect $leaf_net
    puts [format "cts: %-44s on leaf %s (%d sinks before, driver %.1f um away)" [$macro getName] \
        [$leaf_net getName] [lindex $best 0 0] [expr {[lindex $best 0 1] / double($dbu)}]]
}
global_connect

# ==============================================================================
# Legalisation
# ==============================================================================
detailed_placement
check_placement -verbose

# ==============================================================================
# Leaf report
# ==============================================================================
# A leaf drives at most CTS_LEAF_LIMIT sinks. With clusters one smaller,
# every leaf keeps a free sink for a spare register.
set histogram {}
foreach net [$block getNets] {
    if {![is_leaf $net]} {
        continue
    }
    set sinks [sink_count $net]
    dict incr histogram $sinks
    if {$sinks > $::env(CTS_LEAF_LIMIT)} {
        puts "cts: leaf [$net getName] drives $sinks sinks, over the limit of $::env(CTS_LEAF_LIMIT)"
    }
}
foreach sinks [lsort -integer [dict keys $histogram]] {
    puts [format "cts: leaves with %2d sinks %6d" $sinks [dict get $histogram $sinks]]
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage 4_1_cts
