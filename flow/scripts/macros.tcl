# ------------------------------------------------------------------------------
# macros.tcl : SRAM placement, keep-outs and capture rows
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
open_stage 2_1_floorplan 0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# Instances of a macro master, ordered by the first index in their names
proc macros_of {master_pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]} {
            set index 0
            regexp {(\d+)} [$inst getName] -> index
            lappend found [list $index $inst]
        }
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $found] {
        lappend ordered [lindex $entry 1]
    }
    return $ordered
}

proc place_at {inst x y} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    puts [format "macros: %-40s %-34s at %8.2f %8.2f R0" [$inst getName] [[$inst getMaster] getName] $x $y]
}

set banks [macros_of RM_IHPSG13_1P_256x64*]
set route [macros_of RM_IHPSG13_1P_64x64*]
set link  [macros_of RM_IHPSG13_1P_256x16*]
if {[llength $banks] != 8 || [llength $route] != 1 || [llength $link] != 1} {
    error "macros: expected 8 data banks, 1 route SRAM and 1 link SRAM, found [llength $banks], [llength $route] and [llength $link]"
}
set indices {}
foreach inst $banks {
    regexp {(\d+)} [$inst getName] -> index
    lappend indices $index
}
if {$indices ne {0 1 2 3 4 5 6 7}} {
    error "macros: data bank names carry the indices $indices, not 0 to 7"
}

set channel $::env(BANK_CHANNEL)
set halo    $::env(MACRO_HALO)

# ==============================================================================
# Data bank column
# ==============================================================================
# Eight banks stand in one column, bank 7 at the top, each with its pins
# facing south into a channel of BANK_CHANNEL below it. The free width is
# split between the units west of the column (writers, route table, bank
# selects) and east of it (schedulers, crossing bus) in proportion to their
# cell area, but the column keeps one channel clear of the route SRAM.
set bank_master [[lindex $banks 0] getMaster]
set bank_width  [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set pitch_x     $::env(TRACK_PITCH_X)

set west_area 0.0
set east_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set name [$inst getName]
    foreach pattern $::env(COLUMN_WEST_UNITS) {
        if {[string match $pattern $name]} {
            set west_area [expr {$west_area + $area}]
        }
    }
    foreach pattern $::env(COLUMN_EAST_UNITS) {
        if {[string match $pattern $name]} {
            set east_area [expr {$east_area + $area}]
        }
    }
}
if {$west_area + $east_area <= 0} {
    error "macros: no cells match COLUMN_WEST_UNITS or COLUMN_EAST_UNITS"
}
set west_share  [expr {$west_area / ($west_area + $east_area)}]
set route_width [microns [[[lindex $route 0] getMaster] getWidth]]
set free_width  [expr {$core_right - $core_left - $bank_width}]
set column_left [expr {max($core_left + $west_share * $free_width, $core_left + $route_width + $halo + $channel)}]
set column_left [expr {round($column_left / $pitch_x) * $pitch_x}]
set column_right [expr {$column_left + $bank_width}]
set column_top  [expr {$core_top - $::env(COLUMN_TOP_GAP)}]
set column_bottom [expr {$column_top - 8 * ($bank_height + $channel)}]
puts [format "macros: west units %.0f um2, east units %.0f um2, column from x = %.2f um" $west_area $east_area $column_left]
if {$column_bottom < $core_bottom} {
    error [format "macros: the bank column needs %.1f um, the core is %.1f um high" \
        [expr {$core_top - $column_bottom}] [expr {$core_top - $core_bottom}]]
}

foreach inst $banks {
    regexp {(\d+)} [$inst getName] -> index
    set y [expr {$column_top - (8 - $index) * $bank_height - (7 - $index) * $channel}]
    place_at $inst $column_left $y
}

# ==============================================================================
# Route and link SRAMs
# ==============================================================================
# The route SRAM sits in the north-west corner, pins facing south toward the
# writers. The link SRAM sits south-west, one channel west of the column and
# one channel above the core edge, pins facing south.
set route_inst   [lindex $route 0]
set route_height [microns [[$route_inst getMaster] getHeight]]
place_at $route_inst $core_left [expr {$core_top - $route_height}]

set link_inst  [lindex $link 0]
set link_width [microns [[$link_inst getMaster] getWidth]]
set link_left  [expr {round(($column_left - $channel - $link_width) / $pitch_x) * $pitch_x}]
place_at $link_inst $link_left [expr {$core_bottom + $channel}]

