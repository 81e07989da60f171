# Routed net report

source [file normalize [file dirname [info script]]/common.tcl]
source [file normalize [file dirname [info script]]/../flow/wires.tcl]

set odb [setting ODB]
if {$odb eq ""} {
    fail "set ODB to a routed database"
}
set spef [setting SPEF "[file rootname $odb].spef"]
set corner [setting NET_CORNER slow]
set libraries(slow) [setting SLOW_LIB_FILES]
set libraries(typical) [concat [setting TC_NLDM_LIB_FILES] [setting ADDITIONAL_LIBS]]
set libraries(fast) [setting FAST_LIB_FILES]
foreach path [list $odb $spef] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
if {![info exists libraries($corner)] || ![llength $libraries($corner)]} {
    fail "no Liberty files for corner '$corner', run through the flow's Makefile"
}
foreach file $libraries($corner) {
    read_liberty $file
}
read_db $odb
read_spef $spef
set ::clock_tree_built 1
read_sdc [setting FUNC_SDC_FILE [file normalize [file dirname [info script]]/../constraints/func.sdc]]
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Wire length by layer
proc layer_lengths {net} {
    set lengths [dict create]
    foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] eq "segment"} {
            lassign $shape - layer x1 y1 x2 y2
            dict incr lengths $layer [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        }
    }
    return $lengths
}

# Rectilinear minimum spanning tree over the pins' centres (Prim)
proc spanning_length {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set count [llength $points]
    if {$count < 2} {
        return 0
    }
    set in_tree [lrepeat $count 0]
    set distance [lrepeat $count inf]
    lset distance 0 0
    set total 0
    for {set step 0} {$step < $count} {incr step} {
        set best -1
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $in_tree $i] && ($best < 0 || [lindex $distance $i] < [lindex $distance $best])} {
                set best $i
            }
        }
        lset in_tree $best 1
        set total [expr {$total + [lindex $distance $best]}]
        lassign [lindex $points $best] bx by
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $in_tree $i]} {
                lassign [lindex $points $i] x y
                set d [expr {abs($x - $bx) + abs($y - $by)}]
                if {$d < [lindex $distance $i]} {
                    lset distance $i $d
                }
            }
        }
    }
    return $total
}

proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {![string is double -strict $value]} {
                fail "no $property at [get_full_name $pin]"
            }
            set worst [expr {max($worst, $value)}]
        }
    }
    return $worst
}

set names [setting NETS]
if {[setting CLOCK_NETS] eq "1"} {
    source [file normalize [file dirname [info script]]/../flow/clock_network.tcl]
    clock_network $block {core_clk ctrl_clk}
    set names [lsort [array names ::clock_net_of]]
}
if {![llength $names]} {
    fail "set NETS or CLOCK_NETS=1"
}
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
puts [join [concat Net Driver Loads NDR $layers Routed MST "Slew $corner"] \t]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    set driver [$net getFirstOutput]
    set driver_name [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
    set loads [llength [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]]
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
    set lengths [layer_lengths $net]
    set row [list $name $driver_name $loads $rule_name]
    set total 0
    foreach layer $layers {
        set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
        set total [expr {$total + $length}]
        lappend row [format %.1f [expr {$length / $dbu}]]
    }
    lappend row [format %.1f [expr {$total / $dbu}]] [format %.1f [expr {[spanning_length $net] / $dbu}]]
    lappend row [format %.1f [worst_load_slew $net]]
    puts [join $row \t]
}
puts "Net report done"
