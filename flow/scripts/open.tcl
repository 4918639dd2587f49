# ------------------------------------------------------------------------------
# open.tcl : libraries, corners and a stage's starting database
# ------------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

# Libraries
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

# Wire parasitics by corner
# Sign-off extracts the slow corner with 12% more capacitance than nominal and
# the fast corner with 12% less. The platform's estimates are scaled alike for
# each corner, so that repair sees the loads that sign-off times.
proc set_corner_rc {} {
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    set lines [split [read $file] \n]
    close $file
    foreach corner $::env(CORNERS) {
        set scale $::env(RC_SCALE_[string toupper $corner])
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
                continue
            }
            set at [lsearch -exact $arguments -capacitance]
            if {$at >= 0} {
                lset arguments [expr {$at + 1}] [expr {[lindex $arguments [expr {$at + 1}]] * $scale}]
            }
            $command {*}$arguments -corner $corner
        }
    }
}

# Stage helpers
set flow_dir $::env(FLOW_DIR)

proc open_stage {name {timing 1}} {
    read_db $::flow_dir/$name.odb
    if {$timing} {
        read_sdc $::env(SDC_FILE)
        set_corner_rc
    }
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
}

# Rebuffer chains
# repair_timing can string a dozen rebuffer cells in series on one side path
# and then fail on it: 15 buf_1 in 20 um added 1.9 ns to the worst path after
# the tree in run full-05. Every rebuffer cell whose only load is another
# rebuffer cell is removed, by name, since remove_buffers without a name
# strips every buffer, the clock tree's too.
proc remove_rebuffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *rebuffer* [$inst getName]]} {
            continue
        }
        set loads {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend loads [$load getInst]
                    }
                }
            }
        }
        if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    puts "rebuffer chains: [llength $names] cells removed"
    return [llength $names]
}
