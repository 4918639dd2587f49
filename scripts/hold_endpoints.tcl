# ------------------------------------------------------------------------------
# hold_endpoints.tcl : hold delay cells by endpoint class and slack
# ------------------------------------------------------------------------------

foreach variable {HOLD_ODB HOLD_TSV} {
    if {![info exists ::env($variable)]} {
        error "hold_endpoints: $variable is not set"
    }
}
set database $::env(HOLD_ODB)
set table    $::env(HOLD_TSV)
set timing   [expr {[info exists ::env(HOLD_TIMING)] && $::env(HOLD_TIMING)}]
set shown    [expr {[info exists ::env(HOLD_SHOW)] ? $::env(HOLD_SHOW) : {}}]
if {![file isfile $database]} {
    error "hold_endpoints: no database $database"
}

# The timing mode reads libraries and corners as every flow stage does
set scripts [file join [file dirname [file normalize [info script]]] .. flow scripts]
if {$timing} {
    source [file join $scripts open.tcl]
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "hold_endpoints: $database holds no cells"
}
puts "hold_endpoints: database $database"

# ==============================================================================
# Cell kinds
# ==============================================================================
# Logic cells pass a path on to their outputs. Registers, clock gates, SRAMs
# and output ports end it. A master of no known kind stops the script.
set kinds {
    register   {^sg13g2_(s?dfrbpq?|sdfbbp)_\d+$}
    register   {^sg13g2_dl(hq|hr|hrq|lr|lrq)_\d+$}
    clock_gate {^sg13g2_s?lgcp_\d+$}
    logic      {^sg13g2_(buf|inv|dlygate4sd[123])_\d+$}
    logic      {^sg13g2_(a21oi?|a221oi|a22oi|and[234]|mux[24]|nand[234]b?|nor[234]b?|o21ai|or[234]|xnor2|xor2|ebufn|einvn)_\d+$}
    tie        {^sg13g2_tie(hi|lo)$}
    antenna    {^sg13g2_antennanp$}
    fill       {^sg13g2_(fill|decap)_\d+$}
    sram       {^RM_IHPSG13_1P_\w+$}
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
    error "hold_endpoints: cell $master is of no known kind"
}

# ==============================================================================
# Endpoint classes
# ==============================================================================
# The data banks are the 256x64 SRAMs. Every other A_ input of an SRAM,
# the BIST inputs among them, counts as control.
set classes {
    sram_data_bank     "SRAM data-in, banks"
    sram_address_bank  "SRAM address, banks"
    sram_control_bank  "SRAM control, banks"
    sram_data_other    "SRAM data-in, other SRAMs"
    sram_address_other "SRAM address, other SRAMs"
    sram_control_other "SRAM control, other SRAMs"
    register_data      "register D"
    register_scan      "register SCD"
    register_other     "register SCE, RESET_B, other"
    clock_gate         "clock gate GATE, SCE"
    port               "output port"
    several            "several classes"
}

proc endpoint_class {kind master pin} {
    switch $kind {
        register {
            switch $pin {
                D       { return register_data }
                SCD     { return register_scan }
                default { return register_other }
            }
        }
        clock_gate {
            return clock_gate
        }
        sram {
            set group [expr {[string match RM_IHPSG13_1P_256x64_* $master] ? "bank" : "other"}]
            if {[string match A_DIN* $pin]} {
                return sram_data_$group
            }
            if {[string match A_ADDR* $pin]} {
                return sram_address_$group
            }
            if {[string match A_* $pin]} {
                return sram_control_$group
            }
        }
    }
    error "hold_endpoints: $master pin $pin is no known endpoint"
}

# ==============================================================================
# Hold cells and what they reach
# ==============================================================================
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "hold_endpoints: [$inst getName] has no output pin"
}

proc is_hold {inst} {
    return [regexp {(^|/)hold\d+$} [$inst getName]]
}

# Names as timing reports print them
proc plain {name} {
    return [string map [list {\[} {[} {\]} {]}] $name]
}

