# Post-route ECO

set results $::env(RESULTS_DIR)
set corners {slow typical fast}
set hold_target $::env(HOLD_SLACK_MARGIN)
# Repair to 1 ps above the target, for what routing the new nets takes back
set hold_margin [expr {$hold_target + 1}]
set max_rounds 3

# Read each corner's libraries
define_corners {*}$corners
set libraries(slow) $::env(SLOW_LIB_FILES)
set libraries(typical) [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
set libraries(fast) $::env(FAST_LIB_FILES)
foreach corner $corners {
    foreach file $libraries($corner) {
        read_liberty -corner $corner $file
    }
}

# Load the routed block with the parasitics of the final step
read_db $results/6_final.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
foreach corner $corners {
    read_spef -corner $corner $results/6_final.spef
}

# Routing layers as the flow's global routing sets them
source $::env(FASTROUTE_TCL)

# Hold the clock network: its nets, buffers, clock gates and dummy loads. This keeps every clock
# net on the wires that detailed routing gave it. The registers are not held, since the repair
# may buffer in front of them, but no register can be resized: every scan flip-flop (SDF*) is on
# the flow's list of cells not to use, and so are the other flip-flop masters here (DFF*).
set_dont_use {DFF*}
source $::env(CLOCK_NETWORK_TCL)
set clock_pins [clock_network $block {core_clk ctrl_clk}]
set held_nets [array names ::clock_net_of]
set held_cells {}
foreach pin $clock_pins {
    if {[lindex $pin 1] ni {flop sram}} {
        lappend held_cells [lindex [split [lindex $pin 0] /] 0]
    }
}
set held_cells [lsort -unique $held_cells]
set held_sta_nets [get_nets [lmap name $held_nets {string map {\\ {}} $name}]]
set held_sta_cells [get_cells [lmap name $held_cells {string map {\\ {}} $name}]]
if {[llength $held_sta_nets] != [llength $held_nets] || [llength $held_sta_cells] != [llength $held_cells]} {
    error "ECO: the timer found [llength $held_sta_nets] of [llength $held_nets] clock nets and\
        [llength $held_sta_cells] of [llength $held_cells] cells on them"
}
set_dont_touch $held_sta_nets
set_dont_touch $held_sta_cells
puts "ECO: holding [llength $held_nets] clock nets and [llength $held_cells] buffers and gates on them"

# Slack at every corner, and the worst hold slack of a mode
proc report_corners {title} {
    foreach corner $::corners {
        puts "$title, $corner corner"
        report_checks -scenes $corner -path_delay min_max -format end -group_path_count 1
        report_check_types -scenes $corner -max_slew -violators -max_count 40
    }
}

# Endpoints under a hold slack at the fast corner, endpoint -> slack
proc hold_endpoints {limit} {
    set ends [dict create]
    foreach end [find_timing_paths -scenes fast -path_delay min -slack_max $limit \
            -group_path_count 100000 -endpoint_path_count 1] {
        dict set ends [get_full_name [get_property $end endpoint]] [get_property $end slack]
    }
    return $ends
}

# Buffer each register input that repair_timing leaves under the margin by the timer's own
# reading, a BUFx2 at a time, three at most for each. On the trial database repair_timing read
# ctrl_reset/D at 11.0 ps, above the margin, where the timer gave 7.7 ps, and left it.
set mended 0
proc mend_hold {round mode} {
    for {set pass 1} {$pass <= 3} {incr pass} {
        set pins {}
        foreach end [find_timing_paths -path_delay min -slack_max $::hold_margin \
                -group_path_count 1000 -endpoint_path_count 1] {
            set endpoint [get_property $end endpoint]
            set name [get_full_name $endpoint]
            if {[string first / $name] < 0} {
                puts "ECO round $round, $mode: port $name at [get_property $end slack] ps is left"
                continue
            }
            lappend pins [list $name [get_property $end slack]]
        }
        if {![llength $pins]} {
            return
        }
        foreach entry $pins {
            lassign $entry name slack
            incr ::mended
            insert_buffer -load_pins [get_pins $name] -buffer_cell BUFx2_ASAP7_75t_L \
                -buffer_name eco_hold_$::mended -net_name eco_hold_net_$::mended
            puts [format "ECO round %d, %s: %s at %.1f ps, buffered by eco_hold_%d" $round $mode \
                $name $slack $::mended]
        }
    }
}

# Split each net of eight loads or more whose loads the timer reads over the slew target on the
# extracted wires: those loads move to a new BUFx4 at their centre, but for the pins of held
# cells, which stay. repair_design judges slew on its own estimate (EST-0027), and left a scan
# enable net of 74 loads at up to 334 ps against Liberty's 320 ps, where the wire, not the
# driver, makes most of the slew.
set slew_target 304.0
set slew_mended 0
proc mend_slew {} {
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
                || [llength [$net getITerms]] < 9} {
            continue
        }
        set over {}
        set x 0
        set y 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getInst] isDoNotTouch]} {
                continue
            }
            set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $::slew_target} {
                lappend over $pin
                lassign [$iterm getAvgXY] found pin_x pin_y
                set x [expr {$x + $pin_x}]
                set y [expr {$y + $pin_y}]
            }
        }
        if {![llength $over]} {
            continue
        }
        incr ::slew_mended
        set buffer [insert_buffer -load_pins $over -buffer_cell BUFx4_ASAP7_75t_L \
            -buffer_name eco_slew_$::slew_mended -net_name eco_slew_net_$::slew_mended]
        set inst [sta::sta_to_db_inst $buffer]
        $inst setLocation [expr {$x / [llength $over]}] [expr {$y / [llength $over]}]
        puts "ECO: $name has [llength $over] loads over $::slew_target ps, moved to [$inst getName]"
    }
}

