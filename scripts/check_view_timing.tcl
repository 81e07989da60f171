# Liberty views against flat timing

source [file normalize [file dirname [info script]]/common.tcl]

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set design [setting DESIGN_NAME mimo_decoder]
set views [file normalize [setting VIEWS_DIR $root/build/views]]
set netlist [file normalize [setting NETLIST [setting RESULTS_DIR]/6_eco.v]]
set spef [file normalize [setting SPEF [setting RESULTS_DIR]/6_eco.spef]]
set output_dir [file normalize [setting VIEW_TIMING_DIR [setting REPORTS_DIR [pwd]]/view_timing]]
set modes [setting VIEW_MODES {func shift}]
set corners {slow fast}
set sdc(func) [setting FUNC_SDC_FILE $root/constraints/func.sdc]
set sdc(shift) [setting SHIFT_SDC_FILE $root/constraints/shift.sdc]
set tolerance 5.0

# Port groups in table order
set groups {
    s_axis_* {s_axis_*}
    m_axis_* {m_axis_*}
    s_axil_* {s_axil_*}
    frame_start {frame_start}
    resets {core_rst_n ctrl_rst_n}
    scan_* {scan_*}
}

# Write each port with the worst setup and hold slack from each input to each capturing
# clock, and the latest and earliest arrival at each output from each launching clock.
# Arrivals count from time 0, the rising edge of both clocks.
proc write_timing {file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        puts $file [join [list port $name $direction] \t]
        if {$name in $clock_ports} {
            puts $file [join [list clock $name] \t]
            continue
        }
        if {$direction eq "input"} {
            foreach {side check} {max setup min hold} {
                foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1 \
                        -endpoint_path_count 1] {
                    set clock [get_property $end endpoint_clock]
                    set clock [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
                    puts $file [join [list arc $name $check $clock [get_property $end slack] \
                        [get_full_name [get_property $end endpoint]]] \t]
                }
            }
        } elseif {$direction eq "output"} {
            foreach clock [all_clocks] {
                foreach {side check} {max latest min earliest} {
                    foreach end [find_timing_paths -from $clock -to $port -path_delay $side] {
                        set arrival [get_property [lindex [get_property $end points] end] arrival]
                        puts $file [join [list arc $name $check [get_name $clock] $arrival \
                            [get_full_name [get_property $end startpoint]]] \t]
                    }
                }
            }
        }
    }
}

# Add the reference arrival of its clock to a port delay, the late one to -max and the early
# one to -min
proc add_reference_arrival {command words} {
    set at [lsearch -exact $words -clock]
    if {$at < 0 || "-reference_pin" in $words || "-clock_fall" in $words} {
        fail "$command $words: expected a delay against a bare clock's rising edge"
    }
    set clock [lindex $words $at+1]
    if {![dict exists $::arrivals $clock]} {
        fail "$command $words: the flat session gave no arrival for $clock"
    }

    # Find the delay among the words, the first that is neither an option nor its value
    set sides [lmap side {max min} {expr {"-$side" in $words ? $side : [continue]}}]
    set both [expr {[llength $sides] == 0}]
    set words [lsearch -all -inline -not -regexp $words {^-(max|min)$}]
    set delay_at -1
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word eq "-clock"} {
            incr index
        } elseif {![string match -* $word] || [string is double -strict $word]} {
            set delay_at $index
            break
        }
    }
    set delay [lindex $words $delay_at]
    if {![string is double -strict $delay]} {
        fail "$command $words: found no delay"
    }

    foreach side [expr {$both ? {max min} : $sides}] {
        set shifted [expr {$delay + [dict get $::arrivals $clock $side]}]
        uplevel #0 [list $command -$side {*}[lreplace $words $delay_at $delay_at $shifted]]
        if {$both && "-add_delay" ni $words} {
            set words [linsert $words 0 -add_delay]
            incr delay_at
        }
    }
}

