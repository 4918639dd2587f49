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

# Pins over a slew or capacitance limit, or within CLOSE_SLEW_MARGIN or
# CLOSE_CAP_MARGIN percent of it, at any corner. Sign-off extracts the
# parasitics on its own and read 300.7 fF against 300 at a bank capture
# register of full-15's base, where the flow's final report had no miss, so
# the flow keeps its pins that much under the limits. The checker lists the
# worst pins of each kind; the list is read again, twice as long, while its
# last pin is still within the margin. A report line that the pattern does
# not read stops the stage.
proc electrical_pins {} {
    set count 100
    while 1 {
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -max_count $count -digits 4
        set report [sta::redirect_string_end]
        set pins {}
        set kind ""
        set full 0
        set listed {slew 0 cap 0}
        set flagged {slew 0 cap 0}
        foreach line [split $report \n] {
            if {[regexp {^max slew\s*$} $line]} {
                set kind slew
                continue
            } elseif {[regexp {^max capacitance\s*$} $line]} {
                set kind cap
                continue
            }
            if {[string trim $line] eq "" || [regexp {^(Pin\s|-+$)} $line]} {
                continue
            }
            if {$kind eq "" || ![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((VIOLATED|MET)\)$} \
                    $line -> name limit value slack state]} {
                error "$::stage_label: electrical report line not read: $line"
            }
            set margin [expr {$kind eq "slew" ? $::env(CLOSE_SLEW_MARGIN) : $::env(CLOSE_CAP_MARGIN)}]
            dict incr listed $kind
            if {$value > $limit * (1.0 - $margin / 100.0)} {
                dict incr flagged $kind
                if {[lsearch -exact $pins $name] < 0} {
                    lappend pins $name
                }
            }
        }
        if {[dict get $listed slew] + [dict get $listed cap] == 0 && [string trim $report] ne ""} {
            error "$::stage_label: electrical report has no pin line"
        }
        foreach kind {slew cap} {
            if {[dict get $listed $kind] == $count && [dict get $flagged $kind] == $count} {
                set full 1
            }
        }
        if {!$full} {
            return [concat $pins [clock_slew_pins]]
        }
        set count [expr {2 * $count}]
    }
}

# Register and macro clock pins whose slew at the CLOSE_CLOCK_SLEW_CORNER
# corner is over CLOSE_CLOCK_SLEW_NS less CLOSE_SLEW_MARGIN percent, the
# clock-pin slew that sign-off holds the clocks to at the typical corner.
# full-15's base read 217.54 ps at g_output[0].u_scheduler/flight_data and
# over 150 ps at four more pins, which the flow did not read. Their leaf
# drivers are sized up like any other listed pin's.
proc clock_slew_pins {} {
    set limit [expr {$::env(CLOSE_CLOCK_SLEW_NS) * (1.0 - $::env(CLOSE_SLEW_MARGIN) / 100.0)}]
    set pins {}
    foreach pin [all_registers -clock_pins] {
        sta::redirect_string_begin
        report_slews -corner $::env(CLOSE_CLOCK_SLEW_CORNER) -digits 4 $pin
        set report [sta::redirect_string_end]
        if {![regexp {\^ ([\d.]+):([\d.]+) v ([\d.]+):([\d.]+)} $report -> rise_min rise_max fall_min fall_max]} {
            error "$::stage_label: slew report not read: $report"
        }
        if {max($rise_max, $fall_max) > $limit} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

# A pin of the checker's report, whose name it prints as it is. Brackets in
# a pattern would match one character, so they are escaped; up to full-11 a
# name with brackets matched no pin and was skipped, which left g_bank[3]'s
# capture[29] at 302 fF against 300 at sign-off. A name that matches no pin
# stops the stage.
proc report_pin {name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        # A macro's bus pin keeps its brackets as an index
        set at [string last / $name]
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string range $name 0 $at]][string range $name [expr {$at + 1}] end]]
    }
    if {$pin eq ""} {
        error "$::stage_label: no pin $name of the electrical report"
    }
    return $pin
}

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

# A driver of a pin that electrical_pins lists and that has no larger size
# (full-15's u_link/u_select/_1434_, an sg13g2_nand2_2 whose wire to the link
# SRAM's A_DIN[11] had 0.656 ns of slew against 0.595) gets a
# CLOSE_BUFFER_CELL beside it for the listed loads, or for all its loads
# where the driver's own pin is listed. This runs before any sizing, since
# a buffer inserted after a cell was replaced stopped on the parasitics'
# state (EST-0104) when first tried.
proc driver_of_pin {pin} {
    if {[get_property $pin direction] eq "output"} {
        return $pin
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $driver] == 1 ? $driver : ""}]
}

proc buffer_unsized_drivers {} {
    set unsized {}
    foreach name [electrical_pins] {
        set pin [report_pin $name]
        set driver [driver_of_pin $pin]
        if {$driver eq ""} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[stronger [[$inst getMaster] getName]] ne "" && ![$inst isFixed]} {
            continue
        }
        set key [get_full_name $driver]
        if {[get_full_name $pin] eq $key} {
            dict set unsized $key all
        } elseif {![dict exists $unsized $key] || [dict get $unsized $key] ne "all"} {
            dict lappend unsized $key [get_full_name $pin]
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    dict for {key loads} $unsized {
        set driver [get_pins $key]
        set net [get_nets -of_objects $driver]
        if {$loads eq "all"} {
            set load_pins [get_pins -of_objects $net -filter "direction == input"]
        } else {
            set load_pins [lmap load $loads {report_pin $load}]
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
        set buffer [insert_buffer -buffer_cell $::env(CLOSE_BUFFER_CELL) -net $net -load_pins $load_pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name closebuf_ -net_name closebuf_net_]
        puts [format "%s: %s (%s) has no larger size: %s put before %d of its loads" $::stage_label \
            $key [[$inst getMaster] getName] [get_full_name $buffer] [llength $load_pins]]
    }
    return [dict size $unsized]
}

# Drivers of the pins that electrical_pins lists are sized one step up per
# pass
proc upsize_drivers {} {
    set sized {}
    foreach pass {1 2} {
        set names [electrical_pins]
        set count 0
        foreach name $names {
            set driver [driver_of_pin [report_pin $name]]
            if {$driver eq ""} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            if {[dict exists $sized [$inst getName]] && [dict get $sized [$inst getName]] == $pass} {
                continue
            }
            set master [stronger [[$inst getMaster] getName]]
            if {$master eq "" || [$inst isFixed]} {
                continue
            }
            replace_cell [get_cells -of_objects $driver] $master
            dict set sized [$inst getName] $pass
            incr count
        }
        puts "$::stage_label: pass $pass, [llength $names] pins listed, $count drivers sized up"
        if {!$count} {
            break
        }
    }
}