# The modes. The shift constraints are read over the functional ones, so the functional case
# analysis on scan_en is removed first.
set ::clock_tree_built 1
proc time_mode {mode} {
    if {$mode eq "func"} {
        read_sdc $::env(FUNC_SDC_FILE)
    } else {
        unset_case_analysis [get_ports scan_en]
        read_sdc $::env(SHIFT_SDC_FILE)
    }
}

# A wire's content, to tell which nets the router changed: its routed length on each layer,
# its vias with their places and its patches' places. The extraction of an earlier round splits
# segments without moving them, so segments are summed by layer rather than compared one by one.
source [file join [file dirname [info script]] wires.tcl]
proc wire_key {net} {
    set lengths [dict create]
    set others {}
    foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] eq "segment"} {
            lassign $shape - layer x1 y1 x2 y2
            dict incr lengths $layer [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        } else {
            lappend others $shape
        }
    }
    return [list [lsort -stride 2 [dict get $lengths]] [lsort $others]]
}

proc wire_keys {block} {
    set keys [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set keys [$net getName] [wire_key $net]
        }
    }
    return $keys
}

proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} {
            dict set places [$inst getName] [$inst getLocation]
        }
    }
    return $places
}

# Run the router as the flow's routing step does, and count the markers at its end. The
# router can stop on a pin of a cell that the ECO did not change, with no access point for
# it (DRT-1231). The wire of that pin's net is then removed and the router run again, three
# times at most; a clock net is never removed, so that case fails.
proc route_changes {round} {
    set report $::env(REPORTS_DIR)/6_eco_drc_$round.rpt
    set iterations [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ?
        $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
    set arguments [list -output_drc $report -droute_end_iter $iterations \
        -verbose 1 -drc_report_iter_step 5]
    set rerouted {}
    for {set attempt 1} {1} {incr attempt} {
        puts "ECO round $round, attempt $attempt: detailed_route $arguments"
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$arguments} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {$attempt == 3 || ![llength $pins]} {
            error "ECO round $round: detailed routing stopped: $message"
        }
        foreach {- pin} $pins {
            set split [string last / $pin]
            set inst [$::block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "ECO round $round: $pin is not in the database"
            }
            set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "ECO round $round: $pin has no net"
            }
            set net [$iterm getNet]
            if {[info exists ::clock_net_of([$net getName])]} {
                error "ECO round $round: $pin, without an access point, is on clock net [$net getName]"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend rerouted [$net getName]
            puts "ECO round $round: rerouting [$net getName] of $pin, which had no access point"
        }
    }
    set counts [regexp -all -inline {Number of violations = (\d+)} $output]
    if {![llength $counts]} {
        error "ECO round $round: the router gave no violation count"
    }
    set markers [lindex $counts end]
    if {![file readable $report]} {
        error "ECO round $round: no marker report $report"
    }
    set file [open $report]
    set listed [regexp -all {violation type:} [read $file]]
    close $file
    puts "ECO round $round: $markers router markers at the end, $listed in $report"
    if {$markers != 0 || $listed != 0} {
        error "ECO round $round: $markers router markers left"
    }
    return $rerouted
}

