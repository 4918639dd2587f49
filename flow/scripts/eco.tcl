# ------------------------------------------------------------------------------
# eco.tcl : functional patch on a routed database, tree frozen
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
set ::clock_tree_built 1

foreach variable {ECO_START_ODB ECO_START_SYNTH ECO_START_CHAINS ECO_SYNTH ECO_TAG} {
    if {![info exists ::env($variable)] || ![file isfile $::env($variable)] && $variable ne "ECO_TAG"} {
        error "eco: $variable names no file"
    }
}
read_db $::env(ECO_START_ODB)
read_sdc $::env(SDC_FILE)
set_corner_rc

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(FINAL_ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set reports $flow_dir/reports
file mkdir $reports
set tag     $::env(ECO_TAG)

# ==============================================================================
# Netlist patch
# ==============================================================================
# The patch holds the changed registers' cones from the new synthesis, with
# every signal that the database already carries taken from it.
set cells_file [open $flow_dir/6_1_cells.txt w]
foreach inst [$block getInsts] {
    puts $cells_file "[$inst getName] [[$inst getMaster] getName]"
}
close $cells_file
set libraries [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_SLOW_LIBS)]
file delete -force $flow_dir/6_1_patch.txt
exec python3 flow/scripts/eco_patch.py --old $::env(ECO_START_SYNTH) --new $::env(ECO_SYNTH) \
    --cells $flow_dir/6_1_cells.txt --chains $::env(ECO_START_CHAINS) --libraries $libraries \
    --work $flow_dir/patch --tag $tag \
    --out $flow_dir/6_1_patch.txt >@ stdout 2>@ stderr

set patch [open $flow_dir/6_1_patch.txt]
set lines {}
set complete 0
while {[gets $patch line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    if {$line eq "end"} {
        set complete 1
        break
    }
    # Names keep the database's backslashes, so a line is split, not read as a list
    set fields [split $line " "]
    if {[lindex $fields 0] ni {net flop cell connect endpoint port remove}} {
        error "eco: cannot read patch line '$line'"
    }
    lappend lines $fields
}
close $patch
if {!$complete} {
    error "eco: 6_1_patch.txt ends early"
}

# ==============================================================================
# Helpers
# ==============================================================================
proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf_\d+|dlygate4sd[123]_\d+)$} [[$inst getMaster] getName]]
}

proc is_clock_net {net} {
    if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
        return 1
    }
    set driver [driver_of $net]
    return [expr {$driver ne "" && [regexp {^(clkbuf|clkload|delaybuf|clkdelay)} [[$driver getInst] getName]]}]
}

# Loads that count against the fanout limit, antenna diodes aside
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            incr count
        }
    }
    return $count
}

set touched {}
proc touch {net} {
    if {$net ne "NULL" && $net ne "" && ![$net isSpecial]} {
        dict set ::touched [$net getName] $net
    }
}

