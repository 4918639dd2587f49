# ------------------------------------------------------------------------------
# finish.tcl : final database, netlist, DEF, parasitics and reports
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
set ::clock_tree_built 1
# The base finishes from its closure round, a revision from its repair
if {[info exists ::env(FINISH_FROM)]} {
    open_stage $::env(FINISH_FROM)
} else {
    open_stage 5_3_repair
}

global_connect
set reports $flow_dir/reports
file mkdir $reports

# ==============================================================================
# Views
# ==============================================================================
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_def $flow_dir/6_final.def
write_verilog -remove_cells $::env(ROW_FILL_CELLS) $flow_dir/6_final.v

# ==============================================================================
# Parasitics
# ==============================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/6_final.spef
source flow/scripts/spef_names.tcl
escape_spef_names $flow_dir/6_final.spef

# Each corner gets its own copy, with the capacitance unit scaled as sign-off
# scales it, and the reports read each copy into its corner.
set nominal [open $flow_dir/6_final.spef]
set header [read $nominal 4096]
close $nominal
if {![regexp -line {^\*C_UNIT 1 PF$} $header]} {
    error "finish: 6_final.spef has no nominal capacitance unit"
}
foreach corner $::env(CORNERS) {
    set scale $::env(RC_SCALE_[string toupper $corner])
    exec sed "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $flow_dir/6_final.spef > $flow_dir/6_final_$corner.spef
}

# Read back
# The cloned cell and net are renamed in memory only here, after the
# database, DEF, netlist and SPEF are written, so that none of them changes.
rename_divider_names
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $flow_dir/6_final_$corner.spef
}
check_parasitic_annotation $::env(CORNERS)

# ==============================================================================
# Reports
# ==============================================================================
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
foreach corner $::env(CORNERS) {
    report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 > $reports/6_final_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 > $reports/6_final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
