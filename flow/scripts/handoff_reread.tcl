# ------------------------------------------------------------------------------
# handoff_reread.tcl : hand-off views read back as the chip reads them
# ------------------------------------------------------------------------------

set corner $::env(HANDOFF_CORNER)
set views  $::env(HANDOFF_VIEWS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}

# The physical netlist, since the SPEF loads every net with its antenna diodes
read_verilog $views/mcd_physical.v
link_design mcd
read_sdc $views/mcd_func.sdc
read_spef $views/mcd_$corner.spef
source flow/scripts/spef_names.tcl
set unannotated [check_parasitic_annotation]

set report [open $views/reports/reread_$corner.rpt w]
puts $report "mcd_physical.v, mcd_func.sdc and mcd_$corner.spef at the $corner corner"
puts $report [format "worst setup slack %8.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "worst hold slack  %8.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "unannotated nets  %8d" $unannotated]
close $report
puts [exec cat $views/reports/reread_$corner.rpt]
