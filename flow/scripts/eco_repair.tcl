# ------------------------------------------------------------------------------
# eco_repair.tcl : repair of the patch on extracted parasitics
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
set ::clock_tree_built 1
open_stage 6_2_route

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(FINAL_ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The cloned clock gate's names as in the finish stage (spef_names.tcl), and
# given back before any database is saved
source flow/scripts/spef_names.tcl
foreach corner $::env(CORNERS) {
    escape_spef_names $flow_dir/6_2_route_$corner.spef
}
rename_divider_names
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $flow_dir/6_2_route_$corner.spef
}
check_parasitic_annotation $::env(CORNERS)
restore_divider_names

set block   [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# The closure's readings of electrical limits (route_procs.tcl). The
# procedures of the same name below are this stage's own and replace the
# shared ones.
set stage_label   eco_repair
set report_prefix 6_3
source flow/scripts/route_procs.tcl

# The tree is frozen in a revision, so its drivers are not sized: the
# signal pins are read by electrical_pins, and the clock pins apart by
# tree_slew_pins.
rename clock_slew_pins tree_slew_pins
proc clock_slew_pins {} {
    return {}
}

proc report_stage {label} {
    puts "eco_repair: $label"
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/6_3_electrical_$label.rpt
}

# ==============================================================================
# Scope of the repair
# ==============================================================================
# Diodes go in first, on any net that breaks the antenna rule. Timing
# repair may then change only the nets that the patch changed and the cells
# on them. As after the flow's own route, repair_design is left out, since it
# buffers routed nets beside their drivers without seeing their wire. Every other cell and net, the clock tree among them, is marked
# dont-touch for the repair, so that the start's placement and its timing
# outside the patch stay as they were. Pin swaps, cloning and buffer
# removal stay off, since they rewire the open cells' other nets (ODB-0372).
set scope_nets {}
set scope_cells {}
set nets_file [open $flow_dir/6_1_nets.txt]
while {[gets $nets_file name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND} || [string match clknet* $name]} {
        continue
    }
    dict set scope_nets $name 1
    foreach iterm [$net getITerms] {
        dict set scope_cells [[$iterm getInst] getName] 1
    }
}
close $nets_file

# The reroute of the patch can also move wires of the start's own nets. In
# eco1-04 the buffer manager's free-count path, which sign-off had passed at
# +0.026 ns, read -0.014 ns after the patch was routed, outside the patch's
# scope. The combinational cells of every path that misses setup by the
# extracted parasitics are therefore opened to the repair as well.
set opened 0
set path_nets {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [dict exists $scope_cells [$inst getName]]} {
            continue
        }
        dict set scope_cells [$inst getName] 1
        incr opened
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND} || [string match clknet* [$net getName]]} {
                continue
            }
            dict set scope_nets [$net getName] 1
            lappend path_nets $net
        }
    }
}

# The resizer cannot buffer a net with a load that it must not touch
# (RSZ-0075 in eco1-04), so the other loads on those nets are opened too
foreach net $path_nets {
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![dict exists $scope_cells [$load getName]]} {
            dict set scope_cells [$load getName] 1
            incr opened
        }
    }
}
puts "eco_repair: $opened cells of failing paths outside the patch opened"

report_stage before

# ==============================================================================
# Clock pins over the slew limit
# ==============================================================================
# A clock pin over the slew that sign-off holds the clocks to cannot be
# mended at its driver, since the tree is frozen. In revision 1 of full-16 a
# command register's clock pin read 150.31 ps at typ against 150 ps. Its
# leaf ran 300 um from a buf_16 and had the base's wire shape for shape;
# the 10.5 fF that it had gained was coupling to one patch net routed
# alongside it. The patch nets that couple more than ECO_CLOCK_COUPLING_FF
# to the leaf of such a pin lose their wires and are routed again, with
# the global router's capacity taken from the gcells of the leaf's wire on
# each of its layers. The couplings are read from the typical corner's
# parasitics.
proc bare_name {name} {
    return [string map {\\ ""} $name]
}

