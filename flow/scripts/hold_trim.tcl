# ------------------------------------------------------------------------------
# hold_trim.tcl : hold cells that the extracted timing does not need
# ------------------------------------------------------------------------------

# Endpoints that a pin's signal reaches through combinational cells
proc endpoints_of {iterm} {
    set found {}
    set seen {}
    set queue [list [$iterm getNet]]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            dict set found [$bterm getName] 1
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                dict set found [$load getName] 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

# Hold cells that the extracted timing does not need. The hold repair after
# the tree works on the placement's estimate, and in full-09 every hold cell
# ended with at least 0.158 ns of hold slack at every corner, while 16 of
# them sat on data-in paths of the banks with under 0.2 ns of setup slack
# (runs/hold-02.rst). A cell whose path keeps ROUTE_REPAIR_HOLD_MARGIN plus
# HOLD_TRIM_GUARD of hold slack without the cell's own delay at the fast
# corner is removed, those on the paths of least setup slack first, so that
# a cell such as full-09's hold55608 on bank 6's data-in is taken before a
# cell of the same endpoints with setup to spare. Cells that reach a common
# endpoint are judged one per run, since their delays add on that
# endpoint's paths. A removed cell's
# loads go back onto its input net, which loses its wire and is routed
# again.
proc trim_hold_cells {} {
    set floor [expr {$::env(ROUTE_REPAIR_HOLD_MARGIN) + $::env(HOLD_TRIM_GUARD)}]
    set candidates {}
    foreach inst [$::block getInsts] {
        if {![regexp {(^|/)hold\d+$} [$inst getName]] || ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            continue
        }
        set input  [get_pins [[$inst findITerm A] getName]]
        set output [get_pins [[$inst findITerm X] getName]]
        set slack  [get_property $output slack_min]
        set delay  [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                              [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
        set left [expr {$slack - max($delay, 0.0)}]
        if {$left >= $floor} {
            lappend candidates [list [get_property $output slack_max] $inst]
        }
    }
    set claimed {}
    set names {}
    foreach candidate [lsort -real -increasing -index 0 $candidates] {
        set inst [lindex $candidate 1]
        set reached [endpoints_of [$inst findITerm X]]
        set shared 0
        foreach endpoint $reached {
            if {[dict exists $claimed $endpoint]} {
                set shared 1
                break
            }
        }
        if {$shared} {
            continue
        }
        foreach endpoint $reached {
            dict set claimed $endpoint 1
        }
        if {[llength [[[$inst findITerm X] getNet] getBTerms]]} {
            continue
        }
        lappend names [$inst getName]
    }
    puts "route_repair: [llength $candidates] hold cells with slack to spare, [llength $names] removed"
    if {![llength $names]} {
        return
    }
    foreach name $names {
        set inst   [$::block findInst $name]
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        [$inst findITerm A] disconnect
        [$inst findITerm X] disconnect
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        if {[$input getWire] ne "NULL"} {
            odb::dbWire_destroy [$input getWire]
        }
    }
}