proc attach {iterm net} {
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# A signal reused by a new cell is tapped from the buffer tree below its
# driver, at the net whose driver lies nearest, while that net has room
# under the Liberty fanout limit of eight.
proc nearest_tap {net location} {
    set best $net
    set best_distance ""
    set queue [list $net]
    for {set index 0} {$index < [llength $queue] && $index < 400} {incr index} {
        set candidate [lindex $queue $index]
        set driver [driver_of $candidate]
        if {$driver ne "" && [load_count $candidate] < 8} {
            set here [distance [centre [$driver getInst]] $location]
            if {$best_distance eq "" || $here < $best_distance} {
                set best $candidate
                set best_distance $here
            }
        }
        foreach iterm [$candidate getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL" && ![is_clock_net [$output getNet]]} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $best
}

# Constants come from the nearest tie cell of that level with room, else
# from a new one
set tie_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
        lappend tie_cells $inst
    }
}
set new_ties 0
proc constant_net {level location} {
    set master [expr {$level eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin    [expr {$level eq "1" ? "L_HI" : "L_LO"}]
    set square [expr {$::env(TIE_SHARE_SQUARE) * $::dbu}]
    foreach inst $::tie_cells {
        if {[[$inst getMaster] getName] ne $master || [distance [centre $inst] $location] > $square} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [load_count $net] < $::env(TIE_SHARE_FANOUT)} {
            return $net
        }
    }
    incr ::new_ties
    set inst [odb::dbInst_create $::block [$::db findMaster $master] "${::tag}_tie_$::new_ties"]
    set net  [odb::dbNet_create $::block "${::tag}_tie_net_$::new_ties"]
    [$inst findITerm $pin] connect $net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend ::tie_cells $inst
    dict set ::new_cells [$inst getName] $inst
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# The database net that a patch reference names, for a load near location
proc resolve {reference location} {
    switch [lindex $reference 0] {
        net {
            set net [$::block findNet [lindex $reference 1]]
            if {$net eq "NULL"} {
                error "eco: no net [lindex $reference 1]"
            }
            return $net
        }
        pin {
            set inst [find_inst [lindex $reference 1]]
            set iterm [find_iterm $inst [lindex $reference 2]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "[$inst getName]_[lindex $reference 2]"]
                $iterm connect $net
            }
            if {[dict exists $::new_cells [$inst getName]]} {
                return $net
            }
            return [nearest_tap $net $location]
        }
        port {
            set term [$::block findBTerm [lindex $reference 1]]
            if {$term eq "NULL" || [$term getNet] eq "NULL"} {
                error "eco: no port [lindex $reference 1]"
            }
            return [nearest_tap [$term getNet] $location]
        }
        const {
            return [constant_net [lindex $reference 1] $location]
        }
    }
    error "eco: cannot resolve '$reference'"
}

# The scan input that a flop's output reaches through buffers
proc scan_successor {inst} {
    set queue [list [[$inst findITerm Q] getNet]]
    set found {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set net [lindex $queue $index]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $::env(SCAN_DATA_PIN)} {
                lappend found $iterm
            } elseif {[string match scan_out_buffer_* [$load getName]]} {
                lappend found $iterm
            } elseif {[is_repeater $load]} {
                lappend queue [[$load findITerm X] getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        error "eco: [$inst getName] feeds [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

# Cells as the start has them: master and place
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ==============================================================================
# Removed registers
# ==============================================================================
# A register that the revision drops leaves its scan chain: its successor
# takes the scan input that it had.
remove_fillers
global_route -start_incremental -allow_congestion

set new_cells {}
set removed 0
set scan_removed {}
set scan_inserted {}
foreach line $lines {
    if {[lindex $line 0] ne "remove"} {
        continue
    }
    set inst [find_inst [lindex $line 1]]
    set successor [scan_successor $inst]
    attach $successor [[$inst findITerm $::env(SCAN_DATA_PIN)] getNet]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
    lappend scan_removed [$inst getName]
    odb::dbInst_destroy $inst
    incr removed
}

# ==============================================================================
# New cells and connections
# ==============================================================================
# New flops take the scan twin of the synthesised master
set hints {}
set clock_ports {}
foreach line $lines {
    switch [lindex $line 0] {
        net {
            if {[$block findNet [lindex $line 1]] ne "NULL"} {
                error "eco: net [lindex $line 1] exists already"
            }
            odb::dbNet_create $block [lindex $line 1]
        }
        flop - cell {
            lassign $line kind name master hint port
            if {$kind eq "flop"} {
                regsub {^sg13g2_dfrbpq_} $master sg13g2_sdfrbpq_ master
                dict set clock_ports $name $port
            }
            set lib_master [$db findMaster $master]
            if {$lib_master eq "NULL"} {
                error "eco: no master $master"
            }
            if {[$block findInst $name] ne "NULL"} {
                error "eco: cell $name exists already"
            }
            set inst [odb::dbInst_create $block $lib_master $name]
            dict set new_cells $name $inst
            dict set hints $name [centre [find_inst $hint]]
        }
    }
}

set redriven 0
foreach line $lines {
    switch [lindex $line 0] {
        connect {
            set inst [find_inst [lindex $line 1]]
            attach [find_iterm $inst [lindex $line 2]] [resolve [lrange $line 3 end] [dict get $hints [lindex $line 1]]]
        }
        endpoint {
            set inst [find_inst [lindex $line 1]]
            if {[dict exists $hints [lindex $line 1]]} {
                set location [dict get $hints [lindex $line 1]]
            } else {
                set location [centre $inst]
            }
            attach [find_iterm $inst [lindex $line 2]] [resolve [lrange $line 3 end] $location]
            incr redriven
        }
        port {
            set term [$block findBTerm [lindex $line 1]]
            if {$term eq "NULL"} {
                error "eco: no port [lindex $line 1]"
            }
            set driver [driver_of [$term getNet]]
            if {$driver eq "" || ![is_repeater [$driver getInst]]} {
                error "eco: port [lindex $line 1] has no output buffer"
            }
            set buffer [$driver getInst]
            attach [find_iterm $buffer A] [resolve [lrange $line 2 end] [centre $buffer]]
            incr redriven
        }
    }
}
puts "eco: $removed registers removed, [dict size $new_cells] cells added, $redriven endpoints driven anew"

# ==============================================================================
# Clock and scan of new flops
# ==============================================================================
# A leaf is a net driven by a tree buffer with one to six sinks, fed through
# buffers alone from its clock port. An SRAM's own clock net is clocked ahead
# and is never a leaf for a register.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc sinks_of {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK}} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_sram_* [$net getName]]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} {
        continue
    }
    set count [llength [sinks_of $net]]
    if {$count == 0 || $count >= $::env(CTS_LEAF_LIMIT)} {
        continue
    }
    set port [clock_root $net]
    if {$port ne ""} {
        dict set leaves [$net getName] [list $net $port $count]
    }
}

proc sink_centre {net} {
    set x 0
    set y 0
    set sinks [sinks_of $net]
    foreach iterm $sinks {
        lassign [centre [$iterm getInst]] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

set flop_locations {}
dict for {name port} $clock_ports {
    set inst [dict get $new_cells $name]
    set location [dict get $hints $name]
    set best ""
    dict for {leaf entry} $leaves {
        lassign $entry net leaf_port count
        if {$leaf_port ne $port || $count >= $::env(CTS_LEAF_LIMIT)} {
            continue
        }
        set here [distance [sink_centre $net] $location]
        if {$best eq "" || $here < $best_distance} {
            set best $leaf
            set best_distance $here
        }
    }
    if {$best eq ""} {
        error "eco: no leaf of $port with a free sink for $name"
    }
    lassign [dict get $leaves $best] net leaf_port count
    attach [$inst findITerm CLK] $net
    dict set leaves $best [list $net $leaf_port [expr {$count + 1}]]
    dict set flop_locations $name [sink_centre $net]

    # Scan: after the nearest chain flop on the leaf that has a flop after it
    set neighbour ""
    foreach sink [sinks_of $net] {
        set other [$sink getInst]
        if {$other eq $inst || [$other findITerm $::env(SCAN_DATA_PIN)] eq "NULL"} {
            continue
        }
        if {[catch {scan_successor $other} successor] || [[$successor getMTerm] getName] ne $::env(SCAN_DATA_PIN)} {
            continue
        }
        set here [distance [centre $other] [dict get $flop_locations $name]]
        if {$neighbour eq "" || $here < $neighbour_distance} {
            set neighbour $other
            set neighbour_distance $here
            set neighbour_successor $successor
        }
    }
    if {$neighbour eq ""} {
        error "eco: no scan flop on [$net getName] to join for $name"
    }
    attach [$inst findITerm $::env(SCAN_DATA_PIN)] [$neighbour_successor getNet]
    attach $neighbour_successor [[$inst findITerm Q] getNet]
    attach [$inst findITerm $::env(SCAN_ENABLE_PIN)] [[$neighbour findITerm $::env(SCAN_ENABLE_PIN)] getNet]
    lappend scan_inserted [$neighbour getName] $name
    puts "eco: $name on leaf [$net getName] ([expr {$count + 1}] sinks), scan after [$neighbour getName]"
}

# ==============================================================================
# Dead logic
# ==============================================================================
# Gates, buffers and ties that drive nothing are removed, back through their
# inputs. Registers, macros, port buffers and the clock tree stay.
proc is_dead {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            return 0
        }
    }
    return 1
}

set swept 0
set queue [dict keys $touched]
while {[llength $queue]} {
    set net [$block findNet [lindex $queue end]]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [$net isSpecial] || [is_clock_net $net] || ![is_dead $net]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate4sd[123]|a21oi?|a221oi|a22oi|and[234]|mux[24]|nand[234]b?|nor[234]b?|o21ai|or[234]|xnor2|xor2)_\d+$|^sg13g2_tie(hi|lo)$} $master]
                || [regexp {^(input|output|scan_out_buffer)} [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal]} {
                lappend queue [$input getName]
                touch $input
            }
        }
        odb::dbInst_destroy $inst
        incr swept
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
set kept {}
foreach name [dict keys $new_cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        dict set kept $name $inst
    }
}
puts "eco: $swept cells left driving nothing were removed, [expr {[dict size $new_cells] - [dict size $kept]}] of them new"
set new_cells $kept