# Coupling of each named net to each other net, in fF, by bare names
proc spef_couplings {file leaves} {
    set names {}
    set wanted {}
    set result {}
    set unit ""
    set current ""
    set section ""
    set spef [open $file]
    while {[gets $spef line] >= 0} {
        if {[regexp {^\*C_UNIT ([\d.]+) PF$} $line -> value]} {
            set unit [expr {$value * 1000.0}]
        } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
            dict set names $index [bare_name $name]
            if {[dict exists $leaves [bare_name $name]]} {
                dict set wanted $index [bare_name $name]
            }
        } elseif {[regexp {^\*D_NET (\S+) } $line -> index]} {
            set current [expr {[dict exists $wanted $index] ? $index : ""}]
            set section ""
        } elseif {$current eq ""} {
            continue
        } elseif {[string match {\*CAP*} $line]} {
            set section cap
        } elseif {[string match {\*RES*} $line] || [string match {\*END*} $line]} {
            set section ""
        } elseif {$section eq "cap" && [regexp {^\d+ (\S+) (\S+) ([\d.eE+-]+)$} $line -> first second value]} {
            set first [lindex [split $first :] 0]
            set second [lindex [split $second :] 0]
            set partner [expr {$first eq $current ? $second : $first}]
            if {![dict exists $names $partner]} {
                error "eco_repair: coupling to $partner, which the name map of $file lacks"
            }
            dict set result [dict get $wanted $current] [dict get $names $partner] \
                [expr {$value * $unit + ([dict exists $result [dict get $wanted $current] [dict get $names $partner]] \
                    ? [dict get $result [dict get $wanted $current] [dict get $names $partner]] : 0.0)}]
        }
    }
    close $spef
    if {$unit eq ""} {
        error "eco_repair: $file has no capacitance unit"
    }
    return $result
}

proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}

set leaves {}
foreach name [tree_slew_pins] {
    set net [sta::sta_to_db_net [get_nets -of_objects [report_pin $name]]]
    dict set leaves [bare_name [$net getName]] $net
    puts "eco_repair: clock pin $name over the slew limit, on [$net getName]"
}
set aggressors {}
if {[dict size $leaves]} {
    set patch_nets {}
    dict for {name -} $scope_nets {
        dict set patch_nets [bare_name $name] $name
    }
    dict for {leaf partners} [spef_couplings $flow_dir/6_2_route_typ.spef $leaves] {
        dict for {partner value} $partners {
            if {$value >= $::env(ECO_CLOCK_COUPLING_FF) && [dict exists $patch_nets $partner]} {
                dict set aggressors [dict get $patch_nets $partner] 1
                puts [format "eco_repair: %s couples %.2f fF to %s" $partner $value $leaf]
            }
        }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        foreach box [wire_boxes [dict get $leaves $leaf]] {
            lassign $box layer x1 y1 x2 y2
            set_global_routing_region_adjustment [lmap value [list $x1 $y1 $x2 $y2] {expr {double($value) / $dbu}}] \
                -layer $layer -adjustment $::env(ECO_CLOCK_REGION_ADJUSTMENT)
        }
    }
}
puts "eco_repair: [dict size $leaves] clock leaves over the slew limit, [dict size $aggressors] patch nets to route apart"

# Cells as routed: master and place
proc snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

# Only new cells, and start cells whose row has no room for their new size,
# are legalised, into the room that the fill cells leave. The nets of every
# new, resized or moved cell lose their wires and are routed again.
proc legalise_and_free {cells {free {}}} {
    set changed {}
    set held {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
        if {[dict exists $cells $name] && $status eq "PLACED" && $name ni $free} {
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
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $freed [$net getName]]} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            dict set freed [$net getName] 1
        }
    }
    puts "eco_repair: [llength $changed] cells changed, [dict size $freed] nets to route again"
}

source flow/scripts/eco_crowded.tcl


# ==============================================================================
# Repair
# ==============================================================================
remove_fillers
set cells [snapshot]
global_route -start_incremental -allow_congestion
foreach name [dict keys $aggressors] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    touch_nets [list $net]
}

