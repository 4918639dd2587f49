# ------------------------------------------------------------------------------
# eco_compare.tcl : ECO database against its start, size and freeze targets
# ------------------------------------------------------------------------------

foreach variable {START FINAL} {
    if {![info exists ::env($variable)]} {
        error "eco_compare: $variable is not set"
    }
    if {![file isfile $::env($variable)]} {
        error "eco_compare: no database $::env($variable)"
    }
}
set max_gates [expr {[info exists ::env(ECO_MAX_GATES)] ? $::env(ECO_MAX_GATES) : 150}]
set max_flops [expr {[info exists ::env(ECO_MAX_FLOPS)] ? $::env(ECO_MAX_FLOPS) : 5}]
set max_moved [expr {[info exists ::env(ECO_MAX_MOVED_PERCENT)] ? $::env(ECO_MAX_MOVED_PERCENT) : 1.0}]

proc open_block {path} {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        error "eco_compare: cannot read $path ($message)"
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "eco_compare: $path holds no design"
    }
    set block [$chip getBlock]
    if {[llength [$block getInsts]] == 0} {
        error "eco_compare: $path holds no cells"
    }
    return $block
}

# ==============================================================================
# Cell kinds
# ==============================================================================
# Gates are the logic cells, inverters and clock gates. Buffers, delay cells,
# ties, antenna diodes and fill are counted apart and not as gates, because
# the flow's repairs add them and they change no function. A master of no
# known kind stops the check.
set kinds {
    flop    {^sg13g2_(s?dfrbpq?|sdfbbp)_\d+$}
    flop    {^sg13g2_dl(hq|hr|hrq|lr|lrq)_\d+$}
    gate    {^sg13g2_s?lgcp_\d+$}
    tie     {^sg13g2_tie(hi|lo)$}
    buffer  {^sg13g2_dlygate4sd[123]_\d+$}
    buffer  {^sg13g2_buf_\d+$}
    gate    {^sg13g2_inv_\d+$}
    gate    {^sg13g2_(a21oi?|a221oi|a22oi|and[234]|mux[24]|nand[234]b?|nor[234]b?|o21ai|or[234]|xnor2|xor2|ebufn|einvn)_\d+$}
    antenna {^sg13g2_antennanp$}
    fill    {^sg13g2_(fill|decap)_\d+$}
    macro   {^RM_IHPSG13_\w+$}
}

proc kind_of {master} {
    if {[info exists ::kind_cache($master)]} {
        return $::kind_cache($master)
    }
    foreach {kind pattern} $::kinds {
        if {[regexp $pattern $master]} {
            set ::kind_cache($master) $kind
            return $kind
        }
    }
    error "eco_compare: cell $master is of no known kind"
}

# ==============================================================================
# Cells and clock tree of one database
# ==============================================================================
# The clock cells are the tree cells, clock gates and dummy loads that
# scripts/clock_roles.tcl finds on the nets from the clock ports. A cell on a
# clock net that fits no role stops the check.
source [file join [file dirname [info script]] clock_roles.tcl]