# ==============================================================================
# Rows
# ==============================================================================
# No row may run under a macro: its Metal1 rails would lie on the macro's own
# Metal1. The cut leaves ROW_CUT_X beside each macro and removes any row that
# comes within ROW_CUT_Y of its top or bottom edge, so that the nearest rail
# keeps the Metal1 spacing and the row cells' NWell keeps the NW.b1 space
# from the SRAM's own NWell band.
cut_rows -halo_width_x $::env(ROW_CUT_X) -halo_width_y $::env(ROW_CUT_Y)
foreach inst [concat $banks $route $link] {
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] > [$box xMin] && [$row_box xMin] < [$box xMax] &&
            [$row_box yMax] > [$box yMin] && [$row_box yMin] < [$box yMax]} {
            error "macros: row [$row getName] still runs under [$inst getName]"
        }
    }
}

# ==============================================================================
# Keep-outs
# ==============================================================================
# Every macro gets a hard halo on its west, east and north sides. The space
# under its pins is a soft blockage, which global placement leaves empty and
# which the capture rows below, buffers and legalisation may still use.
proc blockage {x_min y_min x_max y_max soft} {
    set x_min [expr {max($x_min, $::core_left)}]
    set y_min [expr {max($y_min, $::core_bottom)}]
    set x_max [expr {min($x_max, $::core_right)}]
    set y_max [expr {min($y_max, $::core_top)}]
    if {$x_max <= $x_min || $y_max <= $y_min} {
        return
    }
    set box [odb::dbBlockage_create $::block \
        [expr {round($x_min * $::dbu)}] [expr {round($y_min * $::dbu)}] \
        [expr {round($x_max * $::dbu)}] [expr {round($y_max * $::dbu)}]]
    if {$soft} {
        $box setSoft
    }
}

foreach inst [concat $banks $route $link] {
    set box [$inst getBBox]
    set x_min [microns [$box xMin]]
    set y_min [microns [$box yMin]]
    set x_max [microns [$box xMax]]
    set y_max [microns [$box yMax]]
    blockage [expr {$x_min - $halo}] $y_min $x_min [expr {$y_max + $halo}] 0
    blockage $x_max $y_min [expr {$x_max + $halo}] [expr {$y_max + $halo}] 0
    blockage $x_min $y_max $x_max [expr {$y_max + $halo}] 0
}

# Bank channels: soft from each bank's pins down to the bank or core edge below
foreach inst [concat $banks $link] {
    set box [$inst getBBox]
    blockage [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $channel}] \
        [expr {[microns [$box xMax]] + $halo}] [microns [$box yMin]] 1
}

# ==============================================================================
# Capture rows
# ==============================================================================
# A register whose D input is an SRAM output with no logic between is placed
# in the rows right under that output pin and fixed there. The read path has
# about 1.1 ns to spare at the slow corner, which a wire along the channel
# would use up.
proc capture_registers {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
                lappend found [list [microns [lindex [$iterm getAvgXY] 1]] $inst]
            }
        }
    }
    return [lsort -real -index 0 $found]
}

proc place_capture_row {macro} {
    set box [$macro getBBox]
    set pin_edge [$box yMin]
    set registers [capture_registers $macro]

    # The rows wholly under the macro, nearest first. Rows are cut at the
    # macros, so a row counts only where it spans the macro's full width.
    set under {}
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= $pin_edge && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
            lappend under [list [$row_box yMin] $row]
        }
    }
    set rows {}
    foreach entry [lrange [lsort -integer -decreasing -index 0 $under] 0 3] {
        lappend rows [lindex $entry 1]
    }
    if {[llength $rows] < 4} {
        error "macros: only [llength $rows] full-width rows under [$macro getName]"
    }

    # Greedy fill: each register goes to the nearest row where it fits at
    # its pin, else further along that row.
    set next_free {}
    foreach row $rows {
        dict set next_free $row [[$row getBBox] xMin]
    }
    set site [expr {round($::env(TRACK_PITCH_X) * $::dbu)}]
    set placed 0
    foreach entry $registers {
        lassign $entry pin_x inst
        set width [[$inst getMaster] getWidth]
        set want [expr {int(round(($pin_x * $::dbu - $width / 2.0) / $site)) * $site}]
        set best ""
        foreach row $rows {
            set x [expr {max($want, [dict get $next_free $row])}]
            if {$x + $width > [[$row getBBox] xMax]} {
                continue
            }
            if {$best eq "" || $x - $want < [lindex $best 1] - $want} {
                set best [list $row $x]
            }
        }
        if {$best eq ""} {
            error "macros: no room under [$macro getName] for [$inst getName]"
        }
        lassign $best row x
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        dict set next_free $row [expr {$x + $width}]
        incr placed
    }
    puts [format "macros: %-40s %3d capture registers under its pins" [$macro getName] $placed]
}

foreach inst [concat $banks $route $link] {
    place_capture_row $inst
}

save_stage 2_2_macros
