# ------------------------------------------------------------------------------
# extract.tcl : parasitics of a routed stage, one SPEF per corner
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
set stage $::env(EXTRACT_STAGE)
open_stage $stage 0

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/$stage.spef

# Each corner gets a copy with the capacitance unit scaled as sign-off scales it
set file [open $flow_dir/$stage.spef]
set header [read $file 4096]
close $file
if {![regexp -line {^\*C_UNIT 1 PF$} $header]} {
    error "extract: $stage.spef has no nominal capacitance unit"
}
foreach corner $::env(CORNERS) {
    set scale $::env(RC_SCALE_[string toupper $corner])
    exec sed "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $flow_dir/$stage.spef > $flow_dir/${stage}_$corner.spef
}
