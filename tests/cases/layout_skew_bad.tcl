# ------------------------------------------------------------------------------
# layout_skew_bad.tcl : final layout with one late capture register
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
read_db $::env(FINAL_ODB)

set block [ord::get_db_block]

# First capture register behind bank data output 0
set register ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set output [$inst findITerm {A_DOUT[0]}]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
            set register [$load getInst]
            break
        }
    }
    if {$register ne ""} {
        break
    }
}
if {$register eq ""} {
    error "layout_skew_bad: no register behind an SRAM output"
}
puts "delaying the clock of [$register getName]"

# Three delay cells in front of its clock pin, placed on the register
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$register getLocation] x y
$clock_pin disconnect
for {set stage 0} {$stage < 3} {incr stage} {
    set delay [odb::dbInst_create $block $master skew_bad_delay_$stage]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block skew_bad_clock_$stage]
    [$delay findITerm X] connect $net
}
$clock_pin connect $net

write_db $::env(CHECK_BAD_ODB)
