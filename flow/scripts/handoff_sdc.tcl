# ------------------------------------------------------------------------------
# handoff_sdc.tcl : constraints of one mode as read on the final layout
# ------------------------------------------------------------------------------

set mode  $::env(HANDOFF_MODE)
set views $::env(HANDOFF_VIEWS)

source flow/scripts/open.tcl
open_stage 6_final 0

# Parasitics come first, because the port budgets refer to the register whose
# clock arrival is nearest the mean at every corner, and that pin is chosen
# while the SDC is read. The session saves no database, so the cloned cell and
# net can take their SPEF names in memory.
source flow/scripts/spef_names.tcl
rename_divider_names
foreach corner $::env(CORNERS) {
    set spef $flow_dir/6_final_$corner.spef
    if {![file isfile $spef]} {
        error "handoff_sdc: no $spef"
    }
    read_spef -corner $corner $spef
}
check_parasitic_annotation $::env(CORNERS)
set ::clock_tree_built 1
read_sdc flow/constraints/mcd_$mode.sdc

write_sdc -no_timestamp -digits 4 $views/mcd_$mode.sdc
