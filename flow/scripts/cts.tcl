# ------------------------------------------------------------------------------
# cts.tcl : clock trees, bank channels fed from their ends
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
open_stage 3_3_place

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# SRAM clock pins
# ==============================================================================
# The tree builder gives macros a tree of their own, which clocks an SRAM
# well before the registers that capture its output. The SRAM clock pins are
# taken off the net while the trees are built and hung on the register tree
# afterwards, level with their capture registers.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm A_CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "cts: [$inst getName] has no clock"
    }
    lappend macro_clocks [list $inst $net]
    $iterm disconnect
}

# ==============================================================================
# Channel sinks
# ==============================================================================
# A bank channel can be entered only at its west or east end, because the
# banks above and below block Metal1 to Metal4 and Metal5 runs east-west. The
# tree builder fed the capture registers from buffers above the banks, and
# those nets ran out to the column edge and back. The capture registers are
# taken off the net here and get trees of their own from the channel ends.
proc capture_registers {bank} {
    set registers {}
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
                lappend registers $inst
            }
        }
    }
    return $registers
}

set channels {}
set channel_sources {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_1P_256x64* [[$inst getMaster] getName]]} {
        continue
    }
    set registers [capture_registers $inst]
    foreach register $registers {
        set clock_pin [$register findITerm CLK]
        dict set channel_sources [[$clock_pin getNet] getName] 1
        $clock_pin disconnect
    }
    lappend channels [list $inst $registers]
}
if {[llength $channels] != 8 || [dict size $channel_sources] != 1} {
    error "cts: expected 8 bank channels on one clock net, found [llength $channels] on [dict keys $channel_sources]"
}
set channel_source [$block findNet [lindex [dict keys $channel_sources] 0]]

# ==============================================================================
# Trees
# ==============================================================================
# Double-spaced wires on the upper half of the tree's levels left overflow at
# the column's east edge, and the global router had to drop them there. Only
# the root nets keep the rule.
set tree_options [list \
    -sink_clustering_enable \
    -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -sink_clustering_buffer       $::env(CTS_SINK_BUFFER) \
    -distance_between_buffers     $::env(CTS_BUF_DISTANCE) \
    -buf_list                     $::env(CTS_BUF_LIST) \
    -root_buf                     $::env(CTS_ROOT_BUF) \
    -apply_ndr                    $::env(CTS_NDR) \
    -repair_clock_nets]
repair_clock_inverters
clock_tree_synthesis {*}$tree_options

# ==============================================================================
# Clock net helpers
# ==============================================================================
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc sink_count {net} {
    set sinks 0
    foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && ([$master isSequential] || [$master isBlock])} {
            incr sinks
        }
    }
    return $sinks
}

# An SRAM's own clock net is no register leaf, since it is clocked ahead
proc is_leaf {net} {
    if {[string match clknet_sram_* [$net getName]]} {
        return 0
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} {
        return 0
    }
    return [expr {[sink_count $net] > 0}]
}

# Nets below a net through buffers, and through clock gates on request,
# without entering the channel roots
proc tree_nets {net {through_gates 0}} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach load [[lindex $found $index] getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || [string match clkbuf_channel_* [$inst getName]]} {
                continue
            }
            set output NULL
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [$inst findITerm X]
            } elseif {$through_gates && [[$load getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found [$output getNet]
            }
        }
    }
    return $found
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ==============================================================================
# Channel trees
# ==============================================================================
# Each channel is split at the bank's middle, and each half gets a root
# buffer just outside its own end and a tree of its own below that. The
# root is fed for now from the nearest register-tree net on its side, and
# is moved to a net of the right arrival once the trees are placed.
set channel_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set halo           [expr {round($::env(MACRO_HALO) * $dbu)}]
set row_height     [[[lindex [$block getRows] 0] getSite] getHeight]

set column_left  ""
set column_right ""
foreach entry $channels {
    set box [[lindex $entry 0] getBBox]
    set column_left  [expr {$column_left eq "" ? [$box xMin] : min($column_left, [$box xMin])}]
    set column_right [expr {$column_right eq "" ? [$box xMax] : max($column_right, [$box xMax])}]
}

# Register-tree nets wholly west or east of the column
proc side_of {net} {
    set side ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$x < $::column_left} {
            set here west
        } elseif {$x > $::column_right} {
            set here east
        } else {
            return ""
        }
        if {$side ne "" && $side ne $here} {
            return ""
        }
        set side $here
    }
    return $side
}

set tap_nets {}
foreach net [lrange [tree_nets $channel_source] 1 end] {
    set side [side_of $net]
    if {$side ne ""} {
        lappend tap_nets [list $net $side]
    }
}