# ==============================================================================
# Placement
# ==============================================================================
# New cells start at the register that their cone feeds, and new flops at
# the centre of their leaf. Inputs from far away then arrive as single nets
# that repair can buffer. Placed at the centre of their connections, revision
# 1's compare was strung out over the 1 mm between a scheduler and its pacer,
# in gates of the smallest size (run eco1-02).
dict for {name inst} $new_cells {
    if {[dict exists $flop_locations $name]} {
        set location [dict get $flop_locations $name]
    } elseif {[dict exists $hints $name]} {
        set location [dict get $hints $name]
    } else {
        continue
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}

# ==============================================================================
# Repair of the patch
# ==============================================================================
# The synthesised cones come without buffers and at the smallest sizes, so
# they are repaired on the placement's estimate before any routing. Only the
# nets that the patch changed and the cells on them may change. The rest,
# the clock tree among it, is marked dont-touch for the repair. The cells at
# the ends of a changed net stay open, because the resizer cannot buffer in
# front of a dont-touch load (RSZ-3006). Pin swaps, cloning and buffer
# removal stay off, since they rewire the open cells' other nets (ODB-0372).
set open_cells {}
dict for {name net} $touched {
    if {[$block findNet $name] ne $net || [is_clock_net $net]} {
        continue
    }
    foreach iterm [$net getITerms] {
        dict set open_cells [[$iterm getInst] getName] 1
    }
}
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
    if {![dict exists $open_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
foreach net [$block getNets] {
    if {([is_clock_net $net] || ![dict exists $touched [$net getName]]) && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
estimate_parasitics -placement
puts "eco: before repair"
report_worst_slack -max -digits 3
report_tns -digits 3
proc repair_patch {} {
    repair_design -cap_margin $::env(REPAIR_CAP_MARGIN) -slew_margin $::env(REPAIR_SLEW_MARGIN)
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_last_gasp \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
repair_patch

# A start cell that the repair sized up where its row has no room would be
# moved by the legaliser below. In full-16's revision 1 the repair sized up
# cells_left registers of outputs 5 and 6, and the legaliser moved them up to
# 22 um, which sign-off's frozen check failed. As in the repair after the
# route (flow/scripts/eco_repair.tcl, whose crowded_cells is used here), such
# a cell gets its master back and is held, and the repair runs again, at most
# ECO_SIZE_ROUNDS times; a cell that still has no room is named.
source flow/scripts/eco_crowded.tcl
for {set round 1} {$round <= $::env(ECO_SIZE_ROUNDS)} {incr round} {
    set crowded [crowded_cells $start_cells]
    if {![llength $crowded]} {
        break
    }
    foreach inst $crowded {
        $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $start_cells [$inst getName]] 0]]
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
    puts "eco: size round $round, [llength $crowded] start cells sized back for want of room: [lmap inst $crowded {$inst getName}]"
    estimate_parasitics -placement
    repair_patch
}
set crowded [lmap inst [crowded_cells $start_cells] {$inst getName}]
if {[llength $crowded]} {
    puts "eco: [llength $crowded] start cells sized without room, to be moved: $crowded"
}
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# ==============================================================================
# Legalisation
# ==============================================================================
# Cells that the start has, at their master, are held while the new and
# resized ones are legalised.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells $name]
            && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set added 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[dict get $start_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    } else {
        incr moved
    }
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
puts "eco: $added new cells placed, $moved cells of the start resized or moved"

# ==============================================================================
# Global route of the changed nets
# ==============================================================================
set freed 0
dict for {name net} $touched {
    if {[$block findNet $name] ne $net || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr freed
    }
}
puts "eco: [dict size $touched] nets changed, $freed routed nets to route again"
global_route -end_incremental -congestion_report_file $reports/6_1_congestion.rpt

filler_placement $::env(ROW_FILL_CELLS)
global_connect
check_placement -verbose

# ==============================================================================
# Scan chain list
# ==============================================================================
# The start's chain list with the removed flops taken out and each new flop
# after the flop that now drives its scan input. The scan shift check
# simulates the final netlist against it.
set chains_in [open $::env(ECO_START_CHAINS)]
set chains {}
while {[gets $chains_in line] >= 0} {
    if {[regexp {^chain } $line]} {
        lappend chains [list $line {}]
    } elseif {[string trim $line] ne ""} {
        lset chains end 1 [concat [lindex $chains end 1] [list [string trim $line]]]
    }
}
close $chains_in
set edited {}
foreach chain $chains {
    lassign $chain header flops
    set kept {}
    foreach flop $flops {
        if {$flop ni $scan_removed} {
            lappend kept $flop
        }
    }
    lappend edited [list $header $kept]
}
foreach {neighbour name} $scan_inserted {
    set placed 0
    for {set index 0} {$index < [llength $edited] && !$placed} {incr index} {
        lassign [lindex $edited $index] header flops
        set position [lsearch -exact $flops $neighbour]
        if {$position >= 0} {
            lset edited $index 1 [linsert $flops [expr {$position + 1}] $name]
            set placed 1
        }
    }
    if {!$placed} {
        error "eco: $neighbour is in no scan chain of the start"
    }
}
set chains_out [open $flow_dir/3_2_scan_chains.txt w]
foreach chain $edited {
    lassign $chain header flops
    regsub {flops [0-9]+$} $header "flops [llength $flops]" header
    puts $chains_out $header
    foreach flop $flops {
        puts $chains_out "  $flop"
    }
}
close $chains_out
puts "eco: scan chains written, [llength $scan_removed] flops out, [expr {[llength $scan_inserted] / 2}] in"

set changed_file [open $flow_dir/6_1_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $changed_file $name
    }
}
close $changed_file

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

save_stage 6_1_patch
