# ------------------------------------------------------------------------------
# ci_checks.tcl : constraints, macros and supplies of a placed stage
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl

# The mode's SDC is read into the placed database. CI_MODE is flow, func or
# shift; the Makefile fails the run on any STA warning while it is read.
set mode $::env(CI_MODE)
set database $flow_dir/3_3_place.odb
read_db $database
if {$mode eq "flow"} {
    read_sdc $::env(SDC_FILE)
} else {
    read_sdc [file join [file dirname $::env(SDC_FILE)] mcd_$mode.sdc]
}
set_corner_rc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

# ==============================================================================
# Constraints
# ==============================================================================
# Inputs without an input delay are left out: rst_n, reg_rst_n and test_mode
# are asynchronous and carry a maximum delay instead.
file mkdir $flow_dir/reports
set setup_report $flow_dir/reports/ci_check_setup_$mode.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $setup_report
if {[file size $setup_report]} {
    set report [open $setup_report]
    puts [join [lrange [split [read $report] "\n"] 0 20] "\n"]
    close $report
    puts "ci: FAIL check_setup in mode $mode, see $setup_report"
    incr failures
}

# ==============================================================================
# Macros
# ==============================================================================
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set problem ""
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set problem "not fixed"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        set problem "outside the core"
    } elseif {$x % $grid || $y % $grid} {
        set problem "off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            set problem "overlapping [$other getName]"
        }
    }
    if {$problem ne ""} {
        puts "ci: FAIL macro [$inst getName] is $problem"
        incr failures
    }
}
if {[catch {check_placement -verbose} message]} {
    puts "ci: FAIL $message"
    incr failures
}

# ==============================================================================
# Supplies
# ==============================================================================
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "ci: FAIL [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            incr failures
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "ci: FAIL $message"
        incr failures
    }
}

if {$failures} {
    puts "ci: $failures failures in mode $mode"
    exit 1
}
puts "ci: mode $mode clean"