set channel_roots {}
set root_places   {}
foreach entry $channels {
    lassign $entry bank registers
    regexp {(\d+)} [$bank getName] -> index
    set box    [$bank getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]

    foreach side {west east} {
        set half {}
        foreach register $registers {
            lassign [[$register findITerm CLK] getAvgXY] found x y
            if {($x < $middle) == ($side eq "west")} {
                lappend half $register
            }
        }
        if {![llength $half]} {
            continue
        }
        set lowest [$box yMin]
        foreach register $half {
            set lowest [expr {min($lowest, [[$register getBBox] yMin])}]
        }
        set root_y [expr {$lowest - $row_height}]

        set root [odb::dbInst_create $block $channel_buffer clkbuf_channel_${index}_$side]
        set net  [odb::dbNet_create $block clknet_channel_${index}_$side]
        $net setSigType CLOCK
        [$root findITerm X] connect $net
        foreach register $half {
            [$register findITerm CLK] connect $net
        }
        if {$side eq "west"} {
            set root_x [expr {[$box xMin] - $halo}]
        } else {
            set root_x [expr {[$box xMax] + $halo - [$channel_buffer getWidth]}]
        }
        $root setLocation $root_x $root_y
        $root setPlacementStatus PLACED
        dict set root_places [$root getName] [list $root_x $root_y]

        set nearest ""
        foreach candidate $tap_nets {
            lassign $candidate tap tap_side
            lassign [[driver_of $tap] getAvgXY] found px py
            set reach [expr {abs($px - $root_x) + abs($py - $root_y)}]
            if {$tap_side eq $side && ($nearest eq "" || $reach < [lindex $nearest 0])} {
                set nearest [list $reach $tap]
            }
        }
        if {$nearest eq ""} {
            error "cts: no register-tree net $side of the column for channel $index"
        }
        [$root findITerm A] connect [lindex $nearest 1]
        lappend channel_roots $root
        puts [format "cts: channel %d %-4s %2d registers, root at %.1f %.1f" $index $side [llength $half] \
            [microns $root_x] [microns $root_y]]
    }
}

set channel_nets {}
foreach root $channel_roots {
    lappend channel_nets [[[$root findITerm X] getNet] getName]
}

# The first run leaves its wire unit behind, and the characterisation then
# fails (CTS-0065). A dummy load in a channel crashed the tree builder.
reset_cts_config
clock_tree_synthesis -clk_nets $channel_nets -dont_use_dummy_load {*}$tree_options

# The tree builder moves a root buffer to the middle of its sinks, which
# would pull the wire from the register tree into the channel. The roots go
# back to their channel ends.
foreach root $channel_roots {
    $root setLocation {*}[dict get $root_places [$root getName]]
}

# ==============================================================================
# SRAM clocks
# ==============================================================================
# An SRAM takes its data in late and gives it out late: at the slow corner
# A_DIN must hold for up to 1.05 ns after the edge, and A_DOUT follows 5.2 ns
# after it. Each SRAM is clocked SRAM_CLOCK_ADVANCE ahead of the registers
# around it, through a buffer of its own that the channel taps below feed from
# the register-tree net of the right arrival. A bank's buffer stands beside
# the root at its channel's end, on the side of the clock pin, and the other
# SRAMs' buffers stand below their clock pins.
set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set sram_roots {}
foreach entry $macro_clocks {
    lassign $entry macro root_net
    set clock_pin [$macro findITerm A_CLK]
    lassign [$clock_pin getAvgXY] found x y
    set box [$macro getBBox]
    set name [regsub -all {[^A-Za-z0-9]+} [$macro getName] _]

    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
    set net    [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $clock_pin connect $net

    if {[regexp {^g_bank\[(\d+)\]} [string map {\\ {}} [$macro getName]] -> index]} {
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        set side [expr {$x < $middle ? "west" : "east"}]
        set root [$block findInst clkbuf_channel_${index}_$side]
        if {$root eq "NULL"} {
            error "cts: no $side root in channel $index for [$macro getName]"
        }
        lassign [dict get $root_places [$root getName]] buffer_x buffer_y
        set buffer_y [expr {$buffer_y - $row_height}]
        set tap [[$root findITerm A] getNet]
    } else {
        set buffer_x [expr {$x - [$sram_buffer getWidth] / 2}]
        set buffer_y [expr {[$box yMin] - $halo - $row_height}]
        set tap ""
        foreach candidate $tap_nets {
            lassign $candidate candidate_net candidate_side
            lassign [[driver_of $candidate_net] getAvgXY] found px py
            set reach [expr {abs($px - $buffer_x) + abs($py - $buffer_y)}]
            if {$tap eq "" || $reach < [lindex $tap 0]} {
                set tap [list $reach $candidate_net]
            }
        }
        set tap [lindex $tap 1]
    }
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    dict set root_places [$buffer getName] [list $buffer_x $buffer_y]
    [$buffer findITerm A] connect $tap
    lappend sram_roots $buffer
    dict set sram_macro [$buffer getName] $macro
    puts [format "cts: %-44s buffer at %.1f %.1f, fed from %s" [$macro getName] \
        [microns $buffer_x] [microns $buffer_y] [$tap getName]]
}

# ==============================================================================
# Wide leaves
# ==============================================================================
# The tree builder gave the gated clock of one transmit entry a single buffer
# for its 16 sinks (run full-02, where the fanout limit is 8). A leaf over
# CTS_LEAF_LIMIT sinks is split here into buffers of at most
# CTS_CLUSTER_SIZE sinks each, ordered along the leaf's longer side. In
# full-15 the root buffers of two gated entry clocks of output 1 drove 16
# tree buffers each and no register, which sign-off's fanout check of 8
# failed; a tree net over CTS_FANOUT_LIMIT loads of any kind is split in the
# same way, all its loads moving to the new buffers. The gated branches
# are balanced again below, after the extra level.
proc input_loads {net} {
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lappend loads $load
        }
    }
    return $loads
}

