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

# Route the builder's nets and the SRAM feeds at double width and spacing from M4 up. The
# builder's lowest nets each drive up to 15 group buffers across about 40 x 40 um, and an SRAM
# feed runs up to 110 um. Their far pins read up to 86 ps of slew on global routing's estimate
# at SS (trial cts-t12), most of it from M5's resistance.
create_ndr -name clock_wide -spacing {M4:0.048 M5:0.048 M6:0.064 M7:0.064} \
    -width {M4:0.048 M5:0.048 M6:0.064 M7:0.064}
proc widen_tree_nets {} {
    set widened 0
    foreach net [[ord::get_db_block] getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        set name [[$driver getInst] getName]
        if {[regexp {^clk(buf|feed|copy)_} $name] &&
                [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            assign_ndr -ndr clock_wide -net [$net getName]
            incr widened
        }
    }
    return $widened
}

# Clock port at the root of a clock net
proc clock_port_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set input [[$driver getInst] findITerm [expr {[string match ICG* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]]
        set net [$input getNet]
    }
    return ""
}

# Leaf drivers, as {inst input output}
proc leaf_drivers {} {
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend drivers [list $inst CLK GCLK]
        } elseif {[string match clkleaf_* [$inst getName]]} {
            lappend drivers [list $inst A Y]
        }
    }
    return $drivers
}

# Cells from a net up to its clock port
proc tree_depth {net} {
    set depth 0
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        incr depth
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $depth
}

# Give each leaf driver that the builder left a level short of its clock's other leaf drivers
# a BUFx12 of its own beside it. With the builder's own clustering, it hung two of them on an
# upper net of the tree, where they arrived about 40 ps before the rest.
set deepest [dict create]
set depths {}
foreach entry [leaf_drivers] {
    lassign $entry inst input
    set net [[$inst findITerm $input] getNet]
    set clock [clock_port_of $net]
    set depth [tree_depth $net]
    lappend depths [list $inst $input $clock $depth]
    if {![dict exists $deepest $clock] || $depth > [dict get $deepest $clock]} {
        dict set deepest $clock $depth
    }
}
set filled 0
foreach entry $depths {
    lassign $entry inst input clock depth
    if {$depth >= [dict get $deepest $clock]} {
        continue
    }
    incr filled
    set pin [$inst findITerm $input]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] \
        clkbuf_level_$filled]
    set net [odb::dbNet_create $block clknet_level_$filled]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$pin getNet]
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "[$inst getName] on $clock was [expr {[dict get $deepest $clock] - $depth}] level short,\
        given clkbuf_level_$filled"
}
puts "Leaf drivers given a level of their own: $filled"

# Share each of the builder's lowest nets that drives more than six group buffers with a copy
# of its driver beside it, fed from the driver's own input, which takes the half of the loads
# farther from the driver. In route-7 the far pins of such nets read 68.7 ps of slew at SS on
# the routed layout with a BUFx16f driving 11 groups, and 65.1 ps with a BUFx24. The builder's
# dummy loads (clkload*) on such a net do not stop the split, since in route-8 one of them kept
# that net of 11 groups whole, and its far pins read 71.1 ps. With ICGx5 leaves the balance
# below makes more group buffers BUFx16f or BUFx24 (2.3 fF of input against 0.8 for BUFx8), and
# a net of seven groups then read 86.6 ps on the placement estimate (trial cts-t28), where the
# same net read 80.6 ps in cts-t25 and 57.2 ps on route-10's routed layout.
set copies 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" ||
            ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
    }
    set loads [driver_inputs $net]
    set groups 0
    set others 0
    foreach load $loads {
        set name [[[lindex $load 0] getInst] getName]
        if {[string match clkgroup_* $name]} {
            incr groups
        } elseif {![string match clkload* $name]} {
            incr others
        }
    }
    if {$groups <= 6 || $others} {
        continue
    }
    set halves [split_loads $loads [expr {([llength $loads] + 1) / 2}] [expr {1000 * $dbu}]]
    lassign [pin_point $driver] driver_x driver_y
    set far [lindex $halves 1]
    lassign [group_middle [lindex $halves 0]] x0 y0
    lassign [group_middle $far] x1 y1
    if {abs($x0 - $driver_x) + abs($y0 - $driver_y) > abs($x1 - $driver_x) + abs($y1 - $driver_y)} {
        set far [lindex $halves 0]
    }
    set driver_inst [$driver getInst]
    set copy [odb::dbInst_create $block [$driver_inst getMaster] clkcopy_[incr copies]]
    set copy_net [odb::dbNet_create $block clknet_copy_$copies]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver_inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    move_loads $far $copy_net
    lassign [$driver_inst getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
}
puts "Lowest nets of the tree shared with a copy of their driver: $copies"