# Hold of a mode timed in a session of its own on the written database and parasitics, as
# sign-off reads one mode at a time. In this session the constraints of both modes have been
# read over each other, and the trial database read ctrl_reset/D at 7.7 ps here against 11.6
# ps in a session of its own. Returns {worst {corner slack ...} ends {pin slack ...}}, the ends
# being register inputs and ports under LIMIT ps at any corner.
proc fresh_hold {mode odb spef limit} {
    set sdc [expr {$mode eq "func" ? $::env(FUNC_SDC_FILE) : $::env(SHIFT_SDC_FILE)}]
    set script [file tempfile path eco_hold.tcl]
    puts $script [list set inputs [list $odb $spef $sdc $limit]]
    puts $script [list set libraries [list $::libraries(slow) $::libraries(typical) $::libraries(fast)]]
    puts $script {
        lassign $inputs odb spef sdc limit
        set corners {slow typical fast}
        define_corners {*}$corners
        foreach corner $corners files $libraries {
            foreach file $files {
                read_liberty -corner $corner $file
            }
        }
        read_db $odb
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
        set ::clock_tree_built 1
        read_sdc $sdc
        foreach corner $corners {
            set worst ""
            foreach end [find_timing_paths -scenes $corner -path_delay min -group_path_count 1] {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            puts "WORST $corner $worst"
        }
        foreach end [find_timing_paths -path_delay min -slack_max $limit -group_path_count 100000 \
                -endpoint_path_count 1] {
            puts "END [get_full_name [get_property $end endpoint]] [get_property $end slack]"
        }
    }
    close $script
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    set output [exec $openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) $path 2>@ stderr]
    file delete $path
    set worst [dict create]
    set ends [dict create]
    foreach line [split $output \n] {
        if {[regexp {^WORST (\S+) (\S+)$} $line - corner slack]} {
            dict set worst $corner $slack
        } elseif {[regexp {^END (\S+) (\S+)$} $line - end slack]} {
            dict set ends $end $slack
        }
    }
    foreach corner $::corners {
        if {![dict exists $worst $corner] || ![string is double -strict [dict get $worst $corner]]} {
            error "ECO: no hold slack at the $corner corner in a session of the $mode mode"
        }
    }
    return [list worst $worst ends $ends]
}

# Extract a database's parasitics in a session of its own
proc extract_fresh {odb spef} {
    set script [file tempfile path eco_extract.tcl]
    puts $script [list read_db $odb]
    puts $script {define_process_corner -ext_model_index 0 X}
    puts $script [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
    puts $script [list write_spef $spef]
    close $script
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    exec $openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) $path >@ stdout 2>@ stderr
    file delete $path
    if {![file readable $spef]} {
        error "ECO: the extraction wrote no $spef"
    }
}

# Router V1 cuts too close to a cell's own V1 cut (flow/wires.tcl). Round 1 reroutes their
# nets with a V1 obstruction over each such cut, clock nets too, and removes the obstructions
# once routed.
set v1_conflicts [v1_corner_conflicts $block]
puts "ECO: [llength $v1_conflicts] router V1 cuts within 23 nm of a cell's own V1 cut, corner to corner"
foreach conflict $v1_conflicts {
    puts "  $conflict"
}

