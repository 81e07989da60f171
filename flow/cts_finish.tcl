# Clock tree completion and timing repair

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The tree's non-default rules double the spacing on every layer. Keep the LEF's spacing on M1
# and M2, where every cell pin of the tree sits at the minimum spacing from the follow-pins: the
# router leaves a wire's access to such a pin at that spacing, and a router that starts from the
# routed database, as the ECO's does, then reads each of these accesses as a spacing violation
# of the rule (693 of the 696 markers that the ECO of route-2-eco could not clear).
set tech [[ord::get_db] getTech]
set relaxed 0
foreach rule [$block getNonDefaultRules] {
    foreach layer_name {M1 M2} {
        set layer [$tech findLayer $layer_name]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$layer getSpacing]} {
            $layer_rule setSpacing [$layer getSpacing]
            incr relaxed
        }
    }
}
puts "Non-default rules: spacing on M1 and M2 set to the LEF's in $relaxed layer rules"

# Give each register that the tree builder left on a net of the upper tree, one that also
# drives tree buffers, a BUFx12 of its own beside its clock pin. Such a register saw the slew
# at the far end of a net that spans a whole branch of the tree (84 ps at SS on estimated
# wires, against 57 ps at the worst leaf), and arrived a level early. The nearest leaf buffer
# can lie 50 um away, so a new leaf of its own keeps the other leaves as they are.
set leaf_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set buffered_registers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master_name]} {
            lappend registers $iterm
        } elseif {[regexp {^BUF} $master_name]} {
            incr buffers
        }
    }
    if {!$buffers} {
        continue
    }
    foreach iterm $registers {
        set register [$iterm getInst]
        set name [string map {\\ {} [ {} ] {} . _ $ _} [$register getName]]
        set buffer [odb::dbInst_create $block $leaf_buffer_master clkbuf_$name]
        set leaf [odb::dbNet_create $block clknet_$name]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        $iterm disconnect
        $iterm connect $leaf
        lassign [$register getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr buffered_registers
        puts "[$register getName] clocked through clkbuf_$name from [$net getName]"
    }
}
puts "Registers on the upper tree given a clock buffer of their own: $buffered_registers"