# Endpoints reached from the cell's output through logic cells, as a dict of
# endpoint name and class, the hold cells on the output net itself, and the
# hold cells anywhere on the way
proc reach {hold} {
    set endpoints {}
    set followers {}
    set later {}
    set start [[output_iterm $hold] getNet]
    if {$start eq "NULL"} {
        return [list $endpoints $followers $later]
    }
    set queue [list $start]
    set seen [dict create [$start getName] 1]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {OUTPUT INOUT}} {
                dict set endpoints [plain [$bterm getName]] port
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            set kind   [kind_of $master]
            if {[is_hold $inst]} {
                lappend later [plain [$inst getName]]
                if {$net eq $start} {
                    lappend followers [plain [$inst getName]]
                }
            }
            switch $kind {
                logic {
                    set next [[output_iterm $inst] getNet]
                    if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
                        dict set seen [$next getName] 1
                        lappend queue $next
                    }
                }
                antenna {}
                register - clock_gate - sram {
                    dict set endpoints "[plain [$inst getName]]/$pin" [endpoint_class $kind $master $pin]
                }
                default {
                    error "hold_endpoints: [$inst getName] ($master, $kind) has pin $pin on net [$net getName]"
                }
            }
        }
    }
    return [list $endpoints $followers [lsort -unique $later]]
}

set holds {}
set masters {}
foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
        lappend holds $inst
        dict incr masters [[$inst getMaster] getName]
    }
}
if {![llength $holds]} {
    error "hold_endpoints: $database holds no hold delay cells"
}
puts "hold_endpoints: [llength $holds] hold delay cells ([join [lmap {master count} $masters {list $master $count}] {, }])"

set blind {}
foreach inst $holds {
    set name [plain [$inst getName]]
    lassign [reach $inst] endpoints followers later
    if {![dict size $endpoints]} {
        lappend blind $name
        continue
    }
    set kinds_reached [lsort -unique [dict values $endpoints]]
    set class [expr {[llength $kinds_reached] == 1 ? [lindex $kinds_reached 0] : "several"}]
    dict set cells $name [dict create inst $inst class $class classes $kinds_reached \
        endpoints [lsort [dict keys $endpoints]] followers $followers later $later]
}
if {[llength $blind]} {
    foreach name [lrange $blind 0 9] {
        puts "     $name reaches no endpoint"
    }
    error "hold_endpoints: [llength $blind] hold cells reach no endpoint, first [lindex $blind 0]"
}

# ==============================================================================
# Chains
# ==============================================================================
# Hold cells are in series where one drives another, directly or through
# logic. A series starts at a hold cell that no other one precedes, and its
# length is the longest run of hold cells from there to an endpoint.
set preceded {}
set feeding 0
set followed 0
dict for {name cell} $cells {
    if {[llength [dict get $cell followers]]} {
        incr feeding
    }
    if {[llength [dict get $cell later]]} {
        incr followed
    }
    foreach next [dict get $cell later] {
        dict set preceded $next 1
    }
}

proc series_length {name} {
    if {[info exists ::series($name)]} {
        return $::series($name)
    }
    set longest 0
    foreach next [dict get $::cells $name later] {
        set longest [expr {max($longest, [series_length $next])}]
    }
    set ::series($name) [expr {$longest + 1}]
    return $::series($name)
}

set chains {}
dict for {name cell} $cells {
    if {[llength [dict get $cell later]] && ![dict exists $preceded $name]} {
        dict incr chains [series_length $name]
    }
}

# ==============================================================================
# Slack through each hold cell
# ==============================================================================
# Setup is timed at the slow corner and hold at every corner, each as the
# worst path through the cell's output. The fast corner is where hold is
# expected to be worst, but the slow corner's longer clock tree carries more
# skew, so the worst corner is reported beside it. A cell with no constrained
# path in the mode gets none. Every worst path must end at one of the
# endpoints traced for its cell, or the script stops.
set setup_margin [expr {[info exists ::env(HOLD_SETUP_MARGIN)] ? $::env(HOLD_SETUP_MARGIN) : 0.2}]

proc worst_slack {name pin delay corner} {
    set worst none
    set endpoint ""
    foreach end [find_timing_paths -through $pin -path_delay $delay -scenes $corner \
                     -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
            set endpoint [string map {\\/ /} [get_full_name [$end pin]]]
        }
    }
    if {$endpoint ne "" && $endpoint ni [dict get $::cells $name endpoints]} {
        lappend ::strays "$name: $delay path at $corner ends at $endpoint"
    }
    return $worst
}