set wide {}
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver ne "" && [string match clkbuf* [[$driver getInst] getName]]
        && ([sink_count $net] > $::env(CTS_LEAF_LIMIT)
            || [llength [input_loads $net]] > $::env(CTS_FANOUT_LIMIT))} {
        lappend wide $net
    }
}
set split 0
foreach net $wide {
    set master [[[driver_of $net] getInst] getMaster]
    set all [expr {[llength [input_loads $net]] > $::env(CTS_FANOUT_LIMIT)}]
    set pins {}
    set xs {}
    set ys {}
    foreach load [input_loads $net] {
        set load_master [[$load getInst] getMaster]
        if {$all || [$load_master isSequential] || [$load_master isBlock]} {
            lassign [$load getAvgXY] found x y
            lappend pins [list $x $y $load]
            lappend xs $x
            lappend ys $y
        }
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set pins   [lsort -real -index $axis $pins]
    set groups [expr {int(ceil([llength $pins] / double($::env(CTS_CLUSTER_SIZE))))}]
    set size   [expr {int(ceil([llength $pins] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $pins [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set buffer [odb::dbInst_create $block $master clkbuf_split_$split]
        set leaf   [odb::dbNet_create $block clknet_split_$split]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf
        set cx 0.0
        set cy 0.0
        foreach member $members {
            lassign $member x y pin
            $pin disconnect
            $pin connect $leaf
            set cx [expr {$cx + $x}]
            set cy [expr {$cy + $y}]
        }
        set cx [expr {round($cx / [llength $members] - [$master getWidth] / 2)}]
        set cy [expr {round($cy / [llength $members])}]
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        incr split
    }
    puts [format "cts: %s %s with %d loads split into %d buffers" [expr {$all ? "net" : "leaf"}] \
        [$net getName] [llength $pins] $groups]
}
global_connect

# ==============================================================================
# Legalisation
# ==============================================================================
detailed_placement
check_placement -verbose

# ==============================================================================
# Channel taps
# ==============================================================================
# The channel trees are shallower than the register tree. Each root is fed
# from the register-tree net on its side whose arrival, plus the channel
# tree's own delay, comes closest to the register sinks around that end.
# Nets that cross the column are never used, so no wire into a channel
# crosses a bank.
set tap_reach    [expr {300 * $dbu}]
set target_reach [expr {250 * $dbu}]

proc arrival {iterm} {
    return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc channel_sink_pins {root} {
    set pins {}
    foreach net [tree_nets [[$root findITerm X] getNet]] {
        foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load isInputSignal] && ([$master isSequential] || [$master isBlock])} {
                lappend pins $load
            }
        }
    }
    return $pins
}

proc load_count {net root} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
            incr loads
        }
    }
    return $loads
}