# Time one mode at one corner, flat or as the view, and leave the figures in a table
if {[setting VIEW_TIMING_SESSION] ne ""} {
    lassign [setting VIEW_TIMING_SESSION] side mode corner
    set label "$side $mode $corner"
    set output $output_dir/${side}_${mode}_$corner.tsv
    file delete $output
    puts "Session $label: reading the $corner corner's Liberty"
    foreach file [corner_libraries $corner] {
        read_liberty $file
    }
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }

    if {$side eq "flat"} {
        # Read the block
        puts "Session $label: reading $netlist and $spef"
        read_verilog $netlist
        link_design $design
        read_spef $spef
        set ::clock_tree_built 1
        puts "Session $label: reading $sdc($mode)"
        read_sdc $sdc($mode)

        # Keep each clock's reference arrival for the view's session
        set references {}
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set words [expr {[info commands at_mean_arrival] eq "" ? {} : [at_mean_arrival $name]}]
            set at [lsearch -exact $words -reference_pin]
            foreach side {max min} {
                set arrival [expr {$at < 0 ? 0.0 :
                    [get_property [lindex $words $at+1] arrival_${side}_rise]}]
                lappend references [join [list reference $name $side $arrival] \t]
            }
        }
    } else {
        # Wrap the view in a top whose ports carry the view's pin names
        set library $views/${design}_${mode}_$corner.lib
        puts "Session $label: reading $library and $views/$design.lef"
        read_liberty $library
        read_lef $views/$design.lef
        set cell [get_lib_cells -quiet */$design]
        if {[llength $cell] != 1} {
            fail "$library holds no cell named $design"
        }
        set names {}
        set declarations {}
        set connections {}
        foreach pin [get_lib_pins [get_name [$cell liberty_library]]/$design/*] {
            set direction [get_property $pin direction]
            if {[$pin is_bus_bit] || $direction ni {input output}} {
                continue
            }
            set range ""
            if {[$pin is_bus]} {
                regexp {\[\d+:\d+\]$} [$pin bus_name] range
                append range " "
            }
            set name [$pin name]
            lappend names $name
            lappend declarations "  $direction $range$name;"
            lappend connections "    .$name\($name\)"
        }
        set top ${design}_view
        set wrapper $output_dir/${top}_${mode}_$corner.v
        set file [open $wrapper w]
        puts $file "module $top ([join $names {, }]);"
        puts $file [join $declarations \n]
        puts $file "  $design view (\n[join $connections ,\n]\n  );"
        puts $file "endmodule"
        close $file
        read_verilog $wrapper
        link_design $top

        # Count the port budgets from the block's own reference registers. at_mean_arrival sees
        # no register in the view, a block in the LEF, and gives the bare clock, so while the SDC
        # is read every port delay gets the flat session's arrival at that clock's reference pin
        # added as a number.
        set arrivals [dict create]
        set file [open $output_dir/flat_${mode}_$corner.tsv]
        foreach line [split [read $file] \n] {
            if {[lindex [split $line \t] 0] eq "reference"} {
                lassign [split $line \t] - clock side arrival
                dict set arrivals $clock $side $arrival
            }
        }
        close $file
        rename ::set_input_delay ::sdc_set_input_delay
        rename ::set_output_delay ::sdc_set_output_delay
        proc ::set_input_delay {args} {
            add_reference_arrival sdc_set_input_delay $args
        }
        proc ::set_output_delay {args} {
            add_reference_arrival sdc_set_output_delay $args
        }
        set ::clock_tree_built 1
        puts "Session $label: reading $sdc($mode)"
        read_sdc $sdc($mode)
        rename ::set_input_delay {}
        rename ::set_output_delay {}
        rename ::sdc_set_input_delay ::set_input_delay
        rename ::sdc_set_output_delay ::set_output_delay
        set references {}
    }

    # Write the table through a temporary file, ended by a line of its own
    puts "Session $label: timing every port"
    set file [open $output.part w]
    foreach line $references {
        puts $file $line
    }
    write_timing $file
    puts $file end
    close $file
    file rename -force $output.part $output
    puts "Session $label: wrote $output"
    exit 0
}

# Known differences, each with its cause and the range of view minus block that the cause
# explains at each corner. The cause can only make the view later, so each range runs from
# zero to 1 ps above the largest difference of route-12 (28.4 ps at SS, 14.6 ps at FF).
set known {
    {earliest * {slow {0 30} fast {0 16}}
        "The view has one clock-to-output arc per output, taken from the late analysis with\
        the cells' upper pin capacitances. The block's earliest arrival uses the lower ones."}
}

# Names of the checks in the tables
array set check_name {
    setup "setup slack"
    hold "hold slack"
    latest "max clock to output"
    earliest "min clock to output"
}

set failures 0
proc failed {message} {
    puts "  FAIL  $message"
    incr ::failures
}

# Check the inputs
puts "check_view_timing: views in $views"
puts "check_view_timing: block $netlist with $spef"
foreach path [list $netlist $spef $sdc(func) $sdc(shift) $views/$design.lef] {
    if {![file readable $path]} {
        fail "$path is missing"
    }
}
set sessions {}
foreach mode $modes {
    if {![info exists sdc($mode)]} {
        fail "VIEW_MODES names $mode, not func or shift"
    }
    foreach corner $corners {
        set library $views/${design}_${mode}_$corner.lib
        if {[file readable $library]} {
            lappend sessions [list $mode $corner]
        } else {
            failed "$library is missing"
        }
    }
}
file mkdir $output_dir

# Run sessions three at a time with one thread each, so that with this one no more than four
# threads run
set openroad [setting OPENROAD_EXE openroad]
proc finish_session {entry} {
    lassign $entry session log channel
    set status [catch {close $channel}]
    set file [open $log]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    foreach line $lines {
        if {[string match "Session *" $line]} {
            puts "  $line"
        }
    }
    if {$status} {
        puts "The [join $session] session failed, the end of $log:"
        foreach line [lrange $lines end-5 end] {
            puts "  $line"
        }
    }
}
proc run_sessions {sessions} {
    set running {}
    foreach session $sessions {
        if {[llength $running] == 3} {
            set running [lassign $running first]
            finish_session $first
        }
        set ::env(VIEW_TIMING_SESSION) $session
        set log $::output_dir/[join $session _].log
        puts "Starting the [join $session] session"
        lappend running [list $session $log [open |[list $::openroad -exit -no_init -no_splash \
            -threads 1 $::script >& $log] w]]
    }
    unset -nocomplain ::env(VIEW_TIMING_SESSION)
    foreach entry $running {
        finish_session $entry
    }
}

# Time the block, then each view with the block's reference arrivals
run_sessions [lmap session $sessions {list flat {*}$session}]
run_sessions [lmap session $sessions {list view {*}$session}]

# Read a session's table. A repeated arc keeps its worst figure.
proc read_timing {path} {
    if {![file readable $path]} {
        error "$path is missing"
    }
    set ports [dict create]
    set arcs [dict create]
    set ended 0
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    foreach line $lines {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            port {
                dict set ports [lindex $fields 1] [lindex $fields 2]
            }
            arc {
                lassign $fields - name check clock value where
                if {[llength $fields] != 6 || ![string is double -strict $value] ||
                        ![info exists ::check_name($check)]} {
                    error "cannot read '$line' in $path"
                }
                set key [list $name $check $clock]
                if {[dict exists $arcs $key]} {
                    set held [lindex [dict get $arcs $key] 0]
                    if {$check eq "latest" ? $value <= $held : $value >= $held} {
                        continue
                    }
                }
                dict set arcs $key [list $value $where]
            }
            clock {
                dict set ports [lindex $fields 1] clock
            }
            reference {
            }
            end {
                set ended 1
            }
            default {
                error "cannot read '$line' in $path"
            }
        }
    }
    if {!$ended} {
        error "$path ends early"
    }
    return [list $ports $arcs]
}

# The known difference that covers an arc, or -1
proc known_cause {name check corner difference} {
    set index 0
    foreach entry $::known {
        lassign $entry checks patterns ranges
        lassign [dict get $ranges $corner] low high
        if {$check in $checks && $difference >= $low && $difference <= $high} {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    return $index
                }
            }
        }
        incr index
    }
    return -1
}

proc group_of {name} {
    foreach {group patterns} $::groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return other
}

# Compare each mode and corner
set compared 0
set used {}
foreach session $sessions {
    lassign $session mode corner
    set label "$mode $corner"
    puts ""
    puts "Comparing the $mode view at the $corner corner with the block"
    if {[catch {
        lassign [read_timing $output_dir/flat_${mode}_$corner.tsv] flat_ports flat_arcs
        lassign [read_timing $output_dir/view_${mode}_$corner.tsv] view_ports view_arcs
    } message]} {
        failed "$label: $message"
        continue
    }

    # Match the ports
    set clocks [dict keys [dict filter $flat_ports value clock]]
    dict for {name direction} $flat_ports {
        if {![dict exists $view_ports $name]} {
            failed "$label: port $name is not a pin of the view"
        } elseif {[dict get $view_ports $name] ne $direction} {
            set other [dict get $view_ports $name]
            failed "$label: port $name is $direction in the block and $other in the view"
        }
    }
    dict for {name direction} $view_ports {
        if {![dict exists $flat_ports $name]} {
            failed "$label: the view's pin $name is not a port of the block"
        }
    }

    # Match the arcs, bit by bit
    set lines {}
    set worst [dict create]
    set bits [dict create]
    set timed $clocks
    foreach key [lsort -unique [concat [dict keys $flat_arcs] [dict keys $view_arcs]]] {
        lassign $key name check clock
        lappend timed $name
        set arc "$label: $name $check_name($check) against $clock"
        if {![dict exists $view_arcs $key]} {
            failed "$arc: the view lacks this arc"
            continue
        }
        if {![dict exists $flat_arcs $key]} {
            failed "$arc: the view has an arc that the block lacks"
            continue
        }
        lassign [dict get $flat_arcs $key] flat flat_path
        lassign [dict get $view_arcs $key] view view_path
        set difference [expr {$view - $flat}]
        set status ""
        incr compared
        if {abs($difference) > $tolerance} {
            set cause [known_cause $name $check $corner $difference]
            if {$cause < 0} {
                set status FAIL
                failed [format "%s: block %.1f ps, view %.1f ps, difference %+.1f ps" $arc $flat \
                    $view $difference]
            } else {
                set status "known [expr {$cause + 1}]"
                dict lappend used $cause "$corner $difference"
            }
        }
        lappend lines [join [list $name $check $clock $flat $view \
            [format %.3f $difference] $status $flat_path $view_path] \t]

        # Keep the bit of each bus with the largest difference for the printed table
        set base [regsub {\[\d+\]$} $name ""]
        set row [list [group_of $name] $base $check $clock]
        if {![dict exists $worst $row] ||
                abs($difference) > abs([lindex [dict get $worst $row] 3])} {
            dict set worst $row [list $name $flat $view $difference $status]
        }
        dict lappend bits $row $name
    }
    set file [open $output_dir/compare_${mode}_$corner.tsv w]
    puts $file [join {port check clock block view difference status block_path view_path} \t]
    puts $file [join $lines \n]
    close $file

    # Print the table by port group
    set rows {}
    foreach {group patterns} [concat $groups {other *}] {
        set first 1
        foreach row [lsort -dictionary [dict keys $worst]] {
            lassign $row row_group base check clock
            if {$row_group ne $group} {
                continue
            }
            if {$first} {
                lappend rows [list $group "" "" "" "" "" ""]
                set first 0
            }
            lassign [dict get $worst $row] name flat view difference status
            set count [llength [lsort -unique [dict get $bits $row]]]
            set shown [expr {$count > 1 ? "$name of $count" : $name}]
            lappend rows [list "  $shown" $check_name($check) $clock [format %.1f $flat] \
                [format %.1f $view] [format %+.1f $difference] $status]
        }
    }
    print_table "View timing, $mode mode, $corner corner (ps, difference is view minus block,\
        a bus shows its bit with the largest difference)" \
        [list {Port Check Clock Block View Difference Status}] $rows
    set untimed [lmap name [dict keys $flat_ports] {
        expr {$name in $timed ? [continue] : $name}
    }]
    puts "Ports without an arc in the block or the view: [join $untimed {, }]"
}

# Summary
puts ""
dict for {cause found} $used {
    lassign [lindex $known $cause] checks patterns ranges reason
    puts "Known difference [expr {$cause + 1}]: $reason"
    foreach corner $corners {
        set differences [lmap entry $found {
            expr {[lindex $entry 0] eq $corner ? [lindex $entry 1] : [continue]}
        }]
        if {[llength $differences]} {
            puts [format "  %d arcs at the %s corner, %+.1f to %+.1f ps, allowed %+.0f to %+.0f" \
                [llength $differences] $corner [tcl::mathfunc::min {*}$differences] \
                [tcl::mathfunc::max {*}$differences] {*}[dict get $ranges $corner]]
        }
    }
}
puts "check_view_timing: $compared arcs compared in [llength $sessions] sessions of each\
    kind, tables in $output_dir"
if {$failures} {
    puts "check_view_timing: FAIL, $failures failed checks"
    exit 1
}
puts "check_view_timing: PASS"
exit 0
