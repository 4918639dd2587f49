# ------------------------------------------------------------------------------
# eco_crowded.tcl : start cells that a repair sized up without room in their row
# ------------------------------------------------------------------------------
# Sourced by flow/scripts/eco.tcl and eco_repair.tcl, which set ::block.

# Start cells sized up by the repair whose new outline leaves its row or
# overlaps another start cell. New cells are left out, since they are
# legalised around the start's.
proc crowded_cells {cells} {
    set rows {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set taken {}
    set resized {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] $name]
        if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        }
    }
    set crowded {}
    foreach inst $resized {
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax]] left bottom right
        set in_row 0
        foreach span [expr {[dict exists $rows $bottom] ? [dict get $rows $bottom] : {}}] {
            if {$left >= [lindex $span 0] && $right <= [lindex $span 1]} {
                set in_row 1
            }
        }
        set overlaps {}
        foreach other [dict get $taken $bottom] {
            lassign $other other_left other_right other_name
            if {$other_name ne $name && $other_left < $right && $other_right > $left} {
                lappend overlaps $other_name
            }
        }
        if {!$in_row || [llength $overlaps]} {
            lappend crowded $inst
        }
    }
    return $crowded
}