if {$timing} {
    foreach corner {slow fast} {
        if {$corner ni $::env(CORNERS)} {
            error "hold_endpoints: no $corner corner in $::env(CORNERS)"
        }
    }
    set sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : "flow/constraints/mcd_func.sdc"}]
    set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : [file rootname $database]}]
    foreach file [concat $sdc [lmap corner $::env(CORNERS) {string cat $spef _ $corner .spef}]] {
        if {![file isfile $file]} {
            error "hold_endpoints: no $file"
        }
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    puts "hold_endpoints: constraints $sdc"

    # Parasitics
    # The session saves no database, so the cloned cell and net can take
    # their SPEF names in memory.
    source [file join $scripts spef_names.tcl]
    rename_divider_names
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner ${spef}_$corner.spef
        puts "hold_endpoints: parasitics ${spef}_$corner.spef"
    }
    check_parasitic_annotation $::env(CORNERS)

    set started [clock seconds]
    set timed 0
    set strays {}
    dict for {name cell} $cells {
        set inst [dict get $cell inst]
        set pin [sta::find_pin "[$inst getName]/[[[output_iterm $inst] getMTerm] getName]"]
        if {$pin eq "NULL"} {
            error "hold_endpoints: timing has no output pin of $name"
        }
        dict set cells $name pin $pin
        dict set cells $name setup [worst_slack $name $pin max slow]
        set any none
        set any_corner -
        foreach corner $::env(CORNERS) {
            set slack [worst_slack $name $pin min $corner]
            dict set cells $name hold_$corner $slack
            if {$slack ne "none" && ($any eq "none" || $slack < $any)} {
                set any $slack
                set any_corner $corner
            }
        }
        dict set cells $name hold [dict get $cells $name hold_fast]
        dict set cells $name hold_any [list $any $any_corner]
        if {[incr timed] % 500 == 0} {
            puts "hold_endpoints: $timed cells timed, [expr {[clock seconds] - $started}] s"
        }
    }
    puts "hold_endpoints: [dict size $cells] cells timed in [expr {[clock seconds] - $started}] s"
    if {![llength [dict filter $cells script {name cell} {expr {[dict get $cell hold_any] ne {none -}}}]]} {
        error "hold_endpoints: no hold cell lies on a constrained hold path"
    }
    if {[llength $strays]} {
        foreach stray [lrange $strays 0 9] {
            puts "     $stray"
        }
        error "hold_endpoints: [llength $strays] worst paths end outside the traced endpoints"
    }
}

# ==============================================================================
# Table by class
# ==============================================================================
foreach {class label} $classes {
    set class_cells($class) 0
    set reached($class) {}
    set hold_worst($class) none
    set hold_any($class) {none -}
    set setup_worst($class) none
    set tight($class) 0
    set untimed($class) 0
}
set mixtures {}

proc lower {worst slack} {
    if {$slack eq "none"} {
        return $worst
    }
    return [expr {$worst eq "none" || $slack < $worst ? $slack : $worst}]
}

dict for {name cell} $cells {
    set class [dict get $cell class]
    incr class_cells($class)
    foreach endpoint [dict get $cell endpoints] {
        dict set reached($class) $endpoint 1
    }
    if {$class eq "several"} {
        dict incr mixtures [join [dict get $cell classes] " + "]
    }
    if {$timing} {
        set hold_worst($class)  [lower $hold_worst($class) [dict get $cell hold]]
        set any [lindex [dict get $cell hold_any] 0]
        set worst [lindex $hold_any($class) 0]
        if {$any ne "none" && ($worst eq "none" || $any < $worst)} {
            set hold_any($class) [dict get $cell hold_any]
        }
        set setup_worst($class) [lower $setup_worst($class) [dict get $cell setup]]
        set setup [dict get $cell setup]
        if {$setup ne "none" && $setup < $setup_margin} {
            incr tight($class)
        }
        if {[dict get $cell hold] eq "none"} {
            incr untimed($class)
        }
    }
}

proc slack_text {slack} {
    if {$slack eq "none"} {
        return -
    }
    return [format %+.3f $slack]
}