# A net that drives registers stays a leaf with a free sink
proc load_limit {net} {
    return [expr {[sink_count $net] > 0 ? $::env(CTS_CLUSTER_SIZE) : $::env(CTS_LEAF_LIMIT)}]
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ==============================================================================
# Column crossings
# ==============================================================================
# In full-02 the builder's gate tree drove a leaf west of the bank column from
# a buffer east of it (clknet_4_9_0_clk): 0.87 pF and 2.3 ns of wire at the
# fast corner, over the banks. A tree net whose load lies across the column
# from its driver, within the column's height, hands that load to a tree net
# on the load's own side whose arrival is closest to the crossing driver's.
# Gated nets are left alone: their registers can only be fed by their gate.
set column_bottom ""
set column_top    ""
foreach entry $channels {
    set box [[lindex $entry 0] getBBox]
    set column_bottom [expr {$column_bottom eq "" ? [$box yMin] : min($column_bottom, [$box yMin])}]
    set column_top    [expr {$column_top eq "" ? [$box yMax] : max($column_top, [$box yMax])}]
}

proc point_side {x} {
    if {$x < $::column_left} {
        return west
    } elseif {$x > $::column_right} {
        return east
    }
    return ""
}

set tree [lrange [tree_nets $channel_source] 1 end]
set crossings {}
foreach net $tree {
    set driver [driver_of $net]
    if {$driver eq ""} {
        continue
    }
    lassign [$driver getAvgXY] found dx dy
    set driver_side [point_side $dx]
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        lassign [$load getAvgXY] found lx ly
        set load_side [point_side $lx]
        if {$driver_side ne "" && $load_side ne "" && $driver_side ne $load_side
            && max($dy, $ly) > $column_bottom && min($dy, $ly) < $column_top} {
            lappend crossings [list $net $load $load_side]
        }
    }
}

set crossing_reach [expr {400 * $dbu}]
foreach crossing $crossings {
    lassign $crossing net load side
    set inst [$load getInst]
    set target [arrival [driver_of $net]]
    lassign [$load getAvgXY] found lx ly
    # Nets below the load cannot feed it
    set below {}
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach found [tree_nets [$output getNet] 1] {
            dict set below [$found getName] 1
        }
    }
    set best ""
    foreach candidate $tree {
        if {[dict exists $below [$candidate getName]] || [side_of $candidate] ne $side} {
            continue
        }
        set candidate_driver [driver_of $candidate]
        if {$candidate_driver eq ""} {
            continue
        }
        lassign [$candidate_driver getAvgXY] found px py
        set reach [expr {abs($px - $lx) + abs($py - $ly)}]
        if {$reach > 4 * $crossing_reach} {
            continue
        }
        set miss [expr {abs([arrival $candidate_driver] + 0.1 * $reach / (1000.0 * $dbu) - $target)
                        + 0.1 * max(0.0, $reach - $crossing_reach) / $crossing_reach}]
        if {$best ne "" && $miss >= [lindex $best 0]} {
            continue
        }
        if {[load_count $candidate $inst] >= [load_limit $candidate]} {
            continue
        }
        set best [list $miss $candidate $reach]
    }
    if {$best eq ""} {
        puts "cts: no net on the $side side for [$inst getName], left on [$net getName] across the column"
        continue
    }
    $load disconnect
    $load connect [lindex $best 1]
    puts [format "cts: %-36s off %-28s across the column, onto %-32s %6.1f um away, miss %.3f ns" \
        [$inst getName] [$net getName] [[lindex $best 1] getName] [microns [lindex $best 2]] [lindex $best 0]]
}
puts "cts: [llength $crossings] tree loads across the column"

# A gated leaf can hold registers on both sides of the column, and in
# full-06 one such leaf ran 890 um over bank 6 to a single west register,
# with 185 ps of slew at the typical corner. The registers on the side of
# fewer get a buffer of their own beside them, fed from the leaf buffer's
# input, so that only one buffer input crosses.
set split_buffer [[ord::get_db] findMaster $::env(CTS_SPLIT_BUFFER)]
set splits 0
foreach net [$block getNets] {
    if {![is_leaf $net]} {
        continue
    }
    set sides {west {} east {}}
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || ![[[$load getInst] getMaster] isSequential]} {
            continue
        }
        lassign [$load getAvgXY] found x y
        set side [point_side $x]
        if {$side ne "" && $y >= $column_bottom && $y <= $column_top} {
            dict lappend sides $side $load
        }
    }
    if {![llength [dict get $sides west]] || ![llength [dict get $sides east]]} {
        continue
    }
    set minority [expr {[llength [dict get $sides west]] <= [llength [dict get $sides east]] ? "west" : "east"}]
    set driver [driver_of $net]
    set input  [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        continue
    }
    incr splits
    set buffer [odb::dbInst_create $block $split_buffer clkbuf_split_$splits]
    set branch [odb::dbNet_create $block clknet_split_$splits]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm X] connect $branch
    set sum_x 0
    set sum_y 0
    foreach load [dict get $sides $minority] {
        lassign [$load getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        $load disconnect
        $load connect $branch
    }
    set count [llength [dict get $sides $minority]]
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    puts "cts: [$net getName] split, $count $minority registers on [$branch getName]"
}
puts "cts: $splits leaves split at the column"
estimate_parasitics -placement

