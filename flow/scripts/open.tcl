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

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

# Stage helpers
set flow_dir $::env(FLOW_DIR)

proc open_stage {name {timing 1}} {
    read_db $::flow_dir/$name.odb
    if {$timing} {
        read_sdc $::env(SDC_FILE)
        source $::env(PLATFORM_DIR)/setRC.tcl
    }
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
}
