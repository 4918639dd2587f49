# ------------------------------------------------------------------------------
# hold_endpoints_bad.tcl : open hold cell output, load of unknown kind
# ------------------------------------------------------------------------------

foreach variable {HOLD_BAD_START HOLD_BAD_OPEN HOLD_BAD_KIND} {
    if {![info exists ::env($variable)]} {
        error "hold_endpoints_bad: $variable is not set"
    }
}
read_db $::env(HOLD_BAD_START)
set block [ord::get_db_block]

# First two hold cells with a driven load
set holds {}
foreach inst [$block getInsts] {
    if {[regexp {(^|/)hold\d+$} [$inst getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend holds $inst
        if {[llength $holds] == 2} {
            break
        }
    }
}
if {[llength $holds] < 2} {
    error "hold_endpoints_bad: fewer than two connected hold cells in $::env(HOLD_BAD_START)"
}
lassign $holds opened loaded

# A bus keeper is a master the script does not know
set keeper [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sighold] stray_keeper]
[$keeper findITerm SH] connect [[$loaded findITerm X] getNet]
puts "hold_endpoints_bad: [$keeper getName] on [[[$loaded findITerm X] getNet] getName]"
write_db $::env(HOLD_BAD_KIND)
odb::dbInst_destroy $keeper

[$opened findITerm X] disconnect
puts "hold_endpoints_bad: output of [$opened getName] left open"
write_db $::env(HOLD_BAD_OPEN)