# Clock each SRAM through two BUFx12, one beside the tree buffer that feeds it and one beside
# its clock pin, from the net four levels above the nearest leaf driver. The SRAM is then clocked
# about two buffer delays ahead of the flops around it. The SRAM inputs need 50 ps of hold, and
# with the SRAMs two levels above the leaf drivers they still took a hold buffer on most inputs
# (lead 30 ps at FF). A single buffer at the pin put up to 105 um of wire on an upper net of the
# tree, whose far pins then read 118 ps of slew on global routing's estimate at SS. The read
# paths keep their hold from the SRAM's 218 ps from clock to output.
set feeders {}
foreach entry [leaf_drivers] {
    lassign $entry inst input
    set net [[$inst findITerm $input] getNet]
    for {set level 0} {$level < 4} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$level == 4} {
        lappend feeders [$driver getInst]
    }
}
set feeders [lsort -unique $feeders]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
# A feed longer than this (um, Manhattan) gets a third BUFx12 midway. In route-9 the feed of
# g_bank[3] spanned 125 um and its far pin read 76.6 ps of slew at SS; that of g_bank[2] spanned
# 111 um and read under 50.3 ps.
set sram_feed_split 115
foreach entry $::sram_clock_pins {
    lassign $entry inst_name clock_net
    set pin [[$block findInst $inst_name] findITerm clk]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set nearest_distance 0
    foreach feeder $feeders {
        set feed [[$feeder findITerm A] getNet]
        if {[clock_port_of $feed] ne $clock_net} {
            continue
        }
        lassign [$feeder getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $feed
            set nearest_distance $distance
            set feed_x $x
            set feed_y $y
        }
    }
    if {$nearest eq ""} {
        error "no tree net of $clock_net for $inst_name"
    }
    set name [string map {\\ {} [ {} ] {} . _} $inst_name]
    set feed_buffer [odb::dbInst_create $block $clock_buffer clkfeed_$name]
    set feed_net [odb::dbNet_create $block clknet_feed_$name]
    set buffer [odb::dbInst_create $block $clock_buffer clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $feed_net setSigType CLOCK
    $net setSigType CLOCK
    [$feed_buffer findITerm A] connect $nearest
    [$feed_buffer findITerm Y] connect $feed_net
    $feed_buffer setLocation $feed_x $feed_y
    $feed_buffer setPlacementStatus PLACED
    set feed_note ""
    if {$nearest_distance > $sram_feed_split * $dbu} {
        set middle [odb::dbInst_create $block $clock_buffer clkfeed_mid_$name]
        set middle_net [odb::dbNet_create $block clknet_feed_mid_$name]
        $middle_net setSigType CLOCK
        [$middle findITerm A] connect $feed_net
        [$middle findITerm Y] connect $middle_net
        $middle setLocation [expr {($feed_x + $pin_x) / 2}] [expr {($feed_y + $pin_y) / 2}]
        $middle setPlacementStatus PLACED
        set feed_net $middle_net
        set feed_note ", with a buffer midway"
    }
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s clk buffered from %s, %.1f um away%s" $inst_name [$nearest getName] \
        [expr {$nearest_distance / double($dbu)}] $feed_note]
}
puts "Tree nets at double width: [widen_tree_nets]"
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

# Give each leaf the smaller clock gate ICGx5 where its flip-flops' clock pins then read at most
# 45 ps of slew at SS on the placement estimate (about 50 ps routed; in route-10 the routed leaf
# pins read 11% over the estimate). ICGx8DC takes 6.2 fF of clock at its input and ICGx5 2.3 fF.
# With ICGx8DC on all 417 large leaves, route-10's clock network drew 5.07 mW on the sustained
# workload against 3.93 mW for route-6's 110 ICGx1, and on the tree step's estimate ICGx5 on
# every leaf took the clock network from 5.13 to 3.56 mW (trial cts-t26), but its widest leaves
# read up to 53 ps there.
proc leaf_gate_slew {gate} {
    set worst 0.0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
set small_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set downsized 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "ICGx8DC_ASAP7_75t_L"} {
        continue
    }
    $inst swapMaster $small_gate
    if {[leaf_gate_slew $inst] <= 45.0} {
        incr downsized
    } else {
        $inst swapMaster $master
        incr kept
    }
}
estimate_parasitics -placement
puts "Leaf gates: $downsized ICGx8DC made ICGx5, $kept kept"

