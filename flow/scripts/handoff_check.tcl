# ------------------------------------------------------------------------------
# handoff_check.tcl : hand-off views against their final database
# ------------------------------------------------------------------------------

set views $::env(HANDOFF_VIEWS)
set flow  $::env(FLOW_DIR)
set database $flow/6_final.odb
if {![file isfile $database]} {
    error "handoff_check: no database $database"
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {name problems} {
    if {[llength $problems]} {
        incr ::failed
        puts "FAIL $name: [llength $problems] problems"
        foreach problem [lrange $problems 0 9] {
            puts "     $problem"
        }
    } else {
        incr ::passed
        puts "PASS $name"
    }
}

proc slurp {name} {
    set file [open $::views/$name]
    set data [read $file]
    close $file
    return $data
}

# ==============================================================================
# Files
# ==============================================================================
set names {mcd.gds mcd.lef mcd_slow.lib mcd_fast.lib mcd.v mcd_physical.v
           mcd_slow.spef mcd_typ.spef mcd_fast.spef mcd_func.sdc mcd_shift.sdc}
set problems {}
foreach name $names {
    if {![file isfile $views/$name]} {
        lappend problems "$name is missing"
    } elseif {[file size $views/$name] == 0} {
        lappend problems "$name is empty"
    }
}
result "views present" $problems
set present [lmap name $names {expr {[file isfile $views/$name] && [file size $views/$name] > 0 ? $name : [continue]}}]

# Plain copies
set problems {}
foreach {name source} {mcd.gds 6_final.gds mcd_slow.spef 6_final_slow.spef
                       mcd_typ.spef 6_final_typ.spef mcd_fast.spef 6_final_fast.spef} {
    if {$name in $present && [file size $views/$name] != [file size $flow/$source]} {
        lappend problems "$name has [file size $views/$name] bytes, $source [file size $flow/$source]"
    }
}
# Each corner's copy carries its own capacitance scale
foreach corner {slow typ fast} {
    set name mcd_$corner.spef
    if {$name ni $present} {
        continue
    }
    set file [open $views/$name]
    set header [read $file 2048]
    close $file
    if {![regexp -line {^\*DESIGN "mcd"$} $header]} {
        lappend problems "$name has no *DESIGN \"mcd\""
    }
    set scale $::env(RC_SCALE_[string toupper $corner])
    if {![regexp -line {^\*C_UNIT ([0-9.]+) PF$} $header -> unit] || abs($unit - $scale) > 1e-6} {
        lappend problems "$name does not scale capacitance by $scale"
    }
}
result "GDS and SPEF copied" $problems

# ==============================================================================
# Abstract
# ==============================================================================
set ports {}
set signal_ports 0
foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
set ports [lsort $ports]
set die [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

if {"mcd.lef" in $present} {
    set lef [slurp mcd.lef]
    set problems {}
    if {![regexp -line {^MACRO (\S+)} $lef -> macro] || $macro ne "mcd"} {
        lappend problems "no MACRO mcd"
    }
    if {![regexp -line {^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> lef_width lef_height]} {
        lappend problems "no SIZE"
    } elseif {abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
        lappend problems "SIZE $lef_width by $lef_height, die $width by $height"
    }
    result "LEF outline" $problems

    set lef_pins [lsort [regexp -all -inline -line {^\s*PIN \S+} $lef]]
    set lef_pins [lsort [lmap pin $lef_pins {lindex $pin 1}]]
    set problems {}
    if {[llength $lef_pins] != [llength $ports]} {
        lappend problems "[llength $lef_pins] pins, the design has [llength $ports]"
    }
    foreach port $ports {
        if {[lsearch -sorted -exact $lef_pins $port] < 0} {
            lappend problems "no pin $port"
        }
    }
    foreach supply {VDD VSS} {
        if {![regexp "PIN $supply\\s+DIRECTION \\S+ ;\\s+USE (?:POWER|GROUND) ;\\s+PORT\\s+LAYER TopMetal1 ;" $lef]} {
            lappend problems "$supply is not a supply pin on TopMetal1"
        }
    }
    result "LEF pins" $problems
}

# ==============================================================================
# Liberty
# ==============================================================================
# Each corner's model names its own voltage. Every clock-to-output and the
# clock insertion at clk must be shorter in the fast model than in the slow.
set delays {}
foreach {corner voltage} {slow 1.08 fast 1.32} {
    if {"mcd_$corner.lib" ni $present} {
        continue
    }
    set lib [slurp mcd_$corner.lib]
    set problems {}
    if {![regexp {\n\s*cell \("mcd"\) \{} $lib]} {
        lappend problems "no cell mcd"
    }
    set pins [regexp -all {\n\s*pin\("[^"]+"\) \{} $lib]
    if {$pins != [llength $ports]} {
        lappend problems "$pins pins, the design has [llength $ports]"
    }
    if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $lib -> nominal] || abs($nominal - $voltage) > 0.001} {
        lappend problems "nominal voltage is not $voltage V"
    }
    set arcs {}
    if {[regexp {pin\("clk"\) \{.*?timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $lib -> time]} {
        dict set arcs "clk insertion" $time
    } else {
        lappend problems "no max_clock_tree_path at clk"
    }

    # First table entry of each clock-to-output arc, by pin
    set pin ""
    set related ""
    set arc ""
    foreach line [split $lib \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set arc ""
        } elseif {[regexp {related_pin : "(\w+)";} $line -> related]} {
            set arc ""
        } elseif {[regexp {timing_type : rising_edge;} $line]} {
            set arc "$pin from $related"
        } elseif {$arc ne "" && [regexp {^\s*values\("([-0-9.]+),} $line -> time]} {
            dict set arcs $arc $time
            set arc ""
        }
    }
    if {[dict size $arcs] < 2} {
        lappend problems "no clock-to-output arc"
    }
    dict set delays $corner $arcs
    result "Liberty $corner" $problems
}
if {[dict size $delays] == 2} {
    set problems {}
    dict for {arc slow} [dict get $delays slow] {
        if {![dict exists $delays fast $arc]} {
            lappend problems "$arc has no fast arc"
        } elseif {[dict get $delays fast $arc] >= $slow} {
            lappend problems "$arc [dict get $delays fast $arc] ns fast, $slow ns slow"
        }
    }
    result "Liberty fast corner faster than slow" $problems
}

# ==============================================================================
# Netlists
# ==============================================================================
set physical {}
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set masters [$master getName] 1
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict incr physical [$master getName]
    }
}
set physical_total [tcl::mathop::+ 0 {*}[dict values $physical]]

set counts {}
foreach name {mcd.v mcd_physical.v} {
    if {$name ni $present} {
        continue
    }
    set problems {}
    set modules [regexp -all -inline -line {^module (\S+)} [slurp $name]]
    if {[llength $modules] != 2 || [lindex $modules 1] ne "mcd"} {
        lappend problems "modules [lmap {line module} $modules {set module}], not mcd alone"
    }
    set count 0
    set cells 0
    set file [open $views/$name]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(\S+)\s+\S+\s+\(} $line -> master] && [dict exists $masters $master]} {
            incr cells
            if {[dict exists $physical $master]} {
                incr count
            }
        }
    }
    close $file
    dict set counts $name $count
    puts [format "     %-16s %7d cells, %7d physical" $name $cells $count]
    result "netlist $name" $problems
}
if {[dict size $counts] == 2} {
    set problems {}
    if {[dict get $counts mcd.v] != 0} {
        lappend problems "mcd.v holds [dict get $counts mcd.v] physical cells"
    }
    if {[dict get $counts mcd_physical.v] != $physical_total} {
        lappend problems "mcd_physical.v holds [dict get $counts mcd_physical.v] physical cells, the database $physical_total"
    }
    if {[dict get $counts mcd.v] == [dict get $counts mcd_physical.v]} {
        lappend problems "both netlists hold [dict get $counts mcd.v] physical cells"
    }
    result "physical cells only in mcd_physical.v" $problems
}

# ==============================================================================
# Constraints
# ==============================================================================
foreach {mode period case} {func 7.3000 0 shift 40.0000 1} {
    if {"mcd_$mode.sdc" ni $present} {
        continue
    }
    set sdc [slurp mcd_$mode.sdc]
    set problems {}
    if {![regexp -line "^create_clock -name core_clk -period $period \\\[get_ports \\{clk\\}\\\]" $sdc]} {
        lappend problems "core_clk is not $period ns at clk"
    }
    if {![regexp -line {^create_clock -name reg_clk -period 40.0000 \[get_ports \{reg_clk\}\]} $sdc]} {
        lappend problems "reg_clk is not 40 ns at reg_clk"
    }
    foreach port {scan_en test_mode} {
        if {![regexp -line "^set_case_analysis $case \\\[get_ports \\{$port\\}\\\]" $sdc]} {
            lappend problems "$port is not held at $case"
        }
    }
    result "SDC $mode" $problems
}

# ==============================================================================
# Verdict
# ==============================================================================
puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