# repair_antennas names its diodes ANTENNA_ and a number that counts the
# diodes already placed. Where the patch removed a diode with its dead net,
# the next name is taken, and the tool stops with a segmentation fault in
# setDiodeLoc (runs eco1-01 and eco2-01). The start's diodes are therefore
# renamed for the repair, the new ones take names of the revision's own, and
# the start's get their names back.
set diode_count 0
proc repair_diodes {} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            dict set held [$inst getName] $inst
            $inst rename "held_diode_[dict size $held]"
        }
    }
    repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    set kept [dict values $held]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && $inst ni $kept} {
            incr ::diode_count
            $inst rename "$::env(ECO_TAG)_diode_$::diode_count"
        }
    }
    dict for {name inst} $held {
        $inst rename $name
    }
}

set repair_antennas [expr {![info exists ::env(ECO_REPAIR_ANTENNAS)] || $::env(ECO_REPAIR_ANTENNAS)}]
if {$repair_antennas} {
    repair_diodes
}
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
    if {![dict exists $scope_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $scope_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "eco_repair: [dict size $scope_cells] cells and [dict size $scope_nets] nets open to repair"

# A signal pin over a slew or capacitance limit, or within the closure's
# margin of it, has its driver and the driver's net opened whatever the
# scope, and is mended as in the closure: a buffer beside a driver with no
# larger size, else one size up. Revision 1 of full-16 came to sign-off
# with no such pin, but the stage had not read them.
proc open_electrical_drivers {} {
    set opened 0
    foreach name [electrical_pins] {
        set driver [driver_of_pin [report_pin $name]]
        if {$driver eq ""} {
            continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $driver]]
        if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
            puts "eco_repair: $name is on the frozen tree's net [$net getName], left as it is"
            continue
        }
        foreach object [list [sta::sta_to_db_inst [get_cells -of_objects $driver]] $net] {
            if {[$object isDoNotTouch]} {
                $object setDoNotTouch 0
                incr opened
            }
        }
        foreach iterm [$net getITerms] {
            [$iterm getInst] setDoNotTouch 0
        }
    }
    return $opened
}
puts "eco_repair: [open_electrical_drivers] cells and nets opened for electrical limits"
buffer_unsized_drivers
upsize_drivers

# Setup repair on the patch's long nets stopped with RSZ-0074 in run
# eco1-01, where the resizer rebuilt a net from its global route. A repair
# that stops is reported, and the changes it made so far stand.
proc repair {} {
    if {[catch {repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_last_gasp \
            -skip_pin_swap -skip_gate_cloning -skip_buffer_removal} message]} {
        puts "eco_repair: setup repair stopped ($message)"
    }
    if {[catch {repair_timing -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) \
            -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)} message]} {
        puts "eco_repair: hold repair stopped ($message)"
    }
}
repair

# A start cell sized up where its row has no room would be moved by the
# legaliser: in eco2-05 a repair buffer of bank 6's select moved 18.7 um. Such
# a cell gets its master back and is held, and the repair runs again, at most
# ECO_SIZE_ROUNDS times. A cell that still has no room is named, and the
# legaliser moves it.
set crowded {}
for {set round 1} {$round <= $::env(ECO_SIZE_ROUNDS)} {incr round} {
    set crowded [crowded_cells $cells]
    if {![llength $crowded]} {
        break
    }
    foreach inst $crowded {
        $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $cells [$inst getName]] 0]]
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
    puts "eco_repair: size round $round, [llength $crowded] start cells sized back for want of room: [lmap inst $crowded {$inst getName}]"
    repair
}
set crowded [lmap inst [crowded_cells $cells] {$inst getName}]
if {[llength $crowded]} {
    puts "eco_repair: [llength $crowded] start cells sized without room, to be moved: $crowded"
}
report_stage repaired
legalise_and_free $cells $crowded
global_route -end_incremental -congestion_report_file $reports/6_3_congestion.rpt

foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# ==============================================================================
# Reroute
# ==============================================================================
# The router keeps its design between calls in one session and follows the
# database by callbacks. After an antenna round that kept design had lost
# the access points of base diodes (DRT-1231 at ANTENNA_23 in eco1-05 and
# eco1-06, at 44 diodes when reproduced on eco2-05), while a router that
# read the same database anew found them all. pin_access drops the kept
# design, so every route after the first reads the database again.
set router_loaded 0
proc route_once {} {
    if {$::router_loaded} {
        pin_access
    }
    set ::router_loaded 1
    detailed_route \
        -output_drc $::reports/6_3_route_drc.rpt \
        -output_maze $::flow_dir/logs/6_3_route_maze.log \
        -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
        -drc_report_iter_step 10 \
        -verbose 1
}

