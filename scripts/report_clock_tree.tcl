# Clock tree report

source [file normalize [file dirname [info script]]/common.tcl]

# Find the corner, the layout and the constraints
set corner [setting CLOCK_CORNER]
set libraries [corner_libraries $corner]
lassign [routed_inputs] odb spef
set sdc [setting FUNC_SDC_FILE [file normalize [file dirname [info script]]/../constraints/func.sdc]]
set inputs [list $odb $sdc {*}$libraries]
if {$spef ne "placement"} {
    lappend inputs $spef
}
foreach path $inputs {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# Units of the design, each a group of its own flip-flops
set units {
    {g_lane[0].u_lane} {g_lane[1].u_lane} u_phasor_rotator u_sequence_generator
    u_frame_control u_corner_turn_writer u_corner_turn_reader u_result_store u_codebook u_control
}

# Load the corner
puts "Reading the $corner corner's Liberty"
foreach file $libraries {
    read_liberty $file
}
puts "Reading $odb"
read_db $odb

# Estimate the wires as the clock tree step does when asked to, for a database before routing
if {$spef eq "placement"} {
    puts "Estimating parasitics from placement"
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    puts "Reading $spef"
    if {[catch {read_spef $spef} message]} {
        fail "read_spef: $message"
    }
}

# Time the built tree as the flow's closing step does
set ::clock_tree_built 1
puts "Reading $sdc"
read_sdc $sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
    return [format %.1f [expr {$value / double($::dbu)}]]
}

# Give the clock arrival midway between the early and the late analysis, so that the
# derates do not count as skew
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no clock arrives at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc clock_of {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        fail "[get_full_name $pin] is on [llength $clocks] clocks"
    }
    return [get_name [lindex $clocks 0]]
}

# Trace a clock net back to its port. The result is the port's name followed by the cells
# from the port down to the net.
proc trace_net {net} {
    global path_of
    set name [$net getName]
    if {[info exists path_of($name)]} {
        return $path_of($name)
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports] != 1} {
            fail "clock net $name has no driver"
        }
        set path [list [[lindex $ports 0] getName]]
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set input [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} {
                fail "[$inst getName] ($master) has [llength $inputs] connected inputs"
            }
            set input [lindex $inputs 0]
        } else {
            fail "[$inst getName] ($master) drives clock net $name"
        }
        set path [concat [trace_net [$input getNet]] [list $inst]]
    }
    set path_of($name) $path
    return $path
}

proc trace_pin {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[get_full_name $pin] is not connected"
    }
    return [trace_net [$iterm getNet]]
}

proc cell_kind {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return gate
    } elseif {[string match *_clk_delay_* $name]} {
        return root_delay
    } elseif {[string match delaybuf_* $name]} {
        return balance
    } elseif {[string match clkbuf_*_u_macro $name]} {
        return sram_buffer
    }
    return buffer
}

# Sort the sinks into groups
proc add_sink {group pin} {
    global sinks
    dict lappend sinks $group [list [get_full_name $pin] [arrival $pin] [clock_of $pin] \
        [llength [trace_pin $pin]]]
}

proc unit_of {name} {
    foreach unit $::units {
        if {[string first "$unit." $name] == 0} {
            return $unit
        }
    }
    if {[string first . $name] < 0} {
        return top
    }
    fail "$name is in no unit of the list"
}

