# ------------------------------------------------------------------------------
# floorplan_bad.tcl : placed design with a turned bank and a stray pin
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
read_db $flow_dir/3_3_place.odb

set block [ord::get_db_block]

# Bank 3 turned about its own centre, pins facing north
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_256x64* [[$inst getMaster] getName]]
            && [regexp {(\d+)} [$inst getName] -> index] && $index == 3} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}

# rx_data[0] on the east edge
set die [$block getDieArea]
place_pin -pin_name {rx_data[0]} -layer $::env(PIN_LAYER_HORIZONTAL) \
    -location [list [expr {[$die xMax] / double([$block getDbUnitsPerMicron])}] 100] -pin_size {1.0 0.3} -force_to_die_boundary

write_db $flow_dir/floorplan_bad.odb
