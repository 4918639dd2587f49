# ------------------------------------------------------------------------------
# handoff.tcl : abstract LEF and netlists of the final database
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
set views $::env(HANDOFF_VIEWS)
open_stage 6_final 0
set block [ord::get_db_block]

# ==============================================================================
# Abstract
# ==============================================================================
# Every layer the block draws on is blocked over the whole outline, so that
# the chip routes over the block on TopMetal2 only.
write_abstract_lef -bloat_occupied_layers $views/mcd.lef

# ==============================================================================
# Netlists
# ==============================================================================
# Physical cells by LEF class: fill and decap (spacers), taps, end caps and
# antenna diodes
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict incr physical [$master getName]
    }
}
if {![dict size $physical]} {
    error "handoff: [$block getName] has no physical cells"
}
dict for {name count} $physical {
    puts [format "physical cell %-20s %7d" $name $count]
}

write_verilog -remove_cells [dict keys $physical] $views/mcd.v
write_verilog $views/mcd_physical.v