proc cells_of {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        dict set cells [$inst getName] [list $master [kind_of $master] [$inst getPlacementStatus] \
            {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Wire of each signal net, as a digest of its encoded path, and its pins
proc wires_of {block} {
    set wires {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
        set wire [$net getWire]
        set digest none
        if {$wire ne "NULL"} {
            set digest [$wire count]
            for {set index 0} {$index < [$wire count]} {incr index} {
                set digest [expr {($digest * 31 + [$wire getData $index]) % 2147483647}]
            }
        }
        dict set wires [$net getName] [list $pins $digest [expr {[$net getSigType] eq "CLOCK"}]]
    }
    return $wires
}

set start_block [open_block $::env(START)]
set final_block [open_block $::env(FINAL)]
puts "eco_compare: start $::env(START)"
puts "eco_compare: final $::env(FINAL)"

set start_cells [cells_of $start_block]
set final_cells [cells_of $final_block]
set start_clock [clock_roles::classify $start_block]
set final_clock [clock_roles::classify $final_block]
set start_wires [wires_of $start_block]
set final_wires [wires_of $final_block]

# ==============================================================================
# Differences
# ==============================================================================
foreach kind {gate flop buffer tie antenna fill macro} {
    set added($kind)   {}
    set removed($kind) {}
}
set resized {}
set moved   {}
set placed  0

dict for {name cell} $start_cells {
    lassign $cell master kind status x y orient
    if {$kind ne "fill" && $status in {PLACED FIRM LOCKED COVER}} {
        incr placed
    }
    if {![dict exists $final_cells $name]} {
        lappend removed($kind) $name
        continue
    }
    lassign [dict get $final_cells $name] final_master final_kind final_status final_x final_y final_orient
    if {$kind ne "fill" && $final_master ne $master} {
        lappend resized $name
    }
    if {$kind ne "fill" && $status ne "NONE" && ($final_x != $x || $final_y != $y || $final_orient ne $orient)} {
        lappend moved $name
    }
}
dict for {name cell} $final_cells {
    if {![dict exists $start_cells $name]} {
        lappend added([lindex $cell 1]) $name
    }
}

set changed {}
foreach name [concat $resized $moved] {
    dict set changed $name 1
}
set clock_added   {}
set clock_removed {}
set clock_changed {}
foreach name [lsort -unique [concat [dict keys $start_clock] [dict keys $final_clock]]] {
    if {![dict exists $final_cells $name]} {
        lappend clock_removed $name
    } elseif {![dict exists $start_cells $name]} {
        lappend clock_added $name
    } elseif {[dict exists $changed $name]} {
        lappend clock_changed $name
    }
}

# Nets of the start whose pins stayed as they were but whose wire changed:
# the router moved them to make room for the revision's own routes
set rerouted {}
set rerouted_clock {}
set repinned 0
dict for {name wire} $start_wires {
    if {![dict exists $final_wires $name]} {
        continue
    }
    lassign $wire pins digest clock
    lassign [dict get $final_wires $name] final_pins final_digest
    if {$final_pins ne $pins} {
        incr repinned
    } elseif {$final_digest ne $digest} {
        lappend rerouted $name
        if {$clock} {
            lappend rerouted_clock $name
        }
    }
}

# ==============================================================================
# Report
# ==============================================================================
proc show {label names} {
    puts [format "  %-26s %7d   %s" $label [llength $names] [lrange $names 0 3]]
}

puts "eco_compare: cells by kind"
foreach kind {gate flop buffer tie antenna macro} {
    show "$kind added" $added($kind)
    show "$kind removed" $removed($kind)
}
puts [format "  %-26s %7d" "fill added" [llength $added(fill)]]
puts [format "  %-26s %7d" "fill removed" [llength $removed(fill)]]
show "cells resized" $resized
show "placed cells moved" $moved
set moved_percent [expr {$placed ? 100.0 * [llength $moved] / $placed : 100.0}]
puts [format "  %-26s %7.3f %% of %d placed cells" "share moved" $moved_percent $placed]
puts [format "  %-26s %7d" "clock cells at start" [dict size $start_clock]]
set final_roles [clock_roles::counts $final_clock]
puts [format "  %-26s %7s %7s" "clock cells by role" start final]
dict for {role count} [clock_roles::counts $start_clock] {
    puts [format "    %-24s %7d %7d" $role $count [dict get $final_roles $role]]
}
show "clock cells added" $clock_added
show "clock cells removed" $clock_removed
show "clock cells moved, resized" $clock_changed
puts [format "  %-26s %7d" "start nets with new pins" $repinned]
show "start nets rerouted" $rerouted
show "  of them clock nets" $rerouted_clock

# ==============================================================================
# Targets
# ==============================================================================
set passed 0
set failed 0
proc target {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

set gates [llength $added(gate)]
set flops [llength $added(flop)]
target "gates added" [expr {$gates <= $max_gates}] "$gates, at most $max_gates"
target "flops added" [expr {$flops <= $max_flops}] "$flops, at most $max_flops"
target "cells moved" [expr {$moved_percent < $max_moved}] [format "%.3f%%, under %s%%" $moved_percent $max_moved]
set clock_count [expr {[llength $clock_added] + [llength $clock_removed] + [llength $clock_changed]}]
target "clock tree" [expr {$clock_count == 0}] "$clock_count cells added, removed, moved or resized"

puts "eco_compare: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
