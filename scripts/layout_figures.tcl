# ------------------------------------------------------------------------------
# layout_figures.tcl : utilization, clock insertion and skew of a layout
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl

set database $::env(FINAL_ODB)
set sdc      $::env(FIGURES_SDC)
set spef     $::env(FINAL_SPEF)
set skew_limit [expr {double($::env(CLOCK_SKEW_LIMIT_NS))}]
foreach file [list $database $sdc] {
    if {![file exists $file]} {
        error "layout figures: no $file"
    }
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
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
# Utilization
# ==============================================================================
# Fill and decap cells (LEF class CORE SPACER) and taps are left out
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
if {$core_area <= 0} {
    error "layout figures: $database has no core area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts "utilization"
puts [format "     %-34s %12.1f um2" "core" $core_area]
puts [format "     %-34s %12.1f um2  (%d cells)" "standard cells" $cell_area $cell_count]
puts [format "     %-34s %12.1f um2" "macros" $macro_area]
puts [format "     %-34s %12.1f %%" "utilization" $utilization]
puts [format "     %-34s %12.1f um2" "die" [expr {[[$block getDieArea] dx] * double([[$block getDieArea] dy]) / ($dbu * $dbu)}]]

# ==============================================================================
# Timing session
# ==============================================================================
set ::clock_tree_built 1
read_sdc $sdc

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
    error "layout figures: PARASITICS is $::env(PARASITICS), not spef or estimate"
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
    error "layout figures: no parasitics, neither $spef nor [join $corner_files { and }]"
}

set problems {}
foreach clock [sta::all_clocks] {
    if {![$clock is_propagated]} {
        lappend problems "[get_name $clock] is not propagated"
    }
}
if {[llength $problems]} {
    error "layout figures: [join $problems {, }]"
}
sta::find_timing -full_update

# ==============================================================================
# Clock arrivals
# ==============================================================================
# The late arrival of the edge that clocks each register or SRAM, from the
# clock's edge at its source, so it includes the port's driving cell and the
# SDC's late derate. The tag of every path is read because it names the corner.
proc active_edge {pin} {
    set vertex [lindex [$pin vertices] 0]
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

proc arrivals {pin} {
    set edge [active_edge $pin]
    if {$edge eq ""} {
        error "layout figures: [get_full_name $pin] has no clock to output arc"
    }
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ (\S+) [v^]max (\S+) ([v^]) \(clock (\w+)\)} $tag -> corner clock mark kind]} {
            error "layout figures: path tag '$tag' at [get_full_name $pin] is not understood"
        }
        if {$kind ne "prop"} {
            error "layout figures: $clock reaches [get_full_name $pin] as an ideal clock"
        }
        set start [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        set time [expr {[$path arrival] - $start}]
        if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
            dict set found $clock $corner $time
        }
    }
    $paths finish
    return $found
}

# Arrival of every sink, in ns, by clock and corner
set sinks {}
set clock_pin_of {}
set srams {}
foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    dict set clock_pin_of $inst $pin
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        lappend srams $inst
    }
    dict for {clock by_corner} [arrivals $pin] {
        dict for {corner time} $by_corner {
            dict set sinks $clock $corner $pin [expr {$time * 1e9}]
        }
    }
}
if {![dict size $sinks]} {
    error "layout figures: no register clock pin has a clock arrival"
}

