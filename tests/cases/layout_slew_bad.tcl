# ------------------------------------------------------------------------------
# layout_slew_bad.tcl : final layout with one weak clock leaf buffer
# ------------------------------------------------------------------------------

source flow/scripts/open.tcl
read_db $::env(FINAL_ODB)

set block [ord::get_db_block]

# Leaf clock buffer whose output net spans the widest box
set widest ""
set widest_span 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set leaf 0
    foreach iterm [[$output getNet] getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK A_CLK} && [[[$iterm getInst] getMaster] isSequential]} {
            set leaf 1
        }
    }
    if {!$leaf} {
        continue
    }
    set left  Inf
    set right -Inf
    set lower Inf
    set upper -Inf
    foreach iterm [[$output getNet] getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set left  [expr {min($left, $x)}]
        set right [expr {max($right, $x)}]
        set lower [expr {min($lower, $y)}]
        set upper [expr {max($upper, $y)}]
    }
    set span [expr {$right - $left + $upper - $lower}]
    if {$span > $widest_span} {
        set widest $inst
        set widest_span $span
    }
}
if {$widest eq ""} {
    error "layout_slew_bad: no clock buffer"
}
puts "weakening [$widest getName] ([[$widest getMaster] getName]), net span [expr {$widest_span / double([$block getDbUnitsPerMicron])}] um"

$widest swapMaster [[ord::get_db] findMaster sg13g2_buf_1]

write_db $::env(CHECK_BAD_ODB)