puts ""
if {$timing} {
    puts [format "%-30s %6s %9s %10s %-16s %10s %9s %8s" class cells endpoints "hold fast" "  hold, worst" \
        "setup slow" "setup<$setup_margin" "no path"]
} else {
    puts [format "%-30s %6s %9s" class cells endpoints]
}
set total_cells 0
foreach {class label} $classes {
    incr total_cells $class_cells($class)
    set line [format "%-30s %6d %9d" $label $class_cells($class) [dict size $reached($class)]]
    if {$timing} {
        lassign $hold_any($class) any any_corner
        append line [format " %10s %10s %-5s %10s %9d %8d" [slack_text $hold_worst($class)] [slack_text $any] \
            $any_corner [slack_text $setup_worst($class)] $tight($class) $untimed($class)]
    }
    puts $line
}
puts [format "%-30s %6d" total $total_cells]
puts ""
puts "several classes"
dict for {mixture number} $mixtures {
    puts [format "     %-60s %6d" $mixture $number]
}
puts ""
puts "chains"
puts [format "     %-50s %6d" "cells driving another hold cell directly" $feeding]
puts [format "     %-50s %6d" "cells followed by another hold cell" $followed]
puts [format "     %-50s %6d" "cells preceded by another hold cell" [dict size $preceded]]
puts [format "     %-50s %6d" "chains" [tcl::mathop::+ 0 {*}[dict values $chains]]]
foreach length [lsort -integer [dict keys $chains]] {
    puts [format "     %-50s %6d" "chains of $length cells" [dict get $chains $length]]
}

# Cells on paths under the setup margin
if {$timing} {
    puts ""
    puts "cells on paths under $setup_margin ns setup slack at the slow corner"
    set tight_cells {}
    dict for {name cell} $cells {
        set setup [dict get $cell setup]
        if {$setup ne "none" && $setup < $setup_margin} {
            lappend tight_cells [list $setup $name]
        }
    }
    foreach pair [lsort -real -index 0 $tight_cells] {
        set name [lindex $pair 1]
        set cell [dict get $cells $name]
        lassign [dict get $cell hold_any] any any_corner
        puts [format "     %-45s setup %7s  hold fast %7s  hold worst %7s %-5s  %s" $name [slack_text [dict get $cell setup]] \
            [slack_text [dict get $cell hold]] [slack_text $any] $any_corner [lindex [dict get $cell endpoints] 0]]
    }
}

# ==============================================================================
# Cells asked for
# ==============================================================================
foreach name [lmap name $shown {plain $name}] {
    if {![dict exists $cells $name]} {
        error "hold_endpoints: no hold cell $name"
    }
    set cell [dict get $cells $name]
    puts ""
    puts "cell $name"
    puts "     class      [dict get $cell class] ([join [dict get $cell classes] {, }])"
    puts "     endpoints  [join [dict get $cell endpoints] {, }]"
    puts "     next hold  [join [dict get $cell later] {, }]"
    if {$timing} {
        foreach corner $::env(CORNERS) {
            puts [format "     %-10s %s ns" "hold $corner" [slack_text [dict get $cell hold_$corner]]]
        }
        puts "     setup slow [slack_text [dict get $cell setup]] ns"
        report_checks -through [dict get $cell pin] -path_delay min -scenes fast -fields {slew cap fanout} -digits 3
        report_checks -through [dict get $cell pin] -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
    }
}

# ==============================================================================
# Rows by cell
# ==============================================================================
set file [open $table w]
set header {cell class endpoints}
if {$timing} {
    lappend header {*}[lmap corner $::env(CORNERS) {string cat hold_ $corner _ns}] setup_slow_ns
}
puts $file [join $header \t]
foreach name [lsort [dict keys $cells]] {
    set cell [dict get $cells $name]
    set class [dict get $cell class]
    if {$class eq "several"} {
        set class "several: [join [dict get $cell classes] { + }]"
    }
    set row [list $name $class [join [dict get $cell endpoints] " "]]
    if {$timing} {
        foreach corner $::env(CORNERS) {
            lappend row [slack_text [dict get $cell hold_$corner]]
        }
        lappend row [slack_text [dict get $cell setup]]
    }
    puts $file [join $row \t]
}
close $file
puts ""
puts "hold_endpoints: [dict size $cells] rows in $table"
