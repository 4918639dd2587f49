# ------------------------------------------------------------------------------
# clock_slew.tcl : clock-tree slew against the SDC's clock-path limit
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl

set database $::env(FINAL_ODB)
set mode     $::env(SLEW_MODE)
set sdc      [file join $::env(CONSTRAINTS) mcd_$mode.sdc]
set spef     $::env(FINAL_SPEF)
foreach file [list $database $sdc] {
    if {![file exists $file]} {
        error "clock slew: no $file"
    }
}
read_db $database
puts "clock slew: mode $mode, constraints $sdc"

set passed 0
set failed 0

proc result {name problems} {
    if {[llength $problems]} {
        incr ::failed
        puts "FAIL $name: [llength $problems] problems"
        foreach problem [lrange $problems 0 9] {
            puts "     $problem"
        }
    } else {
        incr ::passed
        puts "PASS $name"
    }
}

# ==============================================================================
# Constraints
# ==============================================================================
# STA has no command that reports a clock's slew limit, so set_max_transition
# is wrapped while the SDC is read and every limit that applies to the clock
# path of a clock is recorded.
set limits {}
namespace eval ::clock_slew {}
rename ::set_max_transition ::clock_slew::set_max_transition
proc ::set_max_transition {args} {
    set flags {}
    set words {}
    foreach word $args {
        if {$word in {-clock_path -data_path -rise -fall}} {
            lappend flags $word
        } else {
            lappend words $word
        }
    }
    if {"-clock_path" in $flags || "-data_path" ni $flags} {
        foreach object [concat {*}[lrange $words 1 end]] {
            if {[sta::is_object $object] && [sta::object_type $object] eq "Clock"} {
                dict lappend ::limits [get_name $object] [lindex $words 0]
            }
        }
    }
    uplevel 1 [list ::clock_slew::set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc $sdc

set problems {}
foreach clock [sta::all_clocks] {
    set name [get_name $clock]
    if {![dict exists $limits $name]} {
        lappend problems "$name has no set_max_transition -clock_path, so there is nothing to check against"
    } else {
        dict set limits $name [tcl::mathfunc::min {*}[dict get $limits $name]]
        puts [format "     %-10s clock-path limit %.3f ns" $name [dict get $limits $name]]
    }
    if {![$clock is_propagated]} {
        lappend problems "$name is not propagated"
    }
}
result "clock-path slew limit and propagated clocks" $problems

# Parasitics
# The session saves no database, so the cloned cell and net can take their
# SPEF names in memory.
source flow/scripts/spef_names.tcl
set_corner_rc
set corners $::env(CORNERS)
set corner_files [lmap corner $corners {format "%s_%s.spef" [file rootname $spef] $corner}]
set corner_files_found 0
foreach file $corner_files {
    if {[file exists $file]} {
        incr corner_files_found
    }
}
if {$::env(PARASITICS) eq "estimate"} {
    puts "parasitics estimated from placement, for development only"
    estimate_parasitics -placement
} elseif {$::env(PARASITICS) ne "spef"} {
    error "clock slew: PARASITICS is $::env(PARASITICS), not spef or estimate"
} elseif {$corner_files_found == [llength $corners]} {
    rename_divider_names
    foreach corner $corners file $corner_files {
        puts "parasitics of $corner from $file"
        read_spef -corner $corner $file
    }
    check_parasitic_annotation $corners
} elseif {[file exists $spef]} {
    rename_divider_names
    puts "parasitics of every corner from $spef"
    read_spef $spef
    check_parasitic_annotation $corners
} else {
    error "clock slew: no parasitics, neither $spef nor [join $corner_files { and }]"
}
sta::find_timing -full_update

# ==============================================================================
# Clock tree
# ==============================================================================
# The tree is walked from each clock's source over nets and cell arcs, and
# stops at register and SRAM clock pins. Gate enables and timing checks are
# not followed.
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks $pin 1
}

set tree {}
set buffers {}
foreach clock [sta::all_clocks] {
    set pending [$clock sources]
    while {[llength $pending]} {
        set pending [lassign $pending pin]
        if {[dict exists $tree $pin] || ![sta::is_clock $pin]} {
            continue
        }
        if {[dict exists $sinks $pin]} {
            set kind sink
        } elseif {[$pin is_top_level_port]} {
            set kind port
        } else {
            set inst [$pin instance]
            set cell [$inst liberty_cell]
            if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
                set kind buffer
                dict set buffers $inst 1
            } else {
                set kind gate
            }
        }
        dict set tree $pin $kind
        if {$kind eq "sink"} {
            continue
        }
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] in {wire combinational}} {
                    lappend pending [$edge to_pin]
                }
            }
            $edges finish
        }
    }
}

set counts {}
dict for {pin kind} $tree {
    dict incr counts $kind
}
puts "     tree pins: [join [lmap kind {port buffer gate sink} {format "%s %d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]}] {, }]"
puts "     buffers and inverters: [dict size $buffers]"
set problems {}
if {![dict size $buffers]} {
    lappend problems "the clocks reach their sinks through no buffer or inverter"
}
set unreached [expr {[dict size $sinks] - ([dict exists $counts sink] ? [dict get $counts sink] : 0)}]
if {$unreached} {
    lappend problems "$unreached register or SRAM clock pins are not reached from a clock source"
}
result "clock tree built" $problems

# ==============================================================================
# Slew
# ==============================================================================
# The late slew of each transition at every pin of the tree, by corner.
# report_check_types -max_slew holds clock pins to the Liberty limit (2.51 ns
# at the slow corner) rather than the -clock_path value, so each pin is
# compared here.
puts [format "     %-6s %-7s %7s %8s %8s  %s" corner kind pins worst limit "worst pin"]
set over {}
foreach corner $corners {
    set scene [sta::find_scene $corner]
    if {$scene eq "NULL" || $scene eq ""} {
        error "clock slew: no corner $corner"
    }
    set worst {}
    dict for {pin kind} $tree {
        set limit Inf
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            if {[dict exists $limits $name]} {
                set limit [expr {min($limit, [dict get $limits $name])}]
            }
        }
        set slew 0.0
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set text [$vertex slew_scenes_string $edge [list $scene] max 0 4]
                if {![string is double -strict $text]} {
                    error "clock slew: slew '$text' at [get_full_name $pin] is not a number"
                }
                set slew [expr {max($slew, $text)}]
            }
        }
        if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slew $limit [get_full_name $pin]]
        }
        if {$slew > $limit} {
            lappend over [list $slew [format "%s at %s: %.3f ns over %.3f ns at %s" $kind $corner $slew $limit [get_full_name $pin]]]
        }
    }
    foreach kind {port buffer gate sink} {
        if {[dict exists $worst $kind]} {
            lassign [dict get $worst $kind] slew limit pin
            puts [format "     %-6s %-7s %7d %8.3f %8.3f  %s" $corner $kind [dict get $counts $kind] $slew $limit $pin]
        }
    }
}
set problems [lmap entry [lsort -real -decreasing -index 0 $over] {lindex $entry 1}]
result "clock-tree slew in mode $mode" $problems

# ==============================================================================
# Verdict
# ==============================================================================
puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
