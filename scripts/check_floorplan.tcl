# ------------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl

set database $flow_dir/3_3_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
if {![file exists $database]} {
    error "check_floorplan: no database $database"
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

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

lassign [box_microns [$block getDieArea]]  die_left die_bottom die_right die_top
lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top

# Limits the flow must meet
set limits [open signoff/mcd.limits.toml]
set section ""
set goal_figure ""
while {[gets $limits line] >= 0} {
    if {[regexp {^\s*\[\[([\w.]+)\]\]} $line -> section]} {
        set goal_figure ""
        continue
    }
    if {[regexp {^\s*\[(\w+)\]} $line -> section]} {
        continue
    }
    if {$section eq "routing" && [regexp {^\s*(\w+)\s*=\s*"([^"]+)"} $line -> key value]} {
        set routing($key) $value
    }
    if {$section eq "goal" && [regexp {^\s*figure\s*=\s*"([^"]+)"} $line -> goal_figure]} {
        continue
    }
    if {$section eq "goal" && [regexp {^\s*max\s*=\s*([0-9.eE+-]+)} $line -> value]} {
        set goal_max($goal_figure) $value
    }
}
close $limits
if {![info exists routing(top_layer)] || ![info exists routing(top_supply_layer)]} {
    error "check_floorplan: signoff/mcd.limits.toml has no routing top_layer or top_supply_layer"
}
if {![info exists goal_max(die_area_um2)]} {
    error "check_floorplan: signoff/mcd.limits.toml has no die_area_um2 goal"
}

# ==============================================================================
# Outline and utilization
# ==============================================================================
# The die is frozen: it must be DIE_WIDTH x DIE_HEIGHT and within the
# specification's die area.
set problems {}
set die_width  [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
if {abs($die_width - $::env(DIE_WIDTH)) > 0.01 || abs($die_height - $::env(DIE_HEIGHT)) > 0.01} {
    lappend problems [format "die is %.2f x %.2f um, not %s x %s" $die_width $die_height $::env(DIE_WIDTH) $::env(DIE_HEIGHT)]
}
set die_area [expr {$die_width * $die_height}]
if {$die_area > $goal_max(die_area_um2)} {
    lappend problems [format "die area %.0f um2 exceeds %s um2" $die_area $goal_max(die_area_um2)]
}
puts [format "     die %.2f x %.2f um, %.0f um2 (at most %s)" $die_width $die_height $die_area $goal_max(die_area_um2)]
result "die outline" $problems

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {100.0 * $cell_area / (($core_right - $core_left) * ($core_top - $core_bottom))}]
set problems {}
if {$utilization > $::env(MAX_PLACED_UTILIZATION)} {
    lappend problems [format "utilization %.1f%% exceeds %s%%" $utilization $::env(MAX_PLACED_UTILIZATION)]
}
puts [format "     utilization %.1f%% after placement" $utilization]
result "utilization" $problems

# ==============================================================================
# Macros
# ==============================================================================
proc index_of {inst} {
    regexp {(\d+)} [$inst getName] -> index
    return $index
}

set banks {}
set route {}
set link  {}
foreach inst $macros {
    switch -glob [[$inst getMaster] getName] {
        RM_IHPSG13_1P_256x64* { lappend banks [list [index_of $inst] $inst] }
        RM_IHPSG13_1P_64x64*  { lappend route $inst }
        RM_IHPSG13_1P_256x16* { lappend link $inst }
    }
}
set problems {}
if {[llength $banks] != 8 || [llength $route] != 1 || [llength $link] != 1} {
    lappend problems "found [llength $banks] data banks, [llength $route] route and [llength $link] link SRAMs"
}
result "macro count" $problems

set problems {}
set grid [expr {round(0.005 * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    lassign [box_microns [$inst getBBox]] left bottom right top
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ne "R0"} {
        lappend problems "$name is [$inst getOrient], its pins do not face south"
    }
    if {$left < $core_left || $bottom < $core_bottom || $right > $core_right || $top > $core_top} {
        lappend problems "$name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
    foreach other $macros {
        lassign [box_microns [$other getBBox]] other_left other_bottom other_right other_top
        if {$other ne $inst && $left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
}
result "macro placement" $problems

set problems {}
set banks [lsort -integer -index 0 $banks]
set column_left ""
set previous_top ""
foreach entry $banks {
    lassign $entry index inst
    lassign [box_microns [$inst getBBox]] left bottom right top
    if {$column_left eq ""} {
        set column_left $left
        set column_right $right
        set column_bottom $bottom
    } elseif {abs($left - $column_left) > 0.001} {
        lappend problems "bank $index is not in the column"
    }
    if {$previous_top ne "" && $bottom - $previous_top < $::env(BANK_CHANNEL) - 0.001} {
        lappend problems [format "channel under bank %d is %.2f um" $index [expr {$bottom - $previous_top}]]
    }
    if {$previous_top ne "" && $bottom < $previous_top} {
        lappend problems "bank $index is below bank [expr {$index - 1}]"
    }
    set previous_top $top
}
if {[llength $banks] && $column_bottom - $core_bottom < $::env(BANK_CHANNEL)} {
    lappend problems "no channel under bank 0"
}
result "bank column" $problems

set problems {}
foreach inst $route {
    lassign [box_microns [$inst getBBox]] left bottom right top
    if {$left - $core_left > 1.0 || $core_top - $top > 3.78} {
        lappend problems "route SRAM is not in the north-west corner"
    }
}
foreach inst $link {
    lassign [box_microns [$inst getBBox]] left bottom right top
    if {[llength $banks] && ($right > $column_left || $bottom > $column_bottom)} {
        lappend problems "link SRAM is not south-west of the bank column"
    }
}
result "route and link SRAMs" $problems

# ==============================================================================
# Keep-outs
# ==============================================================================
# The halo west, east and north of every macro holds no cell. The channel
# under a bank holds only its capture registers, the ties of its pins,
# buffers and inverters.
proc is_repeater {master} {
    set name [$master getName]
    if {![info exists ::repeater($name)]} {
        set cells [get_lib_cells -quiet */$name]
        set ::repeater($name) 0
        set ::buffer($name) 0
        if {[llength $cells]} {
            set cell [lindex $cells 0]
            set ::repeater($name) [expr {[$cell is_buffer] || [$cell is_inverter]}]
            set ::buffer($name) [$cell is_buffer]
        }
    }
    return $::repeater($name)
}

proc is_buffer {master} {
    is_repeater $master
    return $::buffer([$master getName])
}

proc is_tie {master} {
    return [expr {[$master getName] in [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 0]]}]
}

proc capture_of {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} {
                dict set found [$load getInst] 1
            }
        }
    }
    return $found
}

set halo $::env(MACRO_HALO)
set halo_problems {}
set channel_problems {}
foreach inst $macros {
    lassign [box_microns [$inst getBBox]] left bottom right top
    set zones [list \
        [list [expr {$left - $halo + 0.001}] $bottom [expr {$left - 0.001}] [expr {$top + $halo - 0.001}]] \
        [list [expr {$right + 0.001}] $bottom [expr {$right + $halo - 0.001}] [expr {$top + $halo - 0.001}]] \
        [list $left [expr {$top + 0.001}] $right [expr {$top + $halo - 0.001}]]]
    set channel {}
    if {[string match RM_IHPSG13_1P_256x64* [[$inst getMaster] getName]]} {
        set channel [list $left [expr {$bottom - $::env(BANK_CHANNEL) + 0.001}] $right [expr {$bottom - 0.001}]]
        set allowed [capture_of $inst]
    }
    foreach cell [$block getInsts] {
        set master [$cell getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        lassign [box_microns [$cell getBBox]] cell_left cell_bottom cell_right cell_top
        foreach zone $zones {
            lassign $zone zone_left zone_bottom zone_right zone_top
            if {$cell_right > $zone_left && $cell_left < $zone_right && $cell_top > $zone_bottom && $cell_bottom < $zone_top} {
                lappend halo_problems "[$cell getName] lies in the halo of [$inst getName]"
            }
        }
        if {[llength $channel]} {
            lassign $channel zone_left zone_bottom zone_right zone_top
            if {$cell_right > $zone_left && $cell_left < $zone_right && $cell_top > $zone_bottom && $cell_bottom < $zone_top
                    && ![dict exists $allowed $cell] && ![is_repeater $master] && ![is_tie $master]} {
                lappend channel_problems "[$cell getName] ([$master getName]) lies in the channel under [$inst getName]"
            }
        }
    }
}
result "macro halos" $halo_problems
result "bank channels" $channel_problems

# ==============================================================================
# Pins
# ==============================================================================
proc pin_box {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} {
        return ""
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            return [concat [box_microns $box] [[$box getTechLayer] getName]]
        }
    }
    return ""
}

