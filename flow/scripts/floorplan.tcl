# ------------------------------------------------------------------------------
# floorplan.tcl : netlist, scan flops, core outline and tracks
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl

read_verilog $flow_dir/1_synth.v
link_design $::env(DESIGN_NAME)

# ==============================================================================
# Netlist clean-up
# ==============================================================================
# ABC buffers come out here and repair_design rebuffers after placement
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

lassign $::env(TIELO_CELL_AND_PORT) tielo_cell tielo_port
lassign $::env(TIEHI_CELL_AND_PORT) tiehi_cell tiehi_port
repair_tie_fanout -separation 0 [get_lib_pins */$tielo_cell/$tielo_port]
repair_tie_fanout -separation 0 [get_lib_pins */$tiehi_cell/$tiehi_port]

# ==============================================================================
# Scan flops
# ==============================================================================
# Flops are swapped before the power grid exists, because scan_replace fails
# on IHP once the grid is built. Chains are stitched after global placement.
set_dft_config -max_chains [expr {$::env(SCAN_CHAINS_CORE) + $::env(SCAN_CHAINS_REG)}] -clock_mixing no_mix
scan_replace

# ==============================================================================
# Outline
# ==============================================================================
# The die is frozen at DIE_WIDTH x DIE_HEIGHT. The core keeps CORE_MARGIN
# inside it on every side, rounded up to the track grid so that tracks and
# sites line up with the die origin, and holds whole rows and sites.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set site_width  $::env(TRACK_PITCH_X)
set row_height  3.78
set die_width   $::env(DIE_WIDTH)
set die_height  $::env(DIE_HEIGHT)
set margin_x    [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y    [expr {ceil($::env(CORE_MARGIN) / $::env(TRACK_PITCH_Y)) * $::env(TRACK_PITCH_Y)}]
set rows        [expr {int(floor(($die_height - 2 * $margin_y) / $row_height + 1e-6))}]
set sites       [expr {int(floor(($die_width - 2 * $margin_x) / $site_width + 1e-6))}]
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$sites * $site_width}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um, starting utilization %.1f%%" \
    $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site      $::env(PLACE_SITE)

# ==============================================================================
# Tracks
# ==============================================================================
# Tracks on the cells' own grid (0.48 by 0.42) on every signal layer
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

save_stage 2_1_floorplan
