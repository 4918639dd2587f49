# ------------------------------------------------------------------------------
# pins.tcl : block pins by side and lane
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
open_stage 2_2_macros 0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core  [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

set horizontal $::env(PIN_LAYER_HORIZONTAL)
set vertical   $::env(PIN_LAYER_VERTICAL)
set track_x    $::env(TRACK_PITCH_X)
set track_y    $::env(TRACK_PITCH_Y)

# Pins of one port name, in bit order
proc bits {name} {
    set found {}
    foreach term [$::block getBTerms] {
        set full [$term getName]
        if {$full eq $name} {
            return [list $full]
        }
        if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" $full -> index]} {
            lappend found [list $index $full]
        }
    }
    if {![llength $found]} {
        error "pins: no port $name"
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $found] {
        lappend ordered [lindex $entry 1]
    }
    return $ordered
}

proc pin_west {name y} {
    place_pin -pin_name $name -layer $::horizontal -location [list 0 $y] -pin_size {1.0 0.3} -force_to_die_boundary
}
proc pin_east {name y} {
    place_pin -pin_name $name -layer $::horizontal -location [list $::die_width $y] -pin_size {1.0 0.3} -force_to_die_boundary
}
proc pin_north {name x} {
    place_pin -pin_name $name -layer $::vertical -location [list $x $::die_height] -pin_size {0.3 1.0} -force_to_die_boundary
}
proc pin_south {name x} {
    place_pin -pin_name $name -layer $::vertical -location [list $x 0] -pin_size {0.3 1.0} -force_to_die_boundary
}

# Pins of one lane, north to south from the top of its band
proc place_lane {side pins band_top band_bottom} {
    set pitch [expr {8 * $::track_y}]
    set span  [expr {([llength $pins] - 1) * $pitch}]
    set y [expr {($band_top + $band_bottom + $span) / 2.0}]
    foreach pin $pins {
        pin_$side $pin $y
        set y [expr {$y - $pitch}]
    }
}

# ==============================================================================
# Receive lanes, west
# ==============================================================================
# Lane 0 is northmost. Each lane gets an equal band of the core height and
# its pins sit in the middle of the band.
set rx_data [bits rx_data]
set lanes 4
set band [expr {($core_top - $core_bottom) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set pins [list rx_valid\[$lane\] rx_sof\[$lane\] rx_eof\[$lane\] rx_ready\[$lane\]]
    lappend pins {*}[lrange $rx_data [expr {32 * $lane}] [expr {32 * $lane + 31}]]
    set top [expr {$core_top - $lane * $band}]
    place_lane west $pins $top [expr {$top - $band}]
}

# ==============================================================================
# Transmit lanes, east
# ==============================================================================
set tx_data [bits tx_data]
set lanes 8
set band [expr {($core_top - $core_bottom) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set pins [list tx_valid\[$lane\] tx_sof\[$lane\] tx_eof\[$lane\] tx_ready\[$lane\]]
    lappend pins {*}[lrange $tx_data [expr {32 * $lane}] [expr {32 * $lane + 31}]]
    set top [expr {$core_top - $lane * $band}]
    place_lane east $pins $top [expr {$top - $band}]
}

# ==============================================================================
# Crossing bus, north to south
# ==============================================================================
# The corridor starts one channel east of the bank column. xbus_out[i] lies
# at the same x as xbus_in[i].
set column_right 0
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_256x64* [[$inst getMaster] getName]]} {
        set column_right [expr {max($column_right, [[$inst getBBox] xMax] / double($dbu))}]
    }
}
set xbus_in  [bits xbus_in]
set xbus_out [bits xbus_out]
set x [expr {ceil(($column_right + $::env(BANK_CHANNEL)) / $track_x) * $track_x}]
foreach in_pin $xbus_in out_pin $xbus_out {
    pin_north $in_pin $x
    pin_south $out_pin $x
    set x [expr {$x + $::env(XBUS_PIN_PITCH)}]
}
set corridor_left  [expr {ceil(($column_right + $::env(BANK_CHANNEL)) / $track_x) * $track_x}]
set corridor_right $x

# ==============================================================================
# Register port, clocks, reset and test, south
# ==============================================================================
# The clock pins sit in the middle of the south edge, where the trees start.
# Register-port pins run west from there. Scan pins follow the stitching,
# which gives chain c the c-th seventh of the core flops counted from the
# west: its input sits a quarter into the c-th equal strip of the core and
# its output three quarters into it.
set south_pitch [expr {7 * $track_x}]
set middle [expr {round($die_width / 2 / $track_x) * $track_x}]

set x $middle
foreach pin {clk rst_n scan_en test_mode} {
    pin_south $pin $x
    set x [expr {$x + $south_pitch}]
}

set x [expr {$middle - $south_pitch}]
foreach pin [concat reg_clk reg_rst_n reg_req reg_we reg_ack [bits reg_addr] [bits reg_wdata] [bits reg_rdata]] {
    pin_south $pin $x
    set x [expr {$x - $south_pitch}]
}
set register_left $x

set scan_in  [bits scan_in]
set scan_out [bits scan_out]
set core_chains $::env(SCAN_CHAINS_CORE)
set core_left  [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set strip [expr {($core_right - $core_left) / $core_chains}]
set busy [list [list [expr {$register_left - $south_pitch}] [expr {$middle + 4 * $south_pitch}]] \
               [list [expr {$corridor_left - $south_pitch}] [expr {$corridor_right + $south_pitch}]]]

# A scan pin that lands on another group moves west of it
proc free_south {x} {
    foreach range $::busy {
        lassign $range low high
        if {$x > $low && $x < $high} {
            set x $low
        }
    }
    return [expr {round($x / $::track_x) * $::track_x}]
}

for {set chain 0} {$chain < $core_chains} {incr chain} {
    set left [expr {$core_left + $chain * $strip}]
    pin_south [lindex $scan_in $chain]  [free_south [expr {$left + 0.25 * $strip}]]
    pin_south [lindex $scan_out $chain] [free_south [expr {$left + 0.75 * $strip}]]
}

# The reg_clk chain enters and leaves beside the register-port pins
set reg_chain [expr {$core_chains}]
pin_south [lindex $scan_in $reg_chain]  [expr {$register_left - 2 * $south_pitch}]
pin_south [lindex $scan_out $reg_chain] [expr {$register_left - 3 * $south_pitch}]

# ==============================================================================
# Check
# ==============================================================================
set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "pins: no place for [llength $unplaced] ports: [lrange $unplaced 0 9]"
}

save_stage 2_3_pins