# ==============================================================================
# Channel taps, continued
# ==============================================================================
# Register sinks of the register tree, with place and arrival
set register_sinks {}
foreach net [tree_nets $channel_source 1] {
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL"} {
            lassign [$load getAvgXY] found x y
            lappend register_sinks [list $x $y [arrival $load]]
        }
    }
}

set tap_roots [concat $channel_roots $sram_roots]
set channel_targets {}
foreach root $tap_roots {
    lassign [[$root findITerm A] getAvgXY] found rx ry
    set side [expr {$rx < $column_left ? "west" : "east"}]
    set around {}
    foreach sink $register_sinks {
        lassign $sink x y time
        if {abs($x - $rx) + abs($y - $ry) <= $target_reach
            && (($side eq "west" && $x < $column_left) || ($side eq "east" && $x > $column_right))} {
            lappend around $time
        }
    }
    if {[llength $around] < 10} {
        error "cts: only [llength $around] register sinks around [$root getName]"
    }
    set target [median $around]
    if {[lsearch -exact $sram_roots $root] >= 0} {
        set target [expr {$target - $::env(SRAM_CLOCK_ADVANCE)}]
    }
    dict set channel_targets [$root getName] $target
}

# An SRAM's advance is measured against the registers that capture its
# output, as the own layout check measures it: the registers that its
# output pins drive, directly or through up to four buffers or inverters.
# The target of its buffer is their mean arrival less SRAM_CLOCK_ADVANCE,
# taken again in every pass, since the channel trees that clock a bank's
# capture registers are tapped in the same passes. In full-15 the median
# register around the buffer served as the reference, and four SRAMs ended
# 0.21 to 0.68 ns ahead of their capture registers.
proc capture_clock_pins {macro} {
    set pins {}
    set nets {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [list [$iterm getNet] 0]
        }
    }
    for {set index 0} {$index < [llength $nets]} {incr index} {
        lassign [lindex $nets $index] net depth
        foreach load [$net getITerms] {
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {![$load isInputSignal]} {
                continue
            }
            if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
                lappend pins [$inst findITerm CLK]
            } elseif {$depth < 4 && [regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [list [$output getNet] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return [lsort -unique $pins]
}

proc sram_target {root} {
    set pins [capture_clock_pins [dict get $::sram_macro [$root getName]]]
    if {![llength $pins]} {
        error "cts: no capture register for [$root getName]"
    }
    return [expr {[mean [lmap pin $pins {arrival $pin}]] - $::env(SRAM_CLOCK_ADVANCE)}]
}

# The wire from the tap to the root is counted at the delay per micron that
# the present tap shows. Each net feeds one root at most, because four roots
# on one delay buffer's net slowed it by 0.1 ns.
foreach pass {1 2 3} {
    set taken {}
    foreach root $sram_roots {
        dict set channel_targets [$root getName] [sram_target $root]
    }
    foreach root $tap_roots {
        set input [$root findITerm A]
        lassign [$input getAvgXY] found rx ry
        set side [expr {$rx < $column_left ? "west" : "east"}]
        set sinks {}
        foreach pin [channel_sink_pins $root] {
            lappend sinks [arrival $pin]
        }
        set delay  [expr {[mean $sinks] - [arrival $input]}]
        set target [dict get $channel_targets [$root getName]]
        set tap_driver [driver_of [$input getNet]]
        lassign [$tap_driver getAvgXY] found px py
        set wire [expr {([arrival $input] - [arrival $tap_driver]) / max(1.0, abs($px - $rx) + abs($py - $ry))}]

        # Beyond tap_reach a net counts 0.1 ns worse for every further
        # tap_reach, so that a far net is taken only where no near one fits
        set best ""
        foreach candidate $tap_nets {
            lassign $candidate net net_side
            set driver [driver_of $net]
            lassign [$driver getAvgXY] found px py
            set reach [expr {abs($px - $rx) + abs($py - $ry)}]
            if {$net_side ne $side || $reach > 4 * $tap_reach || [dict exists $taken [$net getName]]
                || [load_count $net $root] >= $::env(CTS_LEAF_LIMIT)} {
                continue
            }
            set arrives [expr {[arrival $driver] + $wire * $reach + $delay}]
            set miss [expr {abs($arrives - $target) + 0.1 * max(0.0, $reach - $tap_reach) / $tap_reach}]
            if {$best eq "" || $miss < [lindex $best 0]} {
                set best [list $miss $net]
            }
        }
        if {$best eq ""} {
            error "cts: no register-tree net within reach of [$root getName]"
        }
        $input disconnect
        $input connect [lindex $best 1]
        dict set taken [[lindex $best 1] getName] 1
    }
    estimate_parasitics -placement
}

foreach root $sram_roots {
    dict set channel_targets [$root getName] [sram_target $root]
}
foreach root $tap_roots {
    set sinks {}
    foreach pin [channel_sink_pins $root] {
        lappend sinks [arrival $pin]
    }
    set input  [$root findITerm A]
    set tap    [$input getNet]
    set target [dict get $channel_targets [$root getName]]
    lassign [[driver_of $tap] getAvgXY] found px py
    lassign [$input getAvgXY] found rx ry
    puts [format "cts: %-24s tap %-32s %5.1f um, tap %.3f, sinks %.3f to %.3f (mean %.3f), around %.3f, off %+.3f" \
        [$root getName] [$tap getName] [microns [expr {abs($px - $rx) + abs($py - $ry)}]] \
        [arrival [driver_of $tap]] [tcl::mathfunc::min {*}$sinks] [tcl::mathfunc::max {*}$sinks] \
        [mean $sinks] $target [expr {[mean $sinks] - $target}]]
}

# ==============================================================================
# Gated branches
# ==============================================================================
# The tree builder hangs the clock gates on a tree of their own, and in
# full-04 the registers behind a writer's gates arrived up to 0.47 ns ahead of
# the latest registers. A gate whose registers arrive more than
# CTS_GATE_BALANCE ns ahead of the median register gets a buffer in front of
# its clock pin, one per pass, which also gives its enable that much more time.
# A gate whose registers arrive that much after the median moves its clock pin
# one buffer up the tree, where the net has a free load.
proc gated_sinks {gate} {
    set pins {}
    foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]
                    && [[$load getInst] findITerm GCLK] eq "NULL"} {
                lappend pins $load
            }
        }
    }
    return $pins
}

