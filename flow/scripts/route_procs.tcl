# ------------------------------------------------------------------------------
# route_procs.tcl : procedures shared by the repair stages on a routed database
# ------------------------------------------------------------------------------
# The sourcing script sets ::block, ::reports, ::flow_dir, ::stage_label (the
# name in the log lines) and ::report_prefix (the stage number in the report
# files).

proc report_stage {label} {
    puts "$::stage_label: $label"
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/$::report_prefix\_electrical_$label.rpt
}

# Cells as routed, master and place, and the pins of each signal net
proc snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set ::routed_nets {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            dict set ::routed_nets [$net getName] [net_pins $net]
        }
    }
    return $cells
}

proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# Only new and resized cells are legalised, into the room that the fill
# cells leave. The nets of every new, resized or moved cell lose their wires
# and are routed again, and so does a net whose pins changed (a pin swap of
# the timing repair, or the loads that a hold cell took over).
proc legalise_and_free {cells} {
    set changed {}
    set held {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {$status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [lrange [dict get $cells $name] 1 2] ne [$inst getLocation]} {
            lappend changed $inst
        }
    }
    set freed {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set freed [$net getName] $net
            }
        }
    }
    foreach net [$::block getNets] {
        if {![$net isSpecial] && (![dict exists $::routed_nets [$net getName]]
                || [dict get $::routed_nets [$net getName]] ne [net_pins $net])} {
            dict set freed [$net getName] $net
        }
    }
    dict for {name net} $freed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "$::stage_label: [llength $changed] cells changed, [dict size $freed] nets to route again"
}

proc route_details {} {
    detailed_route \
        -output_drc $::reports/$::report_prefix\_route_drc.rpt \
        -output_maze $::flow_dir/logs/$::report_prefix\_route_maze.log \
        -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
        -drc_report_iter_step 10 \
        -verbose 1
}

# Parasitics of the routed database in memory, written as NAME.spef, and a
# copy for each corner with the capacitance unit scaled as sign-off scales it
proc write_corner_spefs {name} {
    if {![info exists ::extraction_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::extraction_corner X
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::flow_dir/$name.spef
    set file [open $::flow_dir/$name.spef]
    set header [read $file 4096]
    close $file
    if {![regexp -line {^\*C_UNIT 1 PF$} $header]} {
        error "$::stage_label: $name.spef has no nominal capacitance unit"
    }
    foreach corner $::env(CORNERS) {
        set scale $::env(RC_SCALE_[string toupper $corner])
        exec sed "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $::flow_dir/$name.spef > $::flow_dir/${name}_$corner.spef
    }
}

# Signal nets with two or more pins and no wire
proc unrouted_nets {} {
    set found {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            lappend found $net
        }
    }
    return $found
}

# Pins taken off their net and put back, so that the incremental global
# route counts the net as changed
proc touch_nets {nets} {
    foreach net $nets {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
    }
}

# Drivers over a slew or capacitance limit, from the checker's report, one
# size up per pass. Up to full-11 a name with brackets matched no pin and was
# skipped, which left g_bank[3]'s capture[29] at 302 fF against 300 at
# sign-off; a name that matches no pin now stops the stage.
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
        set report $::reports/$::report_prefix\_violators_$pass.rpt
        report_check_types -max_slew -max_capacitance -violators > $report
        set file [open $report]
        set lines [split [read $file] \n]
        close $file
        set count 0
        foreach line $lines {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
                continue
            }
            # The report prints names as they are; brackets in a pattern
            # would match one character, so they are escaped
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            if {$pin eq ""} {
                # A macro's bus pin keeps its brackets as an index
                set at [string last / $name]
                set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string range $name 0 $at]][string range $name [expr {$at + 1}] end]]
            }
            if {$pin eq ""} {
                error "$::stage_label: no pin $name of the violator report"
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
        puts "$::stage_label: pass $pass, $count drivers sized up"
        if {!$count} {
            break
        }
    }
}

# Pins over a slew or capacitance limit at any corner
proc electrical_violations {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    return [regexp -all -line {\(VIOLATED\)$} $report]
}