puts "Measuring the clock arrival at every sink"
set sinks [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        if {[string match g_bank* $name]} {
            add_sink "SRAM g_bank" $pin
        } else {
            add_sink "SRAM [unit_of $name]" $pin
        }
        set group_of([get_full_name $pin]) SRAM
        continue
    }
    set unit [unit_of $name]
    set gate ""
    foreach cell [lrange [trace_pin $pin] 1 end] {
        if {[cell_kind $cell] eq "gate"} {
            set gate [string map {\\ {}} [$cell getName]]
        }
    }
    set gated [expr {$gate ne ""}]
    add_sink "domain [expr {$gated ? $gate : "[clock_of $pin] ungated"}]" $pin
    add_sink "flops [clock_of $pin] $unit" $pin
    add_sink "flops [clock_of $pin] [expr {$gated ? "gated" : "ungated"}]" $pin
    add_sink "flops [clock_of $pin]" $pin
    add_sink "flops" $pin
    set group_of([get_full_name $pin]) "[clock_of $pin] $unit [expr {$gated ? "gated" : "ungated"}]"
}
foreach inst [get_cells *] {
    if {[string match ICG* [get_name [$inst cell]]]} {
        set pin [get_pins [get_full_name $inst]/CLK]
        add_sink "gates [clock_of $pin]" $pin
        set group_of([get_full_name $pin]) gate
    }
}

# Check that every net of the tree carries parasitics
if {$spef ne "placement"} {
    set tree_drivers [dict create]
    foreach {net path} [array get path_of] {
        foreach inst [lrange $path 1 end] {
            dict set tree_drivers [string map {\\ {}} [$inst getName]] 1
        }
        dict set tree_drivers [lindex $path 0] 1
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
        fail "report_parasitic_annotation gave no count"
    }
    foreach line [split $annotation \n] {
        set driver [string trim $line]
        if {$driver eq "" || [string match Found* $driver]} {
            continue
        }
        if {[dict exists $tree_drivers [regsub {/[^/]+$} $driver {}]]} {
            fail "$driver drives a clock net with no parasitics in $spef"
        }
    }
    puts "Every clock net carries parasitics from $spef"
}

# Check that no group is empty
set expected {
    "flops core_clk" "flops ctrl_clk" "flops core_clk gated" "flops core_clk ungated"
    "gates core_clk" "gates ctrl_clk" "SRAM g_bank" "SRAM u_codebook"
}
foreach unit $units {
    if {![dict exists $sinks "flops core_clk $unit"] && ![dict exists $sinks "flops ctrl_clk $unit"]} {
        fail "unit $unit has no flip-flop"
    }
}
foreach group $expected {
    if {![dict exists $sinks $group] || ![llength [dict get $sinks $group]]} {
        fail "group '$group' is empty"
    }
}

