# ------------------------------------------------------------------------------
# pdn.tcl : power grid for cells and SRAMs
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
open_stage 2_3_pins 0

# ==============================================================================
# Supply nets
# ==============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Cell grid
# ==============================================================================
# Metal1 rails, Metal5 straps along the rows and TopMetal1 straps that carry
# the block pins. The rails join TopMetal1 through stacked vias, and each
# Metal5 strap lies midway between two rails to keep clear of those stacks.
# Straps wider than 1.2 um block the stacks of the neighbouring rails.
# TopMetal2 is the chip's.
set row_height 3.78
set m5_width   $::env(STRAP_M5_WIDTH)

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $::env(STRAP_M5_PITCH) \
    -offset [expr {($row_height - $m5_width) / 2}] -spacing [expr {$row_height - $m5_width}] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_TM1_WIDTH) -pitch $::env(STRAP_TM1_PITCH) \
    -offset [expr {$::env(STRAP_TM1_PITCH) / 4}] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ==============================================================================
# SRAM grid
# ==============================================================================
# The SRAM supplies are Metal4 pins running the macro's full height, and
# VDDARRAY! exists only above y = 45.5 um inside it. Metal5 straps therefore
# cross the whole macro height, from its pin edge to its top.
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $sram_cells [$master getName]] < 0} {
        lappend sram_cells [$master getName]
    }
}
set macro_width $::env(MACRO_M5_WIDTH)

define_pdn_grid -name sram -macro -cells $sram_cells -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $macro_width -pitch $::env(MACRO_M5_PITCH) \
    -offset 2.0 -spacing [expr {$::env(MACRO_M5_PITCH) / 2 - $macro_width}] -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ==============================================================================
# Check
# ==============================================================================
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_4_pdn
