# ------------------------------------------------------------------------------
# spef_names.tcl : divider names in parasitics, annotation check
# ------------------------------------------------------------------------------

# Gate cloning names its copy after the module path of the original but puts
# it at the top (clone_1_u_registers/u_command_gate/u_cell and its net
# clonenet_1_u_registers/command_clk), and write_spef leaves that '/' as it
# is. OpenSTA reads such a name on the database as a path through module
# instances that do not exist (STA-1648, STA-1650). Escaped in the SPEF it is
# still not found, since the database holds the name unescaped. Each divider
# after the deepest module instance of a name is therefore escaped in the
# SPEF, and in memory in the database of each session that reads it back.

# Module instance paths, without escapes
proc module_paths {} {
    set paths {}
    foreach module_inst [[ord::get_db_block] getModInsts] {
        dict set paths [join [lindex [split_spef_name [$module_inst getHierarchicalName]] 1] /] 1
    }
    return $paths
}

# Indices of the unescaped dividers, and the parts without escapes
proc split_spef_name {name} {
    set dividers {}
    set parts {}
    set part ""
    set length [string length $name]
    for {set index 0} {$index < $length} {incr index} {
        set char [string index $name $index]
        if {$char eq "\\" && $index + 1 < $length} {
            incr index
            append part [string index $name $index]
        } elseif {$char eq "/"} {
            lappend dividers $index
            lappend parts $part
            set part ""
        } else {
            append part $char
        }
    }
    lappend parts $part
    return [list $dividers $parts]
}

proc escape_spef_name {name paths} {
    if {[string first / $name] < 0} {
        return $name
    }
    lassign [split_spef_name $name] dividers parts
    set depth [llength $dividers]
    while {$depth > 0 && ![dict exists $paths [join [lrange $parts 0 [expr {$depth - 1}]] /]]} {
        incr depth -1
    }
    foreach index [lreverse [lrange $dividers $depth end]] {
        set name [string replace $name $index $index "\\/"]
    }
    return $name
}

# Name map entries escaped in place
proc escape_spef_names {file} {
    set paths [module_paths]
    set input [open $file]
    set output [open $file.escaped w]
    set in_map 0
    set escaped {}
    while {[gets $input line] >= 0} {
        if {$line eq "*NAME_MAP"} {
            set in_map 1
        } elseif {$in_map && [regexp {^\*(PORTS|D_NET|POWER_NETS|GROUND_NETS)} $line]} {
            puts $output $line
            break
        } elseif {$in_map && [regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
            set fixed [escape_spef_name $name $paths]
            if {$fixed ne $name} {
                lappend escaped $fixed
                set line "$key $fixed"
            }
        }
        puts $output $line
    }
    if {!$in_map} {
        close $input
        close $output
        file delete $file.escaped
        error "spef_names: $file has no name map"
    }
    fcopy $input $output
    close $input
    close $output
    file rename -force $file.escaped $file
    puts "spef_names: [llength $escaped] names escaped in [file tail $file]: [join [lrange $escaped 0 9] { }]"
    return [llength $escaped]
}

# Cells and nets get the names the SPEF gives them. Call this only after
# the session's last write, since a database, DEF or netlist written later
# would carry the escaped names.
set ::divider_names {}
proc rename_divider_names {} {
    set paths [module_paths]
    set block [ord::get_db_block]
    set renamed {}
    foreach object [concat [$block getInsts] [$block getNets]] {
        set name [$object getName]
        set fixed [escape_spef_name $name $paths]
        if {$fixed ne $name} {
            if {![$object rename $fixed]} {
                error "spef_names: $name cannot be renamed $fixed"
            }
            lappend renamed $fixed
            lappend ::divider_names $object $name
        }
    }
    puts "spef_names: [llength $renamed] names escaped in memory: [join [lrange $renamed 0 9] { }]"
    return [llength $renamed]
}

# A stage that saves its database gives the names back once the SPEF is read.
# The parasitics stay with the cells and nets.
proc restore_divider_names {} {
    foreach {object name} $::divider_names {
        if {![$object rename $name]} {
            error "spef_names: [$object getName] cannot be renamed $name again"
        }
    }
    puts "spef_names: [expr {[llength $::divider_names] / 2}] names given back"
    set ::divider_names {}
}

# ==============================================================================
# Annotation check
# ==============================================================================
# Nets with a driver and at least one load whose parasitics are missing or
# miss a load, for each corner named or for the command corner. Drivers
# without loads (unused SRAM outputs, dangling gates) need none. The nets are
# printed and counted, and any one of them stops the script.
proc check_parasitic_annotation {{corners {}}} {
    set total 0
    foreach corner [expr {[llength $corners] ? $corners : {""}}] {
        incr total [llength [unannotated_nets $corner]]
    }
    if {$total} {
        error "parasitics: $total nets with loads lack parasitics"
    }
    return $total
}

# The report lists drivers and, under a partly annotated one, the loads it
# misses. With -name alone it also counts the command corner's parasitics,
# so the corner is made the command corner while it is reported.
proc unannotated_nets {corner} {
    set command_corner [sta::cmd_scene]
    if {$corner ne ""} {
        sta::set_cmd_scene [sta::find_scene $corner]
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    sta::set_cmd_scene $command_corner

    set unannotated {}
    set partial {}
    set section ""
    foreach line [split $report \n] {
        if {[regexp {^Found [0-9]+ (unannotated|partially)} $line -> section]} {
            continue
        }
        if {$section eq "partially" && [regexp {^  (\S+)} $line -> load]} {
            dict lappend partial $driver $load
        } elseif {[regexp {^ (\S+)} $line -> driver]} {
            if {$section eq "partially"} {
                dict set partial $driver {}
            } else {
                lappend unannotated $driver
            }
        }
    }

    # Loads of each unannotated driver
    set problems {}
    set unloaded 0
    foreach driver $unannotated {
        set pin [sta::find_pin $driver]
        if {$pin eq "NULL"} {
            lappend problems "$driver: no parasitics, driver not found"
            continue
        }
        set loads 0
        set pins [$pin connected_pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
                incr loads
            }
        }
        $pins finish
        if {$loads} {
            lappend problems "[get_full_name [$pin net]]: no parasitics, driver $driver, $loads loads"
        } else {
            incr unloaded
        }
    }
    dict for {driver loads} $partial {
        set pin [sta::find_pin $driver]
        set net [expr {$pin eq "NULL" ? $driver : [get_full_name [$pin net]]}]
        lappend problems "$net: no parasitics to [join $loads {, }], driver $driver"
    }

    puts "[string trim "parasitics $corner"]: [llength $problems] nets with loads not annotated, $unloaded drivers without loads"
    foreach problem $problems {
        puts "     $problem"
    }
    return $problems
}
