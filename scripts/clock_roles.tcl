# ------------------------------------------------------------------------------
# clock_roles.tcl : roles of the clock-tree cells of a block
# ------------------------------------------------------------------------------

namespace eval clock_roles {
    variable ports {clk reg_clk}

    # Names given by cts.tcl and the tree builder
    variable named {
        {^clkdelay_}        "gate delay"
        {^clkbuf_split_}    "split"
        {^clkbuf_sram_}     "SRAM advance"
        {^clkbuf_channel_}  "channel root"
        {^delaybuf_}        "latency balance"
        {^max_length}       "long wire"
        {^clkload}          "dummy load"
        {^clkskew_}         "useful skew"
    }

    variable order {
        "clock gate" "root and trunk" "branch" "leaf" "gate delay" "split" "SRAM advance"
        "channel root" "latency balance" "long wire" "dummy load" "useful skew"
    }
}

# ==============================================================================
# Pins of a clock net
# ==============================================================================
# One of: buffer (passes the clock on), gate, register, sram, diode, or ""
# for a pin that has no place on a clock net
proc clock_roles::pin_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set name   [$master getName]
    set pin    [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate4sd[123])_\d+$} $name]} {
        return [expr {$pin eq "A" ? "buffer" : ""}]
    }
    if {[regexp {^sg13g2_s?lgcp_\d+$} $name]} {
        return [expr {$pin eq "CLK" ? "gate" : ""}]
    }
    if {$name eq "sg13g2_antennanp"} {
        return diode
    }
    if {[$master isBlock]} {
        return [expr {$pin in {A_CLK B_CLK} ? "sram" : ""}]
    }
    if {[$master isSequential]} {
        return [expr {$pin eq "CLK" ? "register" : ""}]
    }
    return ""
}

proc clock_roles::output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The tree builder can put a cell inside a module, so the name is matched
# after the last unescaped hierarchy divider
proc clock_roles::named_role {name} {
    variable named
    regexp {(?:[^/\\]|\\.)*$} $name leaf
    foreach {pattern role} $named {
        if {[regexp $pattern $leaf]} {
            return $role
        }
    }
    return ""
}

# ==============================================================================
# Classification
# ==============================================================================
# Returns a dict from instance name to {role master gated sinks fanout}. Sinks
# are the register, clock-gate and SRAM clock pins that a cell drives, fanout
# adds the tree buffers that it drives, and gated is 1 below a clock gate. A
# name role wins over the topological one. A cell on a clock net that no role
# fits stops the caller, and so does a register or SRAM clock pin that the
# trace does not reach.
#
# Moving a gate's clock pin up the tree in cts.tcl can leave a leaf buffer
# that drives nothing. Such a buffer is only a load on its net, so it counts
# as a dummy load, with a fanout of 0.
proc clock_roles::classify {block} {
    variable ports

    # Trace from the ports
    set queue {}
    set seen {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock_roles: no clock port $port"
        }
        lappend queue [list [$bterm getNet] 0]
        dict set seen [[$bterm getNet] getName] 1
    }
    set cells {}
    set loads {}
    set sinks {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
        lassign [lindex $queue $index] net gated
        set net_name [$net getName]
        dict set loads $net_name {}
        dict set sinks $net_name 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [pin_kind $iterm]
            set name [$inst getName]
            switch -- $kind {
                "" {
                    error "clock_roles: $name ([[$inst getMaster] getName]) pin\
                        [[$iterm getMTerm] getName] on clock net $net_name fits no role"
                }
                diode {
                    continue
                }
                register - sram {
                    dict incr sinks $net_name
                    continue
                }
                gate {
                    dict incr sinks $net_name
                }
            }
            if {[dict exists $cells $name]} {
                error "clock_roles: $name is reached twice, the clock nets form a loop"
            }
            set output [output_net $inst]
            dict set cells $name [list $kind [[$inst getMaster] getName] $gated $output]
            if {$output eq "NULL"} {
                continue
            }
            dict lappend loads $net_name $name
            if {![dict exists $seen [$output getName]]} {
                dict set seen [$output getName] 1
                lappend queue [list $output [expr {$gated || $kind eq "gate"}]]
            }
        }
    }

    # Root and trunk. Every buffer on a port's net is a root, although clk
    # fans out at the port to the latency-balance chain, and the trunk
    # follows each root down while its net feeds a single tree cell.
    set trunk {}
    foreach port $ports {
        set roots [dict get $loads [[[$block findBTerm $port] getNet] getName]]
        foreach name $roots {
            while {[lindex [dict get $cells $name] 0] eq "buffer"} {
                dict set trunk $name 1
                set below [dict get $loads [[lindex [dict get $cells $name] 3] getName]]
                if {[llength $below] != 1} {
                    break
                }
                set name [lindex $below 0]
            }
        }
    }

    # Roles
    set roles {}
    dict for {name cell} $cells {
        lassign $cell kind master gated output
        set count 0
        set buffers 0
        if {$output ne "NULL"} {
            set count [dict get $sinks [$output getName]]
            foreach load [dict get $loads [$output getName]] {
                if {[lindex [dict get $cells $load] 0] eq "buffer"} {
                    incr buffers
                }
            }
        }
        set role [named_role $name]
        if {$role eq ""} {
            if {$kind eq "gate"} {
                set role "clock gate"
            } elseif {[dict exists $trunk $name]} {
                set role "root and trunk"
            } elseif {$buffers} {
                set role branch
            } elseif {$count > 0} {
                set role leaf
            } else {
                set role "dummy load"
            }
        }
        dict set roles $name [list $role $master $gated $count [expr {$count + $buffers}]]
    }

    # Tree names and clock pins that the trace did not reach. repair_design
    # names its long-wire buffers on signal nets max_length as well (one in
    # full-16's base, max_length24657), so such a cell counts as a tree cell
    # only where its input is on a clock net.
    set unreached {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set role [named_role $name]
        if {$role eq "long wire"} {
            set input [$inst findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} {
                continue
            }
        }
        if {![dict exists $roles $name] && $role ne ""} {
            error "clock_roles: $name carries a clock-tree name but is on no clock net of [join $ports {, }]"
        }
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK} && [$iterm getNet] ne "NULL"
                        && ![dict exists $seen [[$iterm getNet] getName]]} {
                    lappend unreached [$iterm getName]
                }
            }
        }
    }
    if {[llength $unreached]} {
        error "clock_roles: [llength $unreached] clock pins are on no net from [join $ports {, }],\
            such as [lrange $unreached 0 2]"
    }
    return $roles
}

# ==============================================================================
# Summaries
# ==============================================================================
proc clock_roles::counts {roles} {
    variable order
    set counts {}
    foreach role $order {
        dict set counts $role 0
    }
    dict for {name cell} $roles {
        dict incr counts [lindex $cell 0]
    }
    return $counts
}