proc side_of {box} {
    lassign $box left bottom right top
    if {$left <= $::die_left + 0.001}   { return west }
    if {$right >= $::die_right - 0.001} { return east }
    if {$top >= $::die_top - 0.001}     { return north }
    if {$bottom <= $::die_bottom + 0.001} { return south }
    return inside
}

set side_problems {}
set layer_problems {}
set signal_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend signal_layers [$layer getName]
        if {[$layer getName] eq $routing(top_layer)} {
            break
        }
    }
}
foreach term [$block getBTerms] {
    set name [$term getName]
    set box [pin_box $name]
    if {$box eq ""} {
        lappend side_problems "$name has no pin"
        continue
    }
    set layer [lindex $box 4]
    if {[$term getSigType] in {POWER GROUND}} {
        if {$layer ne $routing(top_supply_layer)} {
            lappend layer_problems "supply pin $name on $layer"
        }
        continue
    }
    if {$layer ni $signal_layers} {
        lappend layer_problems "$name on $layer, above $routing(top_layer)"
    }
    switch -regexp -- $name {
        {^rx_}       { set want west }
        {^tx_}       { set want east }
        {^xbus_in}   { set want north }
        {^xbus_out}  { set want south }
        default      { set want south }
    }
    if {[side_of $box] ne $want} {
        lappend side_problems "$name is on the [side_of $box] side, not $want"
    }
}
result "pin sides" $side_problems
result "pin layers" $layer_problems