# Clock each SRAM from the net one level above the nearest leaf of the clock-gate tree,
# through a buffer of its own beside the clock pin. The SRAM inputs need 50 ps of hold, so an
# SRAM clocked with its flops needs about one hold buffer on each input. On the leaf itself
# the banks came out only 41 ps ahead of the mean flop at SS (26 ps at FF) and still took a
# hold buffer on most inputs. One level up adds a buffer's delay of margin. The read paths
# keep their hold from the SRAM's 218 ps from clock to output. The buffer keeps the wire, up
# to 60 um long, off the clock pin's slew.
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach entry $::sram_clock_pins {
    lassign $entry inst_name clock_net
    set pin [[$block findInst $inst_name] findITerm clk]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set nearest_distance 0
    foreach net [$block getNets] {
        if {![string match "clknet_leaf_*_$clock_net" [$net getName]]} {
            continue
        }
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "no clock gate leaf of $clock_net for $inst_name"
    }
    set leaf_buffer [[$nearest getFirstOutput] getInst]
    set nearest [[$leaf_buffer findITerm A] getNet]
    set name [string map {\\ {} [ {} ] {} . _} $inst_name]
    set buffer [odb::dbInst_create $block $clock_buffer clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s clk buffered from %s, %.1f um away" $inst_name [$nearest getName] \
        [expr {$nearest_distance / double($dbu)}]]
}
detailed_placement

# Share the load of each wide net of the upper tree among clones of its driver. The builder's
# upper nets each drive up to 15 buffers across a 64 x 29 um region of the H-tree, and the
# wire's resistance sets the slew at their far loads (129 ps at SS on estimated wires). The
# loads are split in two along the longer side until each group spans 30 um at most; a clone
# beside the driver, fed from the driver's own input, takes each group but the nearest, so no
# branch gains a level. A group whose middle lies over 45 um from the driver gets one BUFx12
# midway, the one level that such a wire needs. Buffers in series wherever a wire passed
# 40 um, as repair_clock_nets put them, added up to four levels to some branches and none to
# others, which spread the registers' clock arrivals over 177 ps at SS in route-4 and moved
# the port registers up to 66 ps off the mean.
proc clock_pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc points_extent {points} {
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
# Split a list of {iterm x y} loads in two along its longer side, until each group spans at
# most the given half-perimeter or has fewer than four loads
proc split_loads {loads span} {
    set points {}
    foreach load $loads {
        lappend points [lrange $load 1 2]
    }
    lassign [points_extent $points] dx dy
    if {$dx + $dy <= $span || [llength $loads] < 4} {
        return [list $loads]
    }
    set index [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $span] \
        [split_loads [lrange $sorted $half end] $span]]
}
# The middle of a group of {iterm x y} loads
proc group_middle {group} {
    set sum_x 0
    set sum_y 0
    foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
    }
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}
# Move a group of loads of a net behind a BUFx12 at the given point
proc repeat_group {net group x y} {
    set block [ord::get_db_block]
    set number [incr ::repeaters]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] \
        clkrepeat_$number]
    set repeater_net [odb::dbNet_create $block clknet_repeat_$number]
    $repeater_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $repeater_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeater_net
    foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $repeater_net
    }
    $repeater setLocation [expr {$x - 1000}] [expr {$y - 300}]
    $repeater setPlacementStatus PLACED
}
set ::repeaters 0
set far_span [expr {45 * $dbu}]
set clone_span [expr {30 * $dbu}]
set cloned_nets 0
set clones 0
set wide_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set loads {}
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lappend loads [concat $iterm [clock_pin_point $iterm]]
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            incr buffers
        }
    }
    if {!$buffers || [llength $loads] < 6} {
        continue
    }
    set points [list [clock_pin_point $driver]]
    foreach load $loads {
        lappend points [lrange $load 1 2]
    }
    lassign [points_extent $points] dx dy
    if {$dx + $dy > $clone_span} {
        lappend wide_nets $net
    }
}
foreach net $wide_nets {
    set driver [$net getFirstOutput]
    set driver_inst [$driver getInst]
    set input_net [[$driver_inst findITerm A] getNet]
    lassign [clock_pin_point $driver] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [concat $iterm [clock_pin_point $iterm]]
        }
    }
    set groups [split_loads $loads $clone_span]
    if {[llength $groups] < 2} {
        continue
    }
    # The driver keeps the group nearest to it
    set nearest 0
    set nearest_distance -1
    for {set i 0} {$i < [llength $groups]} {incr i} {
        set distance 0
        foreach load [lindex $groups $i] {
            lassign $load iterm x y
            incr distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        }
        set distance [expr {$distance / [llength [lindex $groups $i]]}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
            set nearest $i
            set nearest_distance $distance
        }
    }
    lassign [$driver_inst getLocation] x y
    for {set i 0} {$i < [llength $groups]} {incr i} {
        set group [lindex $groups $i]
        lassign [group_middle $group] middle_x middle_y
        set far [expr {abs($middle_x - $driver_x) + abs($middle_y - $driver_y) > $far_span}]
        if {$i == $nearest} {
            if {$far} {
                repeat_group $net $group [expr {($driver_x + $middle_x) / 2}] \
                    [expr {($driver_y + $middle_y) / 2}]
            }
            continue
        }
        incr clones
        set clone [odb::dbInst_create $block [$driver_inst getMaster] clkclone_$clones]
        set clone_net [odb::dbNet_create $block clknet_clone_$clones]
        $clone_net setSigType CLOCK
        if {[$net getNonDefaultRule] ne "NULL"} {
            $clone_net setNonDefaultRule [$net getNonDefaultRule]
        }
        [$clone findITerm A] connect $input_net
        [$clone findITerm Y] connect $clone_net
        foreach load [lindex $groups $i] {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $clone_net
        }
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        if {$far} {
            repeat_group $clone_net $group [expr {($driver_x + $middle_x) / 2}] \
                [expr {($driver_y + $middle_y) / 2}]
        }
    }
    incr cloned_nets
    puts "[$net getName]: [llength $loads] loads in [llength $groups] groups, driver [$driver_inst getName]"
}
puts "Wide nets of the upper tree shared with clones: $cloned_nets nets, $clones clones,\
    $::repeaters repeaters for groups over [expr {$far_span / $dbu}] um from their driver"