set gates {}
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend gates $inst
    }
}
set gate_delays 0
set gate_moves  0
foreach pass {1 2 3} {
    set times {}
    foreach net [tree_nets $channel_source 1] {
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL"} {
                lappend times [arrival $load]
            }
        }
    }
    set reference [median $times]
    set early {}
    set late  {}
    foreach gate $gates {
        set sinks [gated_sinks $gate]
        if {![llength $sinks]} {
            continue
        }
        set mean [mean [lmap pin $sinks {arrival $pin}]]
        if {$mean < $reference - $::env(CTS_GATE_BALANCE)} {
            lappend early $gate
        } elseif {$mean > $reference + $::env(CTS_GATE_BALANCE)} {
            lappend late $gate
        }
    }
    puts [format "cts: pass %d, median register arrival %.3f ns, %d of %d gates early, %d late" \
        $pass $reference [llength $early] [llength $gates] [llength $late]]
    if {![llength $early] && ![llength $late]} {
        break
    }
    foreach gate $late {
        set clock_pin [$gate findITerm CLK]
        set driver [driver_of [$clock_pin getNet]]
        if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
            continue
        }
        set parent [[[$driver getInst] findITerm A] getNet]
        if {$parent eq "NULL" || [load_count $parent ""] >= [load_limit $parent]} {
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $parent
        incr gate_moves
    }
    estimate_parasitics -placement
    foreach gate $early {
        incr gate_delays
        set clock_pin [$gate findITerm CLK]
        lassign [$clock_pin getAvgXY] found x y
        insert_buffer -buffer_cell $::env(CTS_GATE_DELAY_BUFFER) \
            -load_pins [get_pins [$clock_pin getName]] \
            -location [list [microns $x] [microns $y]] \
            -buffer_name clkdelay_$gate_delays -net_name clknet_delay_$gate_delays
    }
    estimate_parasitics -placement
}
puts "cts: $gate_delays gate delay buffers, $gate_moves gate clock pins moved up"