# Lanes run north to south, lane 0 northmost
proc lane_span {prefix lane} {
    set low ""
    set high ""
    foreach term [$::block getBTerms] {
        set name [$term getName]
        set match 0
        if {[regexp "^${prefix}_data\\\[(\\d+)\\\]\$" $name -> bit] && $bit / 32 == $lane} {
            set match 1
        }
        if {[regexp "^${prefix}_(valid|sof|eof|ready)\\\[(\\d+)\\\]\$" $name -> kind bit] && $bit == $lane} {
            set match 1
        }
        if {$match} {
            set box [pin_box $name]
            set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
            set low  [expr {$low eq "" ? $y : min($low, $y)}]
            set high [expr {$high eq "" ? $y : max($high, $y)}]
        }
    }
    return [list $low $high]
}

set problems {}
foreach {prefix lanes} {rx 4 tx 8} {
    for {set lane 1} {$lane < $lanes} {incr lane} {
        lassign [lane_span $prefix [expr {$lane - 1}]] north_low north_high
        lassign [lane_span $prefix $lane] south_low south_high
        if {$north_low eq "" || $south_high eq "" || $south_high >= $north_low} {
            lappend problems "${prefix} lane $lane is not south of lane [expr {$lane - 1}]"
        }
    }
}
result "lane order" $problems

set problems {}
for {set bit 0} {$bit < 144} {incr bit} {
    set in_box  [pin_box xbus_in\[$bit\]]
    set out_box [pin_box xbus_out\[$bit\]]
    if {$in_box eq "" || $out_box eq ""} {
        lappend problems "xbus bit $bit has no pin pair"
        continue
    }
    set in_x  [expr {([lindex $in_box 0] + [lindex $in_box 2]) / 2}]
    set out_x [expr {([lindex $out_box 0] + [lindex $out_box 2]) / 2}]
    if {abs($in_x - $out_x) > 0.001} {
        lappend problems "xbus_out\[$bit\] is not below xbus_in\[$bit\]"
    }
    if {[llength $banks] && $in_x <= $column_right} {
        lappend problems "xbus bit $bit is not east of the bank column"
    }
}
result "crossing bus corridor" $problems

# ==============================================================================
# Routing layers
# ==============================================================================
set problems {}
if {$::env(MAX_ROUTING_LAYER) ne $routing(top_layer)} {
    lappend problems "the flow routes up to $::env(MAX_ROUTING_LAYER), the limit is $routing(top_layer)"
}
if {[lsearch $signal_layers $::env(MIN_ROUTING_LAYER)] < 0} {
    lappend problems "the lowest routing layer $::env(MIN_ROUTING_LAYER) is above $routing(top_layer)"
}
set above_supply 0
set forbidden {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {$above_supply && [$layer getType] eq "ROUTING"} {
        lappend forbidden [$layer getName]
    }
    if {[$layer getName] eq $routing(top_supply_layer)} {
        set above_supply 1
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] in $forbidden} {
                lappend problems "[$net getName] has a strap on [[$shape getTechLayer] getName]"
            }
        }
    }
}
result "routing layers" [lsort -unique $problems]

