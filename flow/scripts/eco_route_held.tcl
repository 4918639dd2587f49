# ------------------------------------------------------------------------------
# eco_route_held.tcl : patch nets routed around the held base wires
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
open_stage 6_1_patch 0

if {![grt::have_routes]} {
    error "eco_route_held: the patched database holds no global route"
}
set reports $flow_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# Patch nets
set patch_nets {}
set file [open $flow_dir/6_1_nets.txt]
foreach name [split [read $file] \n] {
    if {$name ne ""} {
        dict set patch_nets $name 1
    }
}
close $file

# ==============================================================================
# Held nets
# ==============================================================================
# Every other routed signal net becomes special, its wire turned into special
# boxes, so that the router sees it as fixed and leaves it alone. Its guides
# and pins are dropped too. This session's database is scratch: the held
# wires are never written back.

# The iterators are made once: swig objects made per net and deleted by hand
# were freed twice when a new one took the same address
set paths      [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc wire_shapes {wire} {
    set shapes {}
    $::paths begin $wire
    while {[$::paths getNextPath $::path]} {
        while {[$::paths getNextShape $::path_shape]} {
            set shape [$::path_shape cget -shape]
            if {[$shape isVia]} {
                set point [$::path_shape cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via $via [$point getX] [$point getY] \
                    [[$via getBottomLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            } else {
                lappend shapes [list segment [$shape getTechLayer] 0 0 \
                    [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

# With every base net held, Metal2 shorts and spacing errors between patch
# nets and held wires over the patch cells' pins stay: 90 after round 10 of
# run hold-01 and 95 after round 6 of hold-05. Releasing the nets within 1 um
# of the patch cells left 91 (hold-02), so every net is held here.

# Conversion
set held        0
set held_shapes 0
set start       [clock seconds]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
            || [dict exists $patch_nets [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shapes [wire_shapes $wire]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        lassign $shape kind object x y - x1 y1 x2 y2
        if {$kind eq "via"} {
            odb::dbSBox_create $swire $object $x $y NONE
        } else {
            odb::dbSBox_create $swire $object $x1 $y1 $x2 $y2 NONE
        }
    }
    incr held_shapes [llength $shapes]
    odb::dbWire_destroy $wire
    # With its pins connected, a held net stopped the router at its end, in
    # dbITerm::setAccessPoint (signal 11, trial hold-04)
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
    $net clearGuides
    $net setSpecial
    incr held
}
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "eco_route_held: $held nets held with $held_shapes shapes in [expr {[clock seconds] - $start}] s,\
    $unrouted nets to route, [dict size $patch_nets] patch nets"

# ==============================================================================
# Detailed route
# ==============================================================================
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set start [clock milliseconds]
detailed_route \
    -output_drc $reports/6_2_route_drc.rpt \
    -output_maze $flow_dir/logs/6_2_route_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -drc_report_iter_step 10 \
    -verbose 1
puts "eco_route_held: detailed_route took [expr {([clock milliseconds] - $start) / 1000.0}] s"

# Held nets have no pins here, so only the patch nets are checked
check_antennas -report_file $reports/6_2_antennas.rpt

# ==============================================================================
# Splice
# ==============================================================================
# The patch nets' wires are copied into a fresh read of the patched database, whose held nets,
# guides and object numbers are as the patch left them. The two reads share
# every id, so pins are found by id; vias go by name.
set patched [odb::dbDatabase_create]
odb::read_db $patched $flow_dir/6_1_patch.odb
set patched_block [[$patched getChip] getBlock]
set patched_tech  [$patched getTech]

proc patched_layer {layer} {
    return [$::patched_tech findLayer [$layer getName]]
}

proc patched_rule {rule} {
    if {$rule eq "NULL"} {
        return NULL
    }
    set name [[$rule getNonDefaultRule] getName]
    set ndr [$::patched_block findNonDefaultRule $name]
    if {$ndr eq "NULL"} {
        error "eco_route_held: no rule $name in the patched database"
    }
    return [$ndr getLayerRule [patched_layer [$rule getLayer]]]
}

set decoder        [odb::dbWireDecoder]
set encoder        [odb::dbWireEncoder]
set spliced        0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    set target [$patched_block findNet $name]
    if {$target eq "NULL" || [$target getWire] ne "NULL"} {
        error "eco_route_held: $name is missing or already routed in the patched database"
    }
    set wire [$net getWire]
    $decoder begin $wire
    $encoder begin [odb::dbWire_create $target]
    set junctions {}
    set pending {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        # A path's rule follows its path opcode, so the path is opened on the next opcode
        if {$opcode == $odb::dbWireDecoder_RULE} {
            lappend pending [patched_rule [$decoder getRule]]
            {*}$pending
            set pending {}
            continue
        }
        if {[llength $pending]} {
            {*}$pending
            set pending {}
        }
        # Opcodes: 0 path, 1 junction, 2 short, 3 virtual wire, 4 point,
        # 5 point with extension, 6 block via, 7 tech via, 8 rect, 9 pin, 10 port
        switch $opcode {
            0 {
                set pending [list $encoder newPath [patched_layer [$decoder getLayer]] [$decoder getWireType]]
            }
            1 {
                set pending [list $encoder newPath [dict get $junctions [$decoder getJunctionValue]] \
                    [$decoder getWireType]]
            }
            2 {
                set pending [list $encoder newPathShort [dict get $junctions [$decoder getJunctionValue]] \
                    [patched_layer [$decoder getLayer]] [$decoder getWireType]]
            }
            3 {
                set pending [list $encoder newPathVirtualWire [dict get $junctions [$decoder getJunctionValue]] \
                    [patched_layer [$decoder getLayer]] [$decoder getWireType]]
            }
            4 {
                dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
            }
            5 {
                dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
            }
            6 {
                set via [$patched_block findVia [[$decoder getVia] getName]]
                if {$via eq "NULL"} {
                    set via [odb::dbVia_copy $patched_block [$decoder getVia]]
                }
                dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
            }
            7 {
                set via [$patched_tech findVia [[$decoder getTechVia] getName]]
                dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
            }
            8 {
                # getRect has no Tcl binding: the four offsets are the opcode's
                # data and the three operands after it
                set index [$decoder getJunctionId]
                $encoder addRect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                    [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]
            }
            9 {
                $encoder addITerm [odb::dbITerm_getITerm $patched_block [[$decoder getITerm] getId]]
            }
            10 {
                $encoder addBTerm [odb::dbBTerm_getBTerm $patched_block [[$decoder getBTerm] getId]]
            }
        }
    }
    if {[llength $pending]} {
        {*}$pending
    }
    $encoder end
    incr spliced
}
puts "eco_route_held: $spliced nets spliced"

odb::write_db $patched $flow_dir/6_2_route.odb
