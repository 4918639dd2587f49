# ------------------------------------------------------------------------------
# extract.tcl : parasitics of a routed stage, one SPEF per corner
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
set stage $::env(EXTRACT_STAGE)
open_stage $stage 0

set ::stage_label extract
source flow/scripts/route_procs.tcl
write_corner_spefs $stage