# ==============================================================================
# Branches of the register-port clock
# ==============================================================================
# reg_clk clocks the register port's free registers through one tree and
# its held flag, address and data through a clock gate and a tree of its
# own. In full-15 the gated tree arrived 0.38 ns after the free one, and
# the own check read 0.394 ns of skew at the slow corner. Each branch of a
# port net in CTS_BRANCH_CLOCKS whose registers arrive more than
# CTS_GATE_BALANCE ahead of the latest branch gets a delay buffer in front
# of it, one per pass.
proc branch_sinks {load} {
    set inst [$load getInst]
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
    }
    if {[[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL"} {
        return [list $load]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return {}
    }
    set pins {}
    foreach net [tree_nets [$output getNet] 1] {
        foreach sink [$net getITerms] {
            set sink_inst [$sink getInst]
            if {[$sink isInputSignal] && [[$sink_inst getMaster] isSequential]
                    && [$sink_inst findITerm GCLK] eq "NULL"} {
                lappend pins $sink
            }
        }
    }
    return $pins
}

set branch_delays 0
foreach port $::env(CTS_BRANCH_CLOCKS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "cts: no clock port $port"
    }
    set port_net [$bterm getNet]
    # Down a chain of single buffers to the net where the branches part
    while {[llength [input_loads $port_net]] == 1} {
        set output [[[lindex [input_loads $port_net] 0] getInst] findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            break
        }
        set port_net [$output getNet]
    }
    foreach pass {1 2 3 4 5 6 7 8} {
        set means {}
        foreach load [input_loads $port_net] {
            set sinks [branch_sinks $load]
            if {[llength $sinks]} {
                lappend means [list $load [mean [lmap pin $sinks {arrival $pin}]] [llength $sinks]]
            }
        }
        if {[llength $means] < 2} {
            break
        }
        set latest [tcl::mathfunc::max {*}[lmap entry $means {lindex $entry 1}]]
        set early {}
        foreach entry $means {
            lassign $entry load mean count
            puts [format "cts: %s pass %d, branch %-40s %3d registers, mean %.3f ns" $port $pass \
                [$load getName] $count $mean]
            if {$mean < $latest - $::env(CTS_GATE_BALANCE)} {
                lappend early $load
            }
        }
        if {![llength $early]} {
            break
        }
        foreach load $early {
            incr branch_delays
            lassign [$load getAvgXY] found x y
            insert_buffer -buffer_cell $::env(CTS_GATE_DELAY_BUFFER) \
                -load_pins [get_pins [$load getName]] \
                -location [list [microns $x] [microns $y]] \
                -buffer_name clkbranch_$branch_delays -net_name clknet_branch_delay_$branch_delays
        }
        estimate_parasitics -placement
    }
}
puts "cts: $branch_delays branch delay buffers on $::env(CTS_BRANCH_CLOCKS)"

# ==============================================================================
# SRAM clock advance, after the gates
# ==============================================================================
# The gate passes above move registers' arrivals, so each SRAM buffer is
# checked once more against its capture registers. A buffer that arrives
# more than CTS_GATE_BALANCE ahead of its target gets a delay buffer in
# front of it, one per pass. A bank's buffer that arrives that much after
# its target found no earlier net within reach of the taps above (banks 4
# and 7, 0.31 and 0.22 ns late, when this pass was first tried); the roots
# of that bank's channel trees then get the delay buffer instead, which
# moves its capture registers later, towards the latest registers of the
# tree and not past them. An SRAM outside the banks that is late is listed.
set sram_delays 0
foreach pass {1 2 3 4 5 6} {
    set early {}
    set late  {}
    foreach root $sram_roots {
        set target [sram_target $root]
        set macro [dict get $sram_macro [$root getName]]
        set now [arrival [$macro findITerm A_CLK]]
        if {$now < $target - $::env(CTS_GATE_BALANCE)} {
            lappend early [$root findITerm A]
        } elseif {$now > $target + $::env(CTS_GATE_BALANCE)
                  && [regexp {^g_bank\[(\d+)\]} [string map {\\ {}} [$macro getName]] -> index]} {
            foreach side {west east} {
                set channel_root [$block findInst clkbuf_channel_${index}_$side]
                if {$channel_root ne "NULL"} {
                    lappend late [$channel_root findITerm A]
                }
            }
        }
        puts [format "cts: pass %d, %-44s clock %.3f ns, target %.3f ns, off %+.3f" $pass \
            [$root getName] $now $target [expr {$now - $target}]]
    }
    if {![llength $early] && ![llength $late]} {
        break
    }
    foreach input [concat $early $late] {
        incr sram_delays
        lassign [$input getAvgXY] found x y
        insert_buffer -buffer_cell $::env(CTS_GATE_DELAY_BUFFER) \
            -load_pins [get_pins [$input getName]] \
            -location [list [microns $x] [microns $y]] \
            -buffer_name clksram_delay_$sram_delays -net_name clknet_sram_delay_$sram_delays
    }
    estimate_parasitics -placement
}
foreach root $sram_roots {
    set target [sram_target $root]
    set now [arrival [[dict get $sram_macro [$root getName]] findITerm A_CLK]]
    if {abs($now - $target) > $::env(CTS_GATE_BALANCE)} {
        puts [format "cts: %s arrives %+.3f ns off its target after the passes" [$root getName] [expr {$now - $target}]]
    }
}
puts "cts: $sram_delays SRAM and channel clock delay buffers"