# ==============================================================================
# Supply connections
# ==============================================================================
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
result "supply pins" $problems

# ==============================================================================
# Scan chains
# ==============================================================================
set data_pin   $::env(SCAN_DATA_PIN)
set enable_pin $::env(SCAN_ENABLE_PIN)

# Terminals a net reaches through buffers
proc reach {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach term [$current getBTerms] {
            lappend found [list port [$term getName]]
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_buffer $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend found [list pin $iterm]
            }
        }
    }
    return $found
}

# The port or register output behind a pin, through buffers and clock gates
proc source_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach term [$net getBTerms] {
            return [list port [$term getName]]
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
        set master [$inst getMaster]
        set input ""
        if {[is_buffer $master]} {
            set input [$inst findITerm A]
        } elseif {[$master findMTerm GCLK] ne "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq ""} {
            return [list inst $inst]
        }
        set iterm $input
    }
    return ""
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} {
        continue
    }
    if {[$master findMTerm $data_pin] ne "NULL"} {
        dict set scan_flops $inst 1
    } else {
        lappend plain_flops [$inst getName]
    }
}
result "full scan" [lmap name $plain_flops {format "%s is not a scan flop" $name}]

set domain {}
dict for {inst unused} $scan_flops {
    dict set domain $inst [lindex [source_of [$inst findITerm CLK]] 1]
}

set problems {}
dict for {inst unused} $scan_flops {
    set enable [source_of [$inst findITerm $enable_pin]]
    if {$enable ne [list port scan_en]} {
        lappend problems "[$inst getName] scan enable comes from [lindex $enable end]"
    }
}
result "scan enable" $problems

set chain_count [expr {$::env(SCAN_CHAINS_CORE) + $::env(SCAN_CHAINS_REG)}]
set problems {}
set seen {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set want [expr {$chain < $::env(SCAN_CHAINS_CORE) ? "clk" : "reg_clk"}]
    set term [$block findBTerm scan_in\[$chain\]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        lappend problems "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$term getNet]
    set order {}
    while {1} {
        set next {}
        set ends 0
        foreach entry [reach $net] {
            lassign $entry kind object
            if {$kind eq "port" && $object eq "scan_out\[$chain\]"} {
                set ends 1
            }
            if {$kind eq "pin" && [[$object getMTerm] getName] eq $data_pin && [dict exists $scan_flops [$object getInst]]} {
                lappend next [$object getInst]
            }
        }
        if {$ends && ![llength $next]} {
            break
        }
        if {[llength $next] != 1} {
            lappend problems "chain $chain forks or stops after [llength $order] flops"
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $seen $inst]} {
            lappend problems "chain $chain reaches [$inst getName] a second time"
            break
        }
        dict set seen $inst $chain
        lappend order $inst
        if {[dict get $domain $inst] ne $want} {
            lappend problems "chain $chain on $want holds [$inst getName] of [dict get $domain $inst]"
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend problems "[$inst getName] has no output net"
            break
        }
    }
    lappend lengths [llength $order]

    # The last flop must not be a synchroniser's first stage
    set last [lindex $order end]
    if {$last ne ""} {
        set source [source_of [$last findITerm D]]
        if {[lindex $source 0] eq "inst" && [dict exists $domain [lindex $source 1]]
                && [dict get $domain [lindex $source 1]] ne [dict get $domain $last]} {
            lappend problems "chain $chain ends on the synchroniser stage [$last getName]"
        }
    }
}
dict for {inst unused} $scan_flops {
    if {![dict exists $seen $inst]} {
        lappend problems "[$inst getName] is on no chain"
    }
}
set core_lengths [lrange $lengths 0 [expr {$::env(SCAN_CHAINS_CORE) - 1}]]
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    lappend problems "core chains are unbalanced: $core_lengths"
}
puts "     chain lengths $lengths"
result "scan chains" $problems

# ==============================================================================
# Verdict
# ==============================================================================
puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