# Balance the two levels above the leaf drivers by size. The builder's nets at these levels
# span a branch each, and their far loads arrived up to 30 ps after the near ones. Each pass
# moves every buffer over 3 ps off its clock's median one step along the ladder below, about
# 5 ps at its load, first on the upper level and then on the lower. A buffer with more than four
# loads stays at BUFx12 or above: in route-7 two builder buffers taken down to BUFx8 gave their
# far pins 69.7 and 80.9 ps of slew at SS.
set ladder {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Leaf driver output arrivals at SS, grouped by the buffer a given number of levels above
proc arrivals_by_driver {levels} {
    set groups [dict create]
    foreach entry [leaf_drivers] {
        lassign $entry inst input output
        set arrival [get_property [get_pins [$inst getName]/$output] arrival_max_rise]
        set net [[$inst findITerm $input] getNet]
        set driver ""
        for {set level 0} {$level < $levels} {incr level} {
            set term [$net getFirstOutput]
            if {$term eq "NULL" || ![string match BUF* [[[$term getInst] getMaster] getName]]} {
                set driver ""
                break
            }
            set driver [$term getInst]
            set net [[$driver findITerm A] getNet]
        }
        if {$driver ne "" && ![string match clktrunk_* [$driver getName]] &&
                ![string match clkpin_* [$driver getName]]} {
            dict lappend groups $driver $arrival
        }
    }
    return $groups
}

foreach levels {2 1} {
    for {set pass 1} {$pass <= 3} {incr pass} {
        set groups [arrivals_by_driver $levels]
        set means [dict create]
        set by_clock [dict create]
        dict for {driver values} $groups {
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            dict set means $driver $mean
            dict lappend by_clock [clock_port_of [[$driver findITerm A] getNet]] $mean
        }
        set medians [dict create]
        dict for {clock values} $by_clock {
            set sorted [lsort -real $values]
            dict set medians $clock [lindex $sorted [expr {[llength $sorted] / 2}]]
        }
        set resized 0
        dict for {driver mean} $means {
            set median [dict get $medians [clock_port_of [[$driver findITerm A] getNet]]]
            set step [lsearch $ladder [[$driver getMaster] getName]]
            if {$step < 0} {
                continue
            }
            if {$mean > $median + 3 && $step < [llength $ladder] - 1} {
                incr step
            } elseif {$mean < $median - 3 && $step > 1} {
                incr step -1
            } elseif {$mean < $median - 3 && $step == 1 &&
                    [llength [[[$driver findITerm Y] getNet] getITerms]] <= 5} {
                incr step -1
            } else {
                continue
            }
            $driver swapMaster [[ord::get_db] findMaster [lindex $ladder $step]]
            incr resized
        }
        dict for {clock values} $by_clock {
            set sorted [lsort -real $values]
            puts [format "Balance, %s, level %d above the leaves, pass %d: %d buffers from %.1f to %.1f\
                ps, median %.1f ps" $clock $levels $pass [llength $sorted] [lindex $sorted 0] \
                [lindex $sorted end] [dict get $medians $clock]]
        }
        puts "Balance, level $levels above the leaves, pass $pass: $resized buffers resized"
        estimate_parasitics -placement
        if {!$resized} {
            break
        }
    }
}

# Delay the earlier of the two clocks at its root until their mean arrivals at the slow corner
# differ by less than 2 ps. Paths between them are timed in one core period, with the SoC's own
# 20 ps of port skew already in their uncertainty. A chain of BUFx4 takes the gap past zero,
# about 24 ps a buffer, and the buffers' sizes then trim it: at the chain's light load BUFx4 is
# the slowest of BUFx2 to BUFx6f, and each of the others takes 4 to 9 ps off (route-9's tree
# database). route-9 stopped the chain within half a buffer and kept 11.0 ps of the gap on the
# estimate (9.5 ps routed), which took the skew among all flip-flops from 36.7 ps in core_clk
# alone to 50.7 ps.
set core_mean [mean_clock_arrival core_clk slow]
set ctrl_mean [mean_clock_arrival ctrl_clk slow]
set early [expr {$core_mean < $ctrl_mean ? "core_clk" : "ctrl_clk"}]
set late [expr {$early eq "core_clk" ? "ctrl_clk" : "core_clk"}]
set gap [expr {abs($core_mean - $ctrl_mean)}]
set buffer_delay 24.0
set inserted 0
proc gap_text {early late gap} {
    set side [expr {$gap < 0 ? "after" : "before"}]
    return [format "Mean clock arrival, slow corner: %s %.1f ps %s %s" $early [expr {abs($gap)}] \
        $side $late]
}
puts [gap_text $early $late $gap]
while {$gap > 2.0} {
    set count [expr {max(1, round($gap / $buffer_delay))}]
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
    puts "[gap_text $early $late $gap] after $inserted buffers"
}

# insert_buffer appends a number of its own to each name.
set delay_buffers {}
foreach inst [$block getInsts] {
    if {[string match ${early}_delay_* [$inst getName]]} {
        lappend delay_buffers $inst
    }
}
if {[llength $delay_buffers] != $inserted} {
    error "found [llength $delay_buffers] delay buffers on $early, not $inserted"
}
set trim_masters {}
foreach name {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f} {
    lappend trim_masters [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
}
set late_mean [mean_clock_arrival $late slow]
for {set round 0} {$round < 12 && abs($gap) > 2.0} {incr round} {
    set best ""
    set best_gap $gap
    foreach inst $delay_buffers {
        set master [$inst getMaster]
        foreach candidate $trim_masters {
            if {$candidate eq $master} {
                continue
            }
            $inst swapMaster $candidate
            set trial [expr {$late_mean - [mean_clock_arrival $early slow]}]
            if {abs($trial) < abs($best_gap)} {
                set best [list $inst $candidate]
                set best_gap $trial
            }
        }
        $inst swapMaster $master
    }
    if {$best eq "" || abs($gap) - abs($best_gap) < 0.5} {
        break
    }
    lassign $best inst candidate
    $inst swapMaster $candidate
    estimate_parasitics -placement
    set gap [expr {$late_mean - [mean_clock_arrival $early slow]}]
    puts "[gap_text $early $late $gap] with [$inst getName] as [$candidate getName]"
}
estimate_parasitics -placement

report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

# Repair setup at both corners, then hold with the delay cells HB1xp67 to HB4xp67 allowed.
# The platform's list bars every cell named *xp*, and one of them gives the delay of two or
# three BUFx2.
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L \
    HB4xp67_ASAP7_75t_L}]
repair_timing_helper -setup
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

# Repair hold in the shift mode too, with the delay cells barred again. The shift constraints
# time no functional setup, and an HB4xp67 that this repair put on core_rst_n took 21 ps from
# its setup at SS. The shift constraints are read over the flow's and then replaced by them
# again, so that the rest of the flow times the functional clocks.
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
