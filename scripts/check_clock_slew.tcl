# Clock slew check

source [file normalize [file dirname [info script]]/common.tcl]

set corner [setting CLOCK_CORNER]
set libraries [corner_libraries $corner]
lassign [routed_inputs] odb spef
set constraints [file normalize [file dirname [info script]]/../constraints]
set modes [list func [setting FUNC_SDC_FILE $constraints/func.sdc] \
    shift [setting SHIFT_SDC_FILE $constraints/shift.sdc]]
set inputs [concat $odb [dict values $modes] $libraries]
if {$spef ni {placement global_route}} {
    lappend inputs $spef
}
foreach path $inputs {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# The limit of a mode, from its SDC
proc sdc_limit {sdc} {
    set file [open $sdc]
    set text [read $file]
    close $file
    set found [regexp -all -inline -line {^\s*set_max_transition\s+-clock_path\s+(\S+)\s+\[all_clocks\]\s*$} $text]
    if {[llength $found] != 2} {
        fail "$sdc has [expr {[llength $found] / 2}] clock-path transition limits on all clocks, not one"
    }
    set value [lindex $found 1]
    if {![string is double -strict $value]} {
        fail "$sdc gives the clock-path transition limit as '$value'"
    }
    return $value
}

puts "Reading the $corner corner's Liberty"
foreach file $libraries {
    read_liberty $file
}
puts "Reading $odb"
read_db $odb
if {$spef in {placement global_route}} {
    # Estimate the wires as the clock tree step does, or from global routing
    puts "Estimating parasitics from $spef"
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    set estimate 1
} else {
    puts "Reading $spef"
    if {[catch {read_spef $spef} message]} {
        fail "read_spef: $message"
    }
    set estimate 0
}
set block [ord::get_db_block]

# Walk the clock network from the ports
source [file normalize [file dirname [info script]]/../flow/clock_network.tcl]
if {[catch {clock_network $block {core_clk ctrl_clk}} pins]} {
    fail $pins
}
set counts [dict create]
foreach pin $pins {
    dict incr counts "[lindex $pin 1] [lindex $pin 2]"
}
puts "Clock network: [array size ::clock_net_of] nets, [llength $pins] pins"
dict for {key count} $counts {
    puts "  $key: $count"
}
foreach key {{flop input} {sram input} {gate input} {buffer input} {sram_buffer input}} {
    if {![dict exists $counts $key]} {
        fail "the clock network has no pin of kind '$key'"
    }
}

# Measure every pin in each mode
set failed 0
foreach {mode sdc} $modes {
    set limit [setting CLOCK_SLEW_LIMIT [sdc_limit $sdc]]
    puts ""
    puts "Mode $mode, $corner corner: constraints $sdc, limit $limit ps"
    set ::clock_tree_built 1
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
    read_sdc $sdc
    if {$estimate} {
        estimate_parasitics [expr {$spef eq "placement" ? "-placement" : "-global_routing"}]
    }
    set worst [dict create]
    set over {}
    foreach pin $pins {
        lassign $pin name kind direction clock
        set sta_pin [get_pins -quiet [string map {\\ {}} $name]]
        if {$sta_pin eq ""} {
            set sta_pin [get_pins -quiet $name]
        }
        if {$sta_pin eq ""} {
            fail "the timer has no pin $name"
        }
        set slew 0.0
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $sta_pin $property]
            if {![string is double -strict $value]} {
                fail "$name has no $property in mode $mode"
            }
            set slew [expr {max($slew, $value)}]
        }
        set key "$kind $direction"
        if {![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slew $name]
        }
        if {$slew > $limit} {
            lappend over [list $slew $name]
        }
    }
    puts [format "  %-20s %8s  %s" Pins "Worst" "Pin"]
    foreach key [lsort [dict keys $worst]] {
        lassign [dict get $worst $key] slew name
        puts [format "  %-20s %8.1f  %s" $key $slew $name]
    }
    set over [lsort -real -decreasing -index 0 $over]
    if {[llength $over]} {
        incr failed
        puts "  [llength $over] pins over $limit ps, the worst:"
        foreach entry [lrange $over 0 19] {
            puts [format "    %8.1f  %s" {*}$entry]
        }
    } else {
        puts "  no pin over $limit ps"
    }
}

if {$failed} {
    fail "clock slew over the limit in $failed mode(s) at the $corner corner"
}
puts ""
puts "Clock slew check passed, $corner corner"