# ==============================================================================
# Insertion delay and skew
# ==============================================================================
puts ""
puts "clock insertion delay and skew, ns, late arrival at register clock pins"
puts [format "     %-10s %-6s %7s %8s %8s %8s %8s" clock corner sinks min mean max skew]
set problems {}
foreach clock [lsort [dict keys $sinks]] {
    foreach corner $corners {
        if {![dict exists $sinks $clock $corner]} {
            lappend problems "$clock has no arrival at the $corner corner"
            continue
        }
        # SRAMs are clocked ahead on purpose and are judged below
        set times {}
        dict for {pin time} [dict get $sinks $clock $corner] {
            if {[get_cells -of_objects $pin] ni $srams} {
                lappend times $time
            }
        }
        set earliest [tcl::mathfunc::min {*}$times]
        set latest   [tcl::mathfunc::max {*}$times]
        set mean     [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set skew     [expr {$latest - $earliest}]
        puts [format "     %-10s %-6s %7d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $times] $earliest $mean $latest $skew]
        if {$skew > $skew_limit} {
            lappend problems [format "%s at %s: skew %.3f ns over %.3f ns" $clock $corner $skew $skew_limit]
        }
    }
}
result "clock skew within $skew_limit ns" $problems

# ==============================================================================
# SRAMs against their capture registers
# ==============================================================================
# Capture registers are found from each SRAM's outputs, through buffers and
# inverters. The difference is the capture register's arrival less the SRAM's,
# so a positive figure lends time to the read path.
proc captures {pin depth} {
    global clock_pin_of
    set found {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set inst [get_cells -of_objects $load]
        set cell [$inst liberty_cell]
        if {$depth < 4 && $cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                lappend found {*}[captures $output [expr {$depth + 1}]]
            }
        } elseif {[dict exists $clock_pin_of $inst]} {
            lappend found [dict get $clock_pin_of $inst]
        }
    }
    return $found
}

puts ""
# At the slow corner the mean over its capture registers must lie within
# advance_tolerance of the planned SRAM_CLOCK_ADVANCE. The taps of the tree
# lie 0.12 to 0.14 ns apart, with wire on top.
set advance_tolerance 0.20
puts "capture register arrival less SRAM arrival, ns"
puts [format "     %-46s %-6s %9s %8s %8s %8s" SRAM corner registers min mean max]
set problems {}
set advance_problems {}
set differences {}
foreach sram [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $srams] {
    set sram_pin [dict get $clock_pin_of $sram]
    set registers {}
    foreach output [get_pins -of_objects $sram -filter "direction == output"] {
        if {[get_nets -quiet -of_objects $output] ne ""} {
            lappend registers {*}[captures $output 0]
        }
    }
    set registers [lsort -unique $registers]
    if {![llength $registers]} {
        lappend problems "[get_full_name $sram] drives no register"
        continue
    }
    dict for {clock by_corner} $sinks {
        foreach corner $corners {
            if {![dict exists $by_corner $corner $sram_pin]} {
                continue
            }
            set reference [dict get $by_corner $corner $sram_pin]
            set offsets {}
            foreach register $registers {
                if {[dict exists $by_corner $corner $register]} {
                    lappend offsets [expr {[dict get $by_corner $corner $register] - $reference}]
                }
            }
            if {![llength $offsets]} {
                lappend problems "no capture register of [get_full_name $sram] is on $clock"
                continue
            }
            lappend differences {*}$offsets
            set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
            puts [format "     %-46s %-6s %9d %8.3f %8.3f %8.3f" [get_full_name $sram] $corner [llength $offsets] \
                [tcl::mathfunc::min {*}$offsets] $mean [tcl::mathfunc::max {*}$offsets]]
            if {$corner eq "slow" && abs($mean - $::env(SRAM_CLOCK_ADVANCE)) > $advance_tolerance} {
                lappend advance_problems [format "%s: advance %.3f ns at the slow corner, planned %s" \
                    [get_full_name $sram] $mean $::env(SRAM_CLOCK_ADVANCE)]
            }
        }
    }
}
if {![llength $srams]} {
    lappend problems "the layout has no SRAM clock pin"
}
if {[llength $differences]} {
    puts [format "     %-46s %-6s %9d %8.3f %8s %8.3f" "all SRAMs" "all" [llength $differences] \
        [tcl::mathfunc::min {*}$differences] "" [tcl::mathfunc::max {*}$differences]]
}
result "SRAM capture registers found" $problems
result "SRAM clock advance within $advance_tolerance ns of $::env(SRAM_CLOCK_ADVANCE) ns" $advance_problems

# ==============================================================================
# Verdict
# ==============================================================================
puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
