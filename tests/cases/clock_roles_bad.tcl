# ------------------------------------------------------------------------------
# clock_roles_bad.tcl : clock tree with an AND gate on a leaf net
# ------------------------------------------------------------------------------

read_db $::env(CLOCK_ROLES_GOOD)
set block [ord::get_db_block]

# First leaf net of the register tree
set leaf NULL
foreach net [$block getNets] {
    if {[string match clknet_leaf_* [$net getName]]} {
        set leaf $net
        break
    }
}
if {$leaf eq "NULL"} {
    error "clock_roles_bad: no leaf clock net"
}

set master [[ord::get_db] findMaster sg13g2_and2_1]
set gate   [odb::dbInst_create $block $master stray_and]
[$gate findITerm A] connect $leaf
puts "clock_roles_bad: [$gate getName] on [$leaf getName]"

write_db $::env(CLOCK_ROLES_BAD)