# Give each clock port a BUFx12 beside its pin, and each load of the port's net a BUFx12 of
# its own: midway to it where it lies over 45 um from the port, beside it where nearer, so
# that every branch gains the same two levels. The core_clk pin lies on the north edge,
# 103 um from the root buffer, and drove it with the SoC's driver (141 ps at SS on estimated
# wires).
foreach port {core_clk ctrl_clk} {
    set net [[$block findBTerm $port] getNet]
    set box [[$block findBTerm $port] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set loads {}
    set widest 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set load [concat $iterm [clock_pin_point $iterm]]
            lappend loads $load
            set widest [expr {max($widest, abs([lindex $load 1] - $port_x) + abs([lindex $load 2] - $port_y))}]
        }
    }
    if {$widest <= $far_span} {
        puts "$port: loads within [expr {$far_span / $dbu}] um of the pin"
        continue
    }
    set first $::repeaters
    repeat_group $net $loads [expr {$port_x + 1000}] [expr {min($port_y, [[$block getCoreArea] yMax] - 3000)}]
    set port_net [[[$block findInst clkrepeat_$::repeaters] findITerm Y] getNet]
    foreach load $loads {
        lassign $load iterm x y
        if {abs($x - $port_x) + abs($y - $port_y) > $far_span} {
            repeat_group $port_net [list $load] [expr {($x + $port_x) / 2}] [expr {($y + $port_y) / 2}]
        } else {
            repeat_group $port_net [list $load] $x $y
        }
    }
    puts "$port: [expr {$::repeaters - $first}] buffers on the port's net, widest load [expr {$widest / $dbu}] um"
}
detailed_placement

# Reorder the scan chains by clock leaf
source $::env(SCAN_REORDER_TCL)

# Time the built tree. The port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)

# The flow leaves scan_en free in the functional clocks so that the shift paths get hold
# repair. Its setup belongs to the shift mode at 250 MHz, where sign-off times it, and at the
# functional period it would only draw buffers onto the enable tree. Time its hold alone.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# Delay the earlier of the two clocks at its root until their mean arrivals at the slow corner
# differ by less than half a buffer. Paths between them are timed in one core period, with the
# SoC's own 20 ps of port skew already in their uncertainty.
set core_mean [mean_clock_arrival core_clk slow]
set ctrl_mean [mean_clock_arrival ctrl_clk slow]
set early [expr {$core_mean < $ctrl_mean ? "core_clk" : "ctrl_clk"}]
set late [expr {$early eq "core_clk" ? "ctrl_clk" : "core_clk"}]
set gap [expr {abs($core_mean - $ctrl_mean)}]
set buffer_delay 24.0
set inserted 0
puts [format "Mean clock arrival, slow corner: %s %.1f ps earlier than %s" $early $gap $late]
while {$gap > $buffer_delay / 2} {
    set count [expr {max(1, int($gap / $buffer_delay))}]
    if {$inserted + $count > 16} {
        error "$early still arrives $gap ps before $late"
    }
    for {set i 0} {$i < $count} {incr i} {
        set root_net [[$block findBTerm $early] getNet]
        lassign [[[lindex [$root_net getITerms] 0] getInst] getLocation] x y
        insert_buffer -net [$root_net getName] -buffer_cell BUFx4_ASAP7_75t_L \
            -buffer_name ${early}_delay_[incr inserted] -location [list \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    estimate_parasitics -placement
    set next_gap [expr {[mean_clock_arrival $late slow] - [mean_clock_arrival $early slow]}]
    set buffer_delay [expr {($gap - $next_gap) / $count}]
    set gap $next_gap
    puts [format "Mean clock arrival, slow corner: %s %.1f ps earlier than %s after %d buffers" \
        $early $gap $late $inserted]
}

report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

# Repair setup and hold at both corners, then legalise
repair_timing_helper

# Repair hold in the shift mode too. Its constraints are read over the flow's and then
# replaced by them again, so that the rest of the flow times the functional clocks.
read_sdc $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
read_sdc $::env(TREE_SDC_FILE)
set_false_path -setup -from [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
