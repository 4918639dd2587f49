# ------------------------------------------------------------------------------
# power_screen.tcl : netlist and workload power of a database
# ------------------------------------------------------------------------------

set step      $::env(POWER_STEP)
set database  $::env(POWER_DB)
set out       $::env(POWER_OUT)

set_thread_count $::env(POWER_THREADS)
if {![file exists $database]} {
    error "power screen: no database $database"
}

# ==============================================================================
# Netlist for simulation
# ==============================================================================
# Masters with no signal pin (fill and decap) are physical only and stay out
# of the netlist. Antenna diodes stay in, so that their pins get activity.
if {$step eq "netlist"} {
    read_db $database
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {!$signals} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/netlist.v
    puts "POWER physical_only [llength $physical] [join $physical { }]"
    puts "POWER instances [llength [[ord::get_db_block] getInsts]]"
    puts "POWER step netlist done"
    exit 0
}
if {$step ne "power"} {
    error "power screen: unknown step $step"
}

# ==============================================================================
# Libraries and database
# ==============================================================================
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $database

# ==============================================================================
# Constraints
# ==============================================================================
# The functional mode, with the clocks propagated through whatever tree the
# database holds
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
foreach clock [all_clocks] {
    puts "POWER clock [get_name $clock] [get_property $clock period] [get_property $clock is_propagated]"
}

# ==============================================================================
# Activity
# ==============================================================================
# The table holds each cell pin's toggle density per second and duty in the
# workload, under the names that the simulated netlist gave, which carry no
# escapes.
set_cmd_units -time ns
set activity [dict create]
set table [open $::env(POWER_ACTIVITY)]
while {[gets $table line] >= 0} {
    if {[string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line \t] cell port density duty
    dict set activity $cell $port [list $density $duty]
}
close $table

# Pins of cells on a net. A pin counts as annotated only if the simulation
# gave its activity.
set pins 0
set unannotated 0
set checked ""
set missing [open $out/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        error "power screen: [get_full_name $inst] ([get_property $inst ref_name]) has no Liberty model"
    }
    set name [string map {\\ {}} [get_full_name $inst]]
    set ports [expr {[dict exists $activity $name] ? [dict get $activity $name] : {}}]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        set port [get_property $pin lib_pin_name]
        if {![dict exists $ports $port]} {
            incr unannotated
            puts $missing [get_full_name $pin]
            continue
        }
        lassign [dict get $ports $port] density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        if {$checked eq "" && $density > 0} {
            set checked [list $pin $density]
        }
    }
}
close $missing
puts "POWER pins $pins"
puts "POWER unannotated $unannotated"

# The density set per nanosecond must read back per second
if {$checked eq ""} {
    error "power screen: no pin toggles in the workload"
}
lassign $checked pin density
set read_back [lindex [get_property $pin activity] 0]
if {abs($read_back - $density) > 1e-3 * $density} {
    error "power screen: [get_full_name $pin] reads back $read_back toggles per second, not $density"
}

# ==============================================================================
# Parasitics
# ==============================================================================
set spef $::env(POWER_SPEF)
if {$spef eq ""} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "POWER parasitics estimated from placement"
} else {
    source flow/scripts/spef_names.tcl
    set header [open $spef]
    set divider ""
    while {[gets $header line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
        regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $header
    if {$divider eq ""} {
        error "power screen: $spef has no DIVIDER line"
    }

    # Names of the flat database hold '/', so a SPEF with that divider needs
    # the names that spef_names.tcl escapes. A SPEF with another divider
    # writes every '/' plain, where the tree builder's names under a kept
    # module hold it escaped, so those are renamed in memory. The activity
    # is already on the pins and stays with them.
    if {$divider eq "/"} {
        rename_divider_names
        read_spef $spef
    } else {
        set renamed 0
        set block [ord::get_db_block]
        foreach object [concat [$block getInsts] [$block getNets]] {
            set name [$object getName]
            if {[string first "\\/" $name] >= 0} {
                if {![$object rename [string map {"\\/" /} $name]]} {
                    error "power screen: $name cannot be renamed for the SPEF"
                }
                incr renamed
            }
        }
        puts "POWER renamed $renamed"
        sta::set_path_divider $divider
        read_spef $spef
        sta::set_path_divider /
    }
    check_parasitic_annotation
    puts "POWER parasitics from $spef"
}

# ==============================================================================
# Power
# ==============================================================================
report_power -digits 6 > $out/power.rpt

set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set figures [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$figures] \t]
}
close $table
puts "POWER step power done"