# ==============================================================================
# Registers on branch nets
# ==============================================================================
# The tree builder leaves a register that no cluster took on the branch net
# above the leaf buffers. In full-07, g_output[4].u_scheduler/release_entry1[5]
# sat on clknet_7_75__leaf_clk_regs, which drives five leaf buffers over about
# 600 um, and its clock pin saw 154.88 ps against the 150 ps limit at the
# typical corner; 24 registers sat so. Each moves to the nearest leaf below
# the same branch that has room, so it keeps its gate and its branch and
# arrives one buffer later, level with the registers around it. Registers
# that find no leaf with a free sink get a leaf buffer of their own on the
# branch, since a seventh sink would take the leaf's spare.
set sink_buffer  [[ord::get_db] findMaster $::env(CTS_SINK_BUFFER)]
set branch_moves 0
set branch_stays 0
set branch_leaves 0
set stays {}
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} {
        continue
    }
    set registers {}
    set leaves {}
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal]} {
            continue
        }
        if {[[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL"} {
            lappend registers $load
        } elseif {[string match clkbuf* [$inst getName]] && [$inst findITerm X] ne "NULL"} {
            set leaf [[$inst findITerm X] getNet]
            if {$leaf ne "NULL" && [is_leaf $leaf]} {
                lappend leaves $leaf
            }
        }
    }
    if {![llength $registers] || ![llength $leaves]} {
        continue
    }
    foreach pin $registers {
        lassign [$pin getAvgXY] found x y
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            if {[load_count $leaf ""] >= $::env(CTS_CLUSTER_SIZE)} {
                continue
            }
            lassign [[driver_of $leaf] getAvgXY] found bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            dict lappend stays [$net getName] $pin
            incr branch_stays
            continue
        }
        $pin disconnect
        $pin connect $best
        incr branch_moves
    }
}
foreach {name pins} $stays {
    set net [$block findNet $name]
    set groups [expr {int(ceil([llength $pins] / double($::env(CTS_CLUSTER_SIZE))))}]
    set size   [expr {int(ceil([llength $pins] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $pins [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        incr branch_leaves
        set buffer [odb::dbInst_create $block $sink_buffer clkbuf_branch_$branch_leaves]
        set leaf   [odb::dbNet_create $block clknet_branch_$branch_leaves]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf
        set cx 0
        set cy 0
        foreach pin $members {
            lassign [$pin getAvgXY] found x y
            incr cx $x
            incr cy $y
            $pin disconnect
            $pin connect $leaf
        }
        $buffer setLocation [expr {$cx / [llength $members] - [$sink_buffer getWidth] / 2}] \
            [expr {$cy / [llength $members]}]
        $buffer setPlacementStatus PLACED
    }
}
puts "cts: $branch_moves registers moved from branch nets to leaves, $branch_stays given $branch_leaves leaves of their own"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ==============================================================================
# Leaf report
# ==============================================================================
# A leaf drives at most CTS_LEAF_LIMIT sinks. With clusters one smaller,
# every leaf keeps a free sink for a spare register.
set histogram {}
foreach net [$block getNets] {
    if {![is_leaf $net]} {
        continue
    }
    set sinks [sink_count $net]
    dict incr histogram $sinks
    if {$sinks > $::env(CTS_LEAF_LIMIT)} {
        puts "cts: leaf [$net getName] drives $sinks sinks, over the limit of $::env(CTS_LEAF_LIMIT)"
    }
}
foreach sinks [lsort -integer [dict keys $histogram]] {
    puts [format "cts: leaves with %2d sinks %6d" $sinks [dict get $histogram $sinks]]
}
# No tree net drives more than CTS_FANOUT_LIMIT loads, Liberty's fanout limit
set over 0
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ([$net getSigType] ne "CLOCK" && ![string match clkbuf* [[$driver getInst] getName]]
                            && [[$driver getMTerm] getName] ne "GCLK")} {
        continue
    }
    set loads [llength [input_loads $net]]
    if {$loads > $::env(CTS_FANOUT_LIMIT)} {
        puts "cts: clock net [$net getName] drives $loads loads, over the fanout limit of $::env(CTS_FANOUT_LIMIT)"
        incr over
    }
}
puts "cts: $over clock nets over the fanout limit"

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage 4_1_cts