proc summary {group} {
    set values [lmap entry [dict get $::sinks $group] {lindex $entry 1}]
    set levels [lmap entry [dict get $::sinks $group] {expr {[lindex $entry 3] - 1}}]
    set clocks [lsort -unique [lmap entry [dict get $::sinks $group] {lindex $entry 2}]]
    set min [tcl::mathfunc::min {*}$values]
    set max [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [join $clocks ,] [llength $values] $min $mean $max [expr {$max - $min}] \
        [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
}

# Report the groups
set order [concat {flops "flops core_clk" "flops ctrl_clk" "flops core_clk ungated" "flops core_clk gated"} \
    [lsort [lsearch -all -inline -regexp [dict keys $sinks] {^flops \S+ (?!gated|ungated)}]] \
    [lsort [lsearch -all -inline [dict keys $sinks] gates*]] [lsort [lsearch -all -inline [dict keys $sinks] SRAM*]]]
set rows {}
foreach group $order {
    if {![dict exists $sinks $group]} {
        continue
    }
    lassign [summary $group] clocks count min mean max spread low high
    lappend rows [list $group $clocks $count [format %.1f $min] [format %.1f $mean] [format %.1f $max] \
        [format %.1f $spread] [expr {$low == $high ? $low : "$low-$high"}]]
}
print_table "Clock arrival by group, $corner corner (ps)" \
    {{Group Clock Sinks Min Mean Max Spread Levels}} $rows

# Report the earliest and the latest gated domains
set domains {}
foreach group [lsearch -all -inline [dict keys $sinks] "domain *"] {
    lassign [summary $group] clocks count min mean max spread low high
    lappend domains [list [string range $group 7 end] $clocks $count $min $mean $max $spread $low $high]
}
set domains [lsort -real -index 4 $domains]
set rows {}
foreach domain [concat [lrange $domains 0 4] [lrange $domains end-4 end]] {
    lassign $domain name clocks count min mean max spread low high
    lappend rows [list $name $clocks $count [format %.1f $min] [format %.1f $mean] [format %.1f $max] \
        [format %.1f $spread] [expr {$low == $high ? $low : "$low-$high"}]]
}
print_table "Earliest and latest five of [llength $domains] gated domains, $corner corner (ps)" \
    {{Domain Clock Flops Min Mean Max Spread Levels}} $rows

# Report insertion delay and the skews between groups
lassign [summary "flops core_clk"] - - - core_mean core_max
lassign [summary "flops ctrl_clk"] - - - ctrl_mean ctrl_max
lassign [summary "flops"] - - flop_min - flop_max flop_spread
lassign [summary "SRAM g_bank"] - - - bank_mean
lassign [summary "SRAM u_codebook"] - - - codebook_mean
set rows [list \
    [list "core_clk insertion delay, mean and max" [format "%.1f, %.1f" $core_mean $core_max]] \
    [list "ctrl_clk insertion delay, mean and max" [format "%.1f, %.1f" $ctrl_mean $ctrl_max]] \
    [list "Skew among all flip-flops" [format %.1f $flop_spread]] \
    [list "ctrl_clk mean after core_clk mean" [format %.1f [expr {$ctrl_mean - $core_mean}]]] \
    [list "g_bank SRAMs ahead of core_clk flops" [format %.1f [expr {$core_mean - $bank_mean}]]] \
    [list "Codebook SRAMs ahead of core_clk flops" [format %.1f [expr {$core_mean - $codebook_mean}]]]]
print_table "Insertion delay and skew, $corner corner (ps)" {{Figure Value}} $rows

# List the SRAM clock pins and the leaf that each hangs from
set rows {}
foreach group [lsort [lsearch -all -inline [dict keys $sinks] SRAM*]] {
    foreach entry [lsort -index 0 [dict get $sinks $group]] {
        set path [trace_pin [get_pins [lindex $entry 0]]]
        set leaf [lindex $path end-1]
        lappend rows [list [lindex $entry 0] [format %.1f [lindex $entry 1]] [$leaf getName] \
            [[lindex $path end] getName]]
    }
}
print_table "SRAM clock pins, $corner corner (ps)" {{Pin Arrival Leaf Buffer}} $rows

# Count the tree's cells, each once
set cells [dict create]
dict for {group entries} $sinks {
    foreach entry $entries {
        set path [trace_pin [get_pins [lindex $entry 0]]]
        foreach inst [lrange $path 1 end] {
            dict set cells [lindex $path 0] [$inst getName] [cell_kind $inst]
        }
    }
}
set rows {}
foreach clock [lsort [dict keys $cells]] {
    set counts [dict create buffer 0 balance 0 root_delay 0 sram_buffer 0 gate 0]
    dict for {name kind} [dict get $cells $clock] {
        dict incr counts $kind
    }
    lassign [summary "flops $clock"] - - - - - - low high
    set levels [lsort -integer [lmap entry [dict get $sinks "flops $clock"] {expr {[lindex $entry 3] - 1}}]]
    set median [lindex $levels [expr {[llength $levels] / 2}]]
    lappend rows [list $clock [dict get $counts buffer] [dict get $counts balance] \
        [dict get $counts root_delay] [dict get $counts sram_buffer] [dict get $counts gate] \
        "$low, $median, $high"]
}
print_table "Clock tree cells" \
    {{Clock Tree Balance "Root delay" SRAM Gates "Levels to flops (min, median, max)"}} $rows

# Show the trunk of each tree and the path to the flip-flop nearest the mean
foreach clock [lsort [dict keys $cells]] {
    set bterm [$block findBTerm $clock]
    set box [$bterm getBBox]
    puts ""
    puts "$clock port at ([um [expr {([$box xMin] + [$box xMax]) / 2}]], [um [expr {([$box yMin] + [$box yMax]) / 2}]]) um"
    lassign [summary "flops $clock"] - - - mean
    set nearest ""
    foreach entry [dict get $sinks "flops $clock"] {
        set distance [expr {abs([lindex $entry 1] - $mean)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest [lindex $entry 0]
            set nearest_distance $distance
        }
    }
    puts "Path to $nearest, the flip-flop nearest the mean:"
    foreach inst [lrange [trace_pin [get_pins $nearest]] 1 end] {
        set output [lindex [lmap iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
        lassign [$inst getLocation] x y
        puts [format "  %-12s %-22s %7s ps  (%s, %s) um  %s" [cell_kind $inst] [[$inst getMaster] getName] \
            [format %.1f [arrival [get_pins [$inst getName]/[[$output getMTerm] getName]]]] \
            [um $x] [um $y] [$inst getName]]
    }
}

# Report skew as the timer gives it. Its sinks include the clock gates and the SRAMs.
puts ""
report_clock_skew -setup
report_clock_skew -hold

# Report the worst paths into and out of the SRAMs
proc worst {args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
    }
    if {$worst eq ""} {
        fail "no path $args"
    }
    return $worst
}

set rows {}
set details {}
foreach {label pattern} {g_bank {g_bank*} u_codebook {u_codebook.g_sram*}} {
    set macros [get_cells -filter "ref_name =~ fakeram*" $pattern]
    foreach {direction option} {into -to "out of" -from} {
        set row [list "$direction $label"]
        foreach check {max min} {
            lassign [worst $option $macros -path_delay $check] slack from to
            lappend row [format %.1f $slack]
            lappend details "  $direction $label, $check: $from -> $to"
        }
        lappend rows $row
    }
}
print_table "Worst slack of the SRAM paths, $corner corner (ps)" {{Paths Setup Hold}} $rows
puts "Worst paths:"
puts [join $details \n]

proc clock_pin_of {name} {
    if {[string first / $name] < 0} {
        return [list $name port]
    }
    foreach clock_name {CLK clk} {
        set clock_pin [get_full_name [[get_pins $name] instance]]/$clock_name
        if {[info exists ::group_of($clock_pin)]} {
            return [list $clock_pin $::group_of($clock_pin)]
        }
    }
    fail "$name is on no clocked cell"
}

# List the endpoints below a hold slack, with the groups of their launch and capture
set below [setting HOLD_LIST_BELOW]
if {$below ne ""} {
    set rows {}
    set pairs [dict create]

    # Take every figure from the paths first, since a later query can free them
    set ends {}
    foreach end [find_timing_paths -path_delay min -slack_max $below -group_path_count 100000 \
            -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [list [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    foreach end $ends {
        lassign $end start finish slack
        lassign [clock_pin_of $finish] capture capture_group
        lassign [clock_pin_of $start] launch launch_group
        if {"port" in [list $launch_group $capture_group]} {
            set skew -
        } else {
            set skew [format %.1f [expr {[arrival [get_pins $capture]] - [arrival [get_pins $launch]]}]]
        }
        lappend rows [list $finish [format %.1f $slack] $launch $launch_group $capture_group $skew]
        dict lappend pairs "$launch_group -> $capture_group" $skew
    }
    print_table "Endpoints under $below ps of hold slack, $corner corner" \
        {{Endpoint Slack Launch "Launch group" "Capture group" Skew}} $rows
    set summary_rows {}
    dict for {pair skews} $pairs {
        set numbers [lsearch -all -inline -not -exact $skews -]
        set mean [expr {[llength $numbers] ? [format %.1f [expr {[tcl::mathop::+ {*}$numbers] / [llength $numbers]}]] : "-"}]
        lappend summary_rows [list $pair [llength $skews] $mean]
    }
    print_table "Endpoints under $below ps of hold slack by groups" {{Groups Endpoints "Mean skew"}} \
        [lsort -index 1 -integer -decreasing $summary_rows]
}

# Group the pins that hold buffers feed by the launch and capture of their worst hold path
set prefix [setting HOLD_BUFFER_PREFIX]
if {$prefix ne ""} {
    set buffered {}
    set buffer_count 0
    foreach inst [$block getInsts] {
        if {![string match $prefix* [$inst getName]]} {
            continue
        }
        incr buffer_count
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal] && ![string match $prefix* [[$load getInst] getName]]} {
                    lappend buffered [string map {\\ {}} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                }
            }
        }
    }
    set buffered [lsort -unique $buffered]
    if {![llength $buffered]} {
        fail "no cell named $prefix* feeds a pin"
    }
    puts "\n$buffer_count cells named $prefix* feed [llength $buffered] pins"

    # Take every figure from the paths first, since a later query can free them
    set ends {}
    foreach pin $buffered {
        set found [find_timing_paths -through [get_pins $pin] -path_delay min -group_path_count 1]
        if {![llength $found]} {
            lappend ends [list $pin "" "" ""]
            continue
        }
        set end [lindex $found 0]
        lappend ends [list $pin [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    set pairs [dict create]
    foreach end $ends {
        lassign $end pin start finish slack
        if {$start eq ""} {
            dict lappend pairs "untimed" -
            continue
        }
        lassign [clock_pin_of $finish] capture capture_group
        lassign [clock_pin_of $start] launch launch_group
        if {"port" in [list $launch_group $capture_group]} {
            set skew -
        } else {
            set skew [expr {[arrival [get_pins $capture]] - [arrival [get_pins $launch]]}]
        }
        set kind [expr {[string match */SI $finish] ? "scan" : "data"}]
        dict lappend pairs "$kind, $launch_group -> $capture_group" $skew
    }
    set summary_rows {}
    dict for {pair skews} $pairs {
        set numbers [lsearch -all -inline -not -exact $skews -]
        set mean [expr {[llength $numbers] ? [format %.1f [expr {[tcl::mathop::+ {*}$numbers] / [llength $numbers]}]] : "-"}]
        set late [llength [lmap skew $numbers {if {$skew > 5} {set skew} else continue}]]
        lappend summary_rows [list $pair [llength $skews] $mean $late]
    }
    print_table "Pins fed by $prefix* cells, by the groups of their worst hold path, $corner corner" \
        {{Groups Pins "Mean skew" "Skew over 5 ps"}} [lsort -index 1 -integer -decreasing $summary_rows]
}

# Account for the skew by clock gate: its flops, its place in the tree and the cells on the
# way from the port to it and below it
if {[setting CLOCK_GATE_TABLE] ne ""} {
    proc added_kind {name} {
        if {[string match delaybuf_* $name]} {
            return balance
        } elseif {[string match clkclone_* $name]} {
            return clone
        } elseif {[string match clkrepeat_* $name]} {
            return repeater
        } elseif {[regexp {^clkbuf_} $name] && ![regexp {^clkbuf_(\d+_|leaf_)} $name]
                && ![string match *_u_macro $name]} {
            return register
        }
        return ""
    }

    proc added_counts {cells} {
        set counts [dict create balance 0 clone 0 repeater 0 register 0]
        foreach cell $cells {
            set kind [added_kind [$cell getName]]
            if {$kind ne ""} {
                dict incr counts $kind
            }
        }
        return [join [dict values $counts] /]
    }

    # Sum a routed wire's segments. The decoder's codes are PATH, JUNCTION, SHORT and VWIRE
    # (0 to 3), which start a path, POINT and POINT_EXT (4, 5), and END_DECODE (12).
    proc wire_length {wire} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set length 0
        set last ""
        while {[set opcode [$decoder next]] != 12} {
            if {$opcode == 4 || $opcode == 5} {
                set point [lrange [$decoder getPoint] 0 1]
                if {$last ne ""} {
                    incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + \
                        abs([lindex $point 1] - [lindex $last 1])}]
                }
                set last $point
            } elseif {$opcode <= 3} {
                set last ""
            }
        }
        return $length
    }

    proc net_load {pin} {
        sta::redirect_string_begin
        report_net [get_full_name [get_nets -of_objects $pin]]
        set text [sta::redirect_string_end]
        if {![regexp {Total capacitance: *([0-9.]+)-?([0-9.]*)} $text - low high]} {
            fail "report_net gave no capacitance on [get_full_name $pin]"
        }
        set capacitance [expr {$high eq "" ? $low : $high}]
        return $capacitance
    }

    set rows {}
    foreach group [lsearch -all -inline [dict keys $sinks] "domain *"] {
        set entries [dict get $sinks $group]
        set name [string range $group 7 end]
        set above {}
        set below [dict create]
        set xs {}
        set ys {}
        set levels {}
        foreach entry $entries {
            set path [trace_pin [get_pins [lindex $entry 0]]]
            set index 0
            for {set i 1} {$i < [llength $path]} {incr i} {
                if {[string map {\\ {}} [[lindex $path $i] getName]] eq $name} {
                    set index $i
                    set gate [lindex $path $i]
                }
            }
            set above [lrange $path 1 [expr {$index - 1}]]
            foreach cell [lrange $path [expr {$index + 1}] end] {
                dict set below $cell 1
            }
            lappend levels [expr {[llength $path] - 1 - $index}]
            lassign [[[sta::sta_to_db_pin [get_pins [lindex $entry 0]]] getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set center_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set center_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
        set diameter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set levels [lsort -integer $levels]
        lassign [summary $group] clocks count min mean max spread

        # The gate's own figures, where there is one
        set gate_arrival -
        set gate_delay -
        set gate_load -
        set offset -
        set tree_nets {}
        if {$index > 0} {
            set input [arrival [get_pins $name/CLK]]
            set gate_arrival [format %.1f $input]
            set gate_delay [format %.1f [expr {[arrival [get_pins $name/GCLK]] - $input}]]
            set output_net [[$gate findITerm GCLK] getNet]
            set gate_load [format "%s/%d" [net_load [get_pins $name/GCLK]] \
                [expr {[llength [$output_net getITerms]] - 1}]]
            lappend tree_nets $output_net
            lassign [$gate getLocation] x y
            set offset [um [expr {abs($x - $center_x) + abs($y - $center_y)}]]
        }
        foreach cell [dict keys $below] {
            foreach iterm [$cell getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend tree_nets [$iterm getNet]
                }
            }
        }
        set wire 0
        foreach net [lsort -unique $tree_nets] {
            if {[$net getWire] ne "NULL"} {
                incr wire [wire_length [$net getWire]]
            }
        }
        lappend rows [list [regsub {\.u_icg$} $name {}] $clocks $count [format %.1f $mean] \
            [format %.1f $spread] [expr {$index > 0 ? [llength $above] : "-"}] \
            [lindex $levels 0]-[lindex $levels end] $gate_arrival $gate_delay $gate_load \
            [um $wire] [um $diameter] $offset [added_counts $above] [added_counts [dict keys $below]]]
    }
    print_table "Clock arrival by gate, $corner corner (ps, fF, um). Cells added on the way:\
        balance/clone/repeater/register buffer." \
        {{Gate Clock Flops Mean Spread Above Below "CLK arrival" "ICG delay" "Load/fanout" "Tree wire"
          Diameter "Gate offset" "Added above" "Added below"}} [lsort -real -index 3 $rows]
}

puts ""
puts "Clock tree report done, $corner corner"
