# ------------------------------------------------------------------------------
# eco_compare_bad.tcl : start database with a clock buffer and 2% moved
# ------------------------------------------------------------------------------

read_db $::env(START)
set block [ord::get_db_block]
set site  [[lindex [$block getRows] 0] getSite]
set step  [expr {4 * [$site getWidth]}]

# One leaf buffer of the clock tree
set buffer ""
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        set buffer $inst
        break
    }
}
if {$buffer eq ""} {
    error "eco_compare_bad: no leaf clock buffer"
}
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + $step}] $y
puts "eco_compare_bad: moved [$buffer getName]"

# Every 50th placed standard cell, fill and tree buffers aside
set count 0
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [$inst getPlacementStatus] ne "PLACED"
            || [regexp {^(clk|delaybuf)} [$inst getName]]} {
        continue
    }
    if {[incr count] % 50 == 0} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $step}] $y
        incr moved
    }
}
puts "eco_compare_bad: moved $moved of $count cells"

write_db $::env(FINAL)