# The router can stop before it routes with DRT-1231, a pin without access
# point. In eco1-04 and full-08 the pin was that of a base diode after an
# antenna round (its cause is above route_once). This recovery stays for a
# route that stops so all the same. Destroying the diode net's
# wire and routing again (full-08's revision 1) let the router pass, but it
# left the diode's pin unconnected, which sign-off's parasitics check found.
# A diode so named is therefore removed, the fill placed again, and the route
# starts again, at most ECO_ROUTE_ATTEMPTS times; a pin of any other cell
# stops the route.
proc route_details {} {
    for {set attempt 1} {$attempt <= $::env(ECO_ROUTE_ATTEMPTS)} {incr attempt} {
        set ::route_output ""
        if {![catch {tee -variable ::route_output route_once} message]} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $::route_output]
        if {$message ne "DRT-1231" || ![llength $pins]} {
            error $message
        }
        set removed {}
        foreach {line pin} $pins {
            set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
            if {[dict exists $removed $name]} {
                continue
            }
            set inst [$::block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
                error "eco_repair: DRT-1231 at $pin, which is no diode's pin"
            }
            odb::dbInst_destroy $inst
            dict set removed $name 1
        }
        # The fill is placed anew, since fill over fill overlaps (DPL-0033
        # in full-08's revision 1)
        remove_fillers
        filler_placement $::env(ROW_FILL_CELLS)
        global_connect
        puts "eco_repair: route attempt $attempt stopped on DRT-1231; diodes removed: [dict keys $removed]"
    }
    error "eco_repair: the route stopped on DRT-1231 in $::env(ECO_ROUTE_ATTEMPTS) attempts"
}

# Signal nets with two or more pins and no wire. The stage saves no
# database that has one.
proc unrouted_nets {} {
    set found {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            lappend found [$net getName]
        }
    }
    return $found
}

proc save_routed {} {
    set unrouted [unrouted_nets]
    if {[llength $unrouted]} {
        error "eco_repair: [llength $unrouted] nets without a wire, first [lindex $unrouted 0]"
    }
    save_stage 5_3_repair
}

filler_placement $::env(ROW_FILL_CELLS)
global_connect
route_details
check_antennas -report_file $reports/6_3_antennas_first.rpt
save_routed

# Further rounds for nets that the new routes left over the antenna ratio.
# The first route's database is saved above, and a round that stops leaves
# it as the stage's result, with the reason in the log.
set round 0
while {$repair_antennas && [check_antennas] && $round < $::env(ANTENNA_DRT_ROUNDS)} {
    incr round
    if {[catch {
        remove_fillers
        set cells [snapshot]
        global_route -start_incremental -allow_congestion
        repair_diodes
        legalise_and_free $cells
        global_route -end_incremental
        filler_placement $::env(ROW_FILL_CELLS)
        global_connect
        route_details
        check_placement -verbose
        save_routed
    } message]} {
        puts "eco_repair: antenna round $round stopped ($message); the database of the route before it stands"
        exit
    }
}
check_placement -verbose
check_antennas -report_file $reports/6_3_antennas.rpt

# ==============================================================================
# Reading of the saved route
# ==============================================================================
# The saved route's parasitics are extracted and read at every corner, and
# the signal pins over a limit or the closure's margin and the clock pins
# over the slew limit are named, so that the log tells what sign-off will
# read. Nothing is mended here.
write_corner_spefs 5_3_repair
foreach corner $::env(CORNERS) {
    escape_spef_names $flow_dir/5_3_repair_$corner.spef
}
rename_divider_names
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $flow_dir/5_3_repair_$corner.spef
}
check_parasitic_annotation $::env(CORNERS)
set signal_pins [electrical_pins]
set clock_pins [tree_slew_pins]
restore_divider_names
report_stage routed
puts "eco_repair: the saved route has [llength $signal_pins] signal pins over a limit or its margin\
    ([join $signal_pins {, }]) and [llength $clock_pins] clock pins over the slew limit ([join $clock_pins {, }])"
