# ------------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by clock domain and location
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
open_stage 3_1_global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Scan flops and their clock domains
# ==============================================================================
# A scan flop is any cell with scan data and scan enable pins. Its domain is
# the clock port that its clock pin reaches back to, through buffers,
# inverters and clock gates.
set data_pin   $::env(SCAN_DATA_PIN)
set enable_pin $::env(SCAN_ENABLE_PIN)

proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set upstream ""
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
                set upstream $input
            }
        }
        if {$upstream eq ""} {
            return ""
        }
        set iterm $upstream
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm $data_pin] ne "NULL" && [$master findMTerm $enable_pin] ne "NULL"} {
        lappend flops $inst
    }
}

set domain_of {}
foreach inst $flops {
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        error "scan: no clock port found for [$inst getName]"
    }
    dict set domain_of $inst $port
}

# ==============================================================================
# Synchroniser first stages
# ==============================================================================
# A flop whose D input comes from a flop of the other domain, through
# nothing but buffers, is a synchroniser's first stage. A chain may not end
# on one, because its scan output would then leave the synchroniser from the
# first stage.
proc source_register {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
        if {$cell eq "" || ![$cell is_buffer]} {
            return $inst
        }
        set iterm [$inst findITerm A]
    }
    return ""
}

set first_stage {}
foreach inst $flops {
    set source [source_register [$inst findITerm D]]
    if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $inst]} {
        dict set first_stage $inst 1
    }
}
puts "scan: [llength $flops] scan flops, [dict size $first_stage] synchroniser first stages"

# ==============================================================================
# Chain order
# ==============================================================================
proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Serpentine through columns about SCAN_COLUMN_WIDTH wide, an even number of
# them, so that a chain enters and leaves at the south edge of its strip.
proc serpentine {insts} {
    if {[llength $insts] == 0} {
        return {}
    }
    set placed {}
    foreach inst $insts {
        lappend placed [concat [location $inst] [list $inst]]
    }
    set left  [lindex [lsort -real -index 0 $placed] 0 0]
    set right [lindex [lsort -real -index 0 $placed] end 0]
    set columns [expr {max(2, 2 * int(round(($right - $left) / (2.0 * $::env(SCAN_COLUMN_WIDTH)))))}]
    set width [expr {max(1.0, ($right - $left) / $columns)}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set members {}
        foreach entry $placed {
            set index [expr {min($columns - 1, int(([lindex $entry 0] - $left) / $width))}]
            if {$index == $column} {
                lappend members $entry
            }
        }
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        foreach entry [lsort -real $direction -index 1 $members] {
            lappend order [lindex $entry 2]
        }
    }
    return $order
}

# A chain ends on a flop with a reset that is not a synchroniser's first
# stage. Its scan output is then known once reset is asserted, and it never
# leaves a synchroniser from the first stage. The nearest such flop before the
# end moves to the end.
proc has_reset {inst} {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$reset getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [expr {![string match *tie* [[[$iterm getInst] getMaster] getName]]}]
        }
    }
    return 0
}

proc safe_end {order} {
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
        set inst [lindex $order $index]
        if {![dict exists $::first_stage $inst] && [has_reset $inst]} {
            break
        }
    }
    if {$index == $last} {
        return $order
    }
    set tail [lrange $order [expr {$index + 1}] end]
    return [concat [lrange $order 0 [expr {$index - 1}]] $tail [list [lindex $order $index]]]
}

set core_flops {}
set reg_flops  {}
foreach inst $flops {
    switch [dict get $domain_of $inst] {
        clk     { lappend core_flops $inst }
        reg_clk { lappend reg_flops $inst }
        default { error "scan: [$inst getName] is clocked from [dict get $domain_of $inst]" }
    }
}

# Core chains take equal shares of the core flops, in strips west to east
set chains {}
set core_chains $::env(SCAN_CHAINS_CORE)
set by_x {}
foreach inst $core_flops {
    lappend by_x [list [lindex [location $inst] 0] $inst]
}
set by_x [lsort -real -index 0 $by_x]
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last  [expr {($chain + 1) * $total / $core_chains - 1}]
    set members {}
    foreach entry [lrange $by_x $first $last] {
        lappend members [lindex $entry 1]
    }
    lappend chains [safe_end [serpentine $members]]
}

# The reg_clk flops form one chain of their own
lappend chains [safe_end [serpentine $reg_flops]]

# ==============================================================================
# Stitching
# ==============================================================================
proc port_net {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $term connect $net
    }
    return $net
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

set enable_net [port_net scan_en]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
set report [open $flow_dir/3_2_scan_chains.txt w]

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    set previous [port_net scan_in\[$chain\]]
    set length 0.0
    set last_location ""
    foreach inst $order {
        [$inst findITerm $data_pin] connect $previous
        [$inst findITerm $enable_pin] connect $enable_net
        set previous [output_net $inst]
        set here [location $inst]
        if {$last_location ne ""} {
            set length [expr {$length + abs([lindex $here 0] - [lindex $last_location 0]) + abs([lindex $here 1] - [lindex $last_location 1])}]
        }
        set last_location $here
    }

    # The RTL ties scan_out low: the tie comes off and a buffer from the
    # chain's last flop drives the port instead.
    set out_net [port_net scan_out\[$chain\]]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    set last_inst [lindex $order end]
    $buffer setLocation {*}[$last_inst getLocation]
    $buffer setPlacementStatus PLACED

    set domain [dict get $domain_of [lindex $order 0]]
    puts [format "scan: chain %d on %-7s %5d flops, %8.0f um between flops" $chain $domain [llength $order] $length]
    puts $report "chain $chain domain $domain scan_in scan_in\[$chain\] scan_out scan_out\[$chain\] flops [llength $order]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
}
close $report

global_connect

save_stage 3_2_scan