# Rounds of repair, placement, routing and extraction
time_mode func
report_corners "Functional mode before the ECO"
set parasitics $results/6_final.spef
set total_changed 0
for {set round 1} {$round <= $max_rounds} {incr round} {
    # Note every cell and its master, so that only new and changed cells move later
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental

    if {$round == 1} {
        # Repair slew with a small margin under Liberty's 320 ps, then hold at every corner in
        # both modes
        repair_design -slew_margin 5
        mend_slew
        repair_timing -hold -hold_margin $hold_margin -verbose
        mend_hold $round func
        report_corners "Round $round, functional mode after repair"
        set before(func) [hold_endpoints [expr {$hold_margin + 5}]]
        time_mode shift
        repair_timing -hold -hold_margin $hold_margin -verbose
        mend_hold $round shift
        report_corners "Round $round, shift mode after repair"
        set before(shift) [hold_endpoints [expr {$hold_margin + 5}]]
    } else {
        # Buffer the register inputs that the sessions of their own read under the target, once
        # each, at the lower of the two modes' slacks
        set lowest [dict create]
        foreach entry $pending_ends {
            lassign $entry name slack mode
            if {![dict exists $lowest $name] || $slack < [lindex [dict get $lowest $name] 0]} {
                dict set lowest $name [list $slack $mode]
            }
        }
        dict for {name entry} $lowest {
            lassign $entry slack mode
            if {[string first / $name] < 0} {
                puts "ECO round $round, $mode: port $name at $slack ps is left"
                continue
            }
            incr mended
            insert_buffer -load_pins [get_pins $name] -buffer_cell BUFx2_ASAP7_75t_L \
                -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
            puts [format "ECO round %d, %s: %s at %.1f ps, buffered by eco_hold_%d" $round $mode \
                $name $slack $mended]
        }
        foreach mode {func shift} {
            set before($mode) [dict create]
            foreach entry $pending_ends {
                if {[lindex $entry 2] eq $mode} {
                    dict set before($mode) [lindex $entry 0] [lindex $entry 1]
                }
            }
        }
    }

    # List the new and changed cells
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    puts "ECO round $round: [llength $changed] cells new or resized"
    foreach inst $changed {
        set name [$inst getName]
        set old [expr {[dict exists $masters $name] ? [dict get $masters $name] : "new"}]
        puts "  $name $old -> [[$inst getMaster] getName]"
    }
    set v1_nets {}
    if {$round == 1} {
        foreach conflict $v1_conflicts {
            set net [$block findNet [lindex $conflict 0]]
            if {[lsearch -exact $v1_nets $net] < 0} {
                lappend v1_nets $net
            }
        }
    }
    if {[llength $changed] == 0 && [llength $v1_nets] == 0} {
        global_route -end_incremental
        puts "ECO round $round: no cell to place or route"
        break
    }
    incr total_changed [llength $changed]

    # Legalise the new and changed cells alone, a site clear of their neighbours, so that no
    # pin beside them loses its access. Every other placed cell is locked meanwhile.
    remove_fillers
    set places [cell_places $block]
    if {[llength $changed]} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        set changed_cells [get_cells [lmap inst $changed {string map {\\ {}} [$inst getName]}]]
        set_placement_padding -instances $changed_cells -left 1 -right 1
        detailed_placement
        set_placement_padding -instances $changed_cells -left 0 -right 0
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
    set moved 0
    dict for {name place} [cell_places $block] {
        if {[dict exists $places $name] && [dict get $places $name] ne $place
                && [lsearch -exact $changed [$block findInst $name]] < 0} {
            incr moved
        }
    }
    puts "ECO round $round: $moved cells moved other than the changed ones"

    # Remove the wires of every net on a new or changed cell. None is a clock net.
    set keys [wire_keys $block]
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
                if {[info exists ::clock_net_of([$net getName])]} {
                    error "ECO round $round: clock net [$net getName] is on changed cell [$inst getName]"
                }
                lappend nets $net
            }
        }
    }
    # Remove the wires of the nets with a V1 cut too close to a cell's own, and bar each such
    # cut's place to the router
    set v1_layer [[ord::get_db_tech] findLayer V1]
    set half [expr {int(0.009 * [$block getDefUnits])}]
    set v1_blocks {}
    set round_conflicts [expr {$round == 1 ? [llength $v1_conflicts] : 0}]
    foreach conflict [lrange $v1_conflicts 0 [expr {$round_conflicts - 1}]] {
        lassign $conflict - x y
        lappend v1_blocks [odb::dbObstruction_create $block $v1_layer [expr {$x - $half}] \
            [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    }
    foreach net $v1_nets {
        if {[lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
        puts "ECO round $round: rerouting [$net getName] off a V1 cut too close to a cell's own"
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set routed [dict create]
    foreach net $nets {
        dict set routed [$net getName] 1
    }
    puts "ECO round $round: [llength $nets] nets to route"

    global_route -end_incremental
    foreach name [route_changes $round] {
        dict set routed $name 1
    }
    foreach obstruction $v1_blocks {
        odb::dbObstruction_destroy $obstruction
    }
    if {[llength $v1_blocks]} {
        set left [v1_corner_conflicts $block]
        if {[llength $left]} {
            error "ECO round $round: router V1 cuts still within 23 nm of a cell's own V1 cut: $left"
        }
        puts "ECO round $round: no router V1 cut within 23 nm of a cell's own V1 cut"
    }

    # Count the nets whose wires changed
    set others {}
    set rerouted 0
    dict for {name key} [wire_keys $block] {
        if {[dict exists $routed $name]} {
            incr rerouted
        } elseif {![dict exists $keys $name] || [dict get $keys $name] ne $key} {
            lappend others $name
        }
    }
    puts "ECO round $round: wires changed on $rerouted routed nets and [llength $others] others"
    foreach name [lrange $others 0 19] {
        puts "  $name"
    }

    # Fill and connect the supplies
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect

    # Extract the result in a session of its own, since extract_parasitics drops the router's
    # patches from the wires of the session that it runs in, and time it
    write_db $results/6_eco.odb
    set parasitics $results/6_eco.spef
    extract_fresh $results/6_eco.odb $parasitics
    foreach corner $corners {
        read_spef -corner $corner $parasitics
    }
    set low ""
    set under {}
    foreach mode {func shift} {
        set timed [fresh_hold $mode $results/6_eco.odb $parasitics [expr {$hold_margin + 5}]]
        set worst [dict get $timed worst]
        set after [dict get $timed ends]
        puts "Round $round, $mode mode, in a session of its own: hold at slow, typical, fast\
            [lmap corner $corners {format %.1f [dict get $worst $corner]}] ps"
        puts "  endpoints under [expr {$hold_margin + 5}] ps that lost over 1 ps in routing:"
        dict for {end slack} $after {
            if {[dict exists $before($mode) $end]} {
                set was [dict get $before($mode) $end]
                if {$was - $slack > 1.0} {
                    puts [format "    %-60s %7.1f -> %7.1f ps" $end $was $slack]
                }
            } else {
                puts [format "    %-60s  (over %.0f) -> %7.1f ps" $end [expr {$hold_margin + 5}] $slack]
            }
            if {$slack < $hold_target} {
                lappend under [list $end $slack $mode]
            }
        }
        foreach corner $corners {
            set slack [dict get $worst $corner]
            if {$low eq "" || $slack < $low} {
                set low $slack
            }
        }
    }
    if {$low >= $hold_target} {
        puts "ECO round $round: hold at least $hold_target ps at every corner in both modes"
        break
    }
    puts "ECO round $round: hold $low ps, under $hold_target ps at [llength $under] endpoints"
    set pending_ends $under
}
puts "ECO: $total_changed cells new or resized in all, $mended of them buffers of the ECO's own hold pass"

# Write the results
write_db $results/6_eco.odb
write_def $results/6_eco.def
write_verilog $results/6_eco.v
if {$parasitics ne "$results/6_eco.spef"} {
    file copy -force $parasitics $results/6_eco.spef
}

# Stream out the layout as the final step does
exec $::env(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$::env(DESIGN_NAME) \
    -rd in_def=$results/6_eco.def -rd in_files=$::env(GDS_FILES) -rd seal_file= \
    -rd out_file=$results/6_eco.gds -rd tech_file=$::env(OBJECTS_DIR)/klayout.lyt \
    -rd layer_map= -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
