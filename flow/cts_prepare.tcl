# Clock tree preparation

# Estimate clock wires on M5, the layer that the tree is routed on, rather than at the
# platform's average of 51 ohm/um
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Take the SRAM clock pins off the tree. The builder would put the ten macros on a tree of
# their own, clocked well ahead of the flops, which leaves their inputs a large hold miss.
# They go back on the tree once it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "[$inst getName] has no connected clk pin"
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off the tree"

# Middle of a pin
proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of {iterm x y} loads in two along the longer side of their box, until each
# group has at most the given number of loads and spans at most the given half-perimeter
proc split_loads {loads size span} {
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 1]
        lappend ys [lindex $load 2]
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] < 2 || ([llength $loads] <= $size && $dx + $dy <= $span)} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_loads [lrange $sorted $half end] $size $span]]
}

# Middle of a group of {iterm x y} loads
proc group_middle {group} {
    set sum_x 0
    set sum_y 0
    foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
    }
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# Merge each group of fewer than 8 flops into the nearest other group, where the two hold at
# most 32. The split leaves single flops where registers lie scattered, and a gate drives a
# leaf of one or two flops 18 ps faster than a full one.
proc merge_small {groups} {
    set merged 1
    while {$merged} {
        set merged 0
        set count [llength $groups]
        for {set i 0} {$i < $count && !$merged} {incr i} {
            set group [lindex $groups $i]
            if {[llength $group] >= 8} {
                continue
            }
            lassign [group_middle $group] x y
            set best -1
            set best_distance 0
            for {set j 0} {$j < $count} {incr j} {
                set other [lindex $groups $j]
                if {$j == $i || [llength $group] + [llength $other] > 32} {
                    continue
                }
                lassign [group_middle $other] other_x other_y
                set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$best < 0 || $distance < $best_distance} {
                    set best $j
                    set best_distance $distance
                }
            }
            if {$best >= 0} {
                set joined [concat [lindex $groups $best] $group]
                set groups [lreplace $groups $best $best $joined]
                set groups [lreplace $groups $i $i]
                set merged 1
            }
        }
    }
    return $groups
}

# Place a cell centred on a point
proc place_at {inst point} {
    set master [$inst getMaster]
    lassign $point x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Move loads onto a new clock net
proc move_loads {group net} {
    foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# Flip-flop clock pins on a net, as {iterm x y}
proc flop_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend loads [concat $iterm [pin_point $iterm]]
        }
    }
    return $loads
}

# Driver of a leaf. ICGx8DC drives a full leaf (about 11 fF of pins and 6 fF of wire) in
# 31 ps at SS, where ICGx5 takes 45 ps with a 50 ps slew. A leaf of at most six flops gets the
# smaller gate or buffer, which at its load is about as slow as the large one at a full leaf.
proc leaf_master {kind flops} {
    if {$kind eq "gate"} {
        set name [expr {$flops <= 6 ? "ICGx5_ASAP7_75t_L" : "ICGx8DC_ASAP7_75t_L"}]
    } else {
        set name [expr {$flops <= 6 ? "BUFx8_ASAP7_75t_L" : "BUFx16f_ASAP7_75t_L"}]
    }
    return [[ord::get_db] findMaster $name]
}
# Gate every leaf. Each clock gate's registers are split by place into groups of at most
# 24 flops within 30 um, and each group gets a gate of its own at its middle. The original
# gate takes the group nearest to it, and a copy with the same enables takes each other group.
# Every flop is then exactly one leaf driver below the tree that the builder balances, and the
# builder has no gated subtrees to balance against one another.
set leaf_size 24
set leaf_span [expr {30 * $dbu}]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set copies 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads [flop_loads $gated_net]
    if {[llength $loads] != [llength [$gated_net getITerms]] - 1} {
        error "clock gate [$gate getName] drives cells other than flip-flops"
    }
    set groups [merge_small [split_loads $loads $leaf_size $leaf_span]]

    # Keep the group nearest to the original gate on its own net
    lassign [pin_point [$gate findITerm GCLK]] gate_x gate_y
    set nearest 0
    set nearest_distance -1
    for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [group_middle [lindex $groups $i]] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
            set nearest $i
            set nearest_distance $distance
        }
    }
    $gate swapMaster [leaf_master gate [llength [lindex $groups $nearest]]]
    place_at $gate [group_middle [lindex $groups $nearest]]

    # Copy the gate for every other group
    set number 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
        if {$i == $nearest} {
            continue
        }
        incr number
        incr copies
        set group [lindex $groups $i]
        set copy [odb::dbInst_create $block [leaf_master gate [llength $group]] \
            "[$gate getName]_leaf_$number"]
        set net [odb::dbNet_create $block "[$gated_net getName]_leaf_$number"]
        $net setSigType CLOCK
        foreach terminal {CLK ENA SE} {
            [$copy findITerm $terminal] connect [[$gate findITerm $terminal] getNet]
        }
        [$copy findITerm GCLK] connect $net
        move_loads $group $net
        place_at $copy [group_middle $group]
    }
}
puts "Clock gates: [llength $gates] gates, $copies copies, leaves of at most $leaf_size flops"

# Give the ungated flops leaves of the same size, each behind a BUFx16f (BUFx8 for a small
# leaf), whose delay at the leaf's load is within a few ps of the gate's
foreach port {core_clk ctrl_clk} {
    set port_net [[$block findBTerm $port] getNet]
    set groups [merge_small [split_loads [flop_loads $port_net] $leaf_size $leaf_span]]
    set number 0
    foreach group $groups {
        if {![llength $group]} {
            continue
        }
        incr number
        set buffer [odb::dbInst_create $block [leaf_master buffer [llength $group]] \
            clkleaf_${port}_$number]
        set net [odb::dbNet_create $block clknet_ungated_${port}_$number]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        move_loads $group $net
        place_at $buffer [group_middle $group]
    }
    puts "$port: $number leaves of ungated flops"
}

# Inputs on a net, as {iterm x y}
proc driver_inputs {net} {
    set inputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs [concat $iterm [pin_point $iterm]]
        }
    }
    return $inputs
}
# Group the leaf drivers of each clock by place, at most four within 30 um, each group behind
# a BUFx12 at its middle. Four gate inputs and their wire are about 30 fF. The builder leaves a
# clock of under a few hundred sinks unclustered, and ctrl_clk's lowest nets then drove up to
# 15 gates each, 46 ps apart.
foreach port {core_clk ctrl_clk} {
    set port_net [[$block findBTerm $port] getNet]
    set number 0
    foreach group [split_loads [driver_inputs $port_net] 4 $leaf_span] {
        incr number
        set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] \
            clkgroup_${port}_$number]
        set net [odb::dbNet_create $block clknet_group_${port}_$number]
        $net setSigType CLOCK
        move_loads $group $net
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        place_at $buffer [group_middle $group]
    }
    puts "$port: $number groups of leaf drivers"
}

# Start each clock with a trunk of two BUFx12: one beside the pin, which takes the tree off
# the SoC's driver, and one midway to the middle of the clock's leaves. The core_clk pin lies
# on the north edge, about 100 um from that middle, and a BUFx12 driving the whole distance
# gives 58 ps of slew at SS. The builder then builds from the second buffer's net alone, and
# leaves the gated nets below the leaf drivers as they are.
set core_top [[$block getCoreArea] yMax]
foreach port {core_clk ctrl_clk} {
    set port_net [[$block findBTerm $port] getNet]
    lassign [pin_point [$block findBTerm $port]] pin_x pin_y
    set pin_y [expr {min($pin_y, $core_top - 3 * $dbu)}]
    set loads {}
    foreach iterm [$port_net getITerms] {
        lappend loads [concat $iterm [pin_point $iterm]]
    }
    lassign [group_middle $loads] middle_x middle_y
    set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
    set pin_buffer [odb::dbInst_create $block $buffer_master clkpin_$port]
    set pin_net [odb::dbNet_create $block clknet_pin_$port]
    set trunk_buffer [odb::dbInst_create $block $buffer_master clktrunk_$port]
    set trunk_net [odb::dbNet_create $block clknet_trunk_$port]
    $pin_net setSigType CLOCK
    $trunk_net setSigType CLOCK
    move_loads $loads $trunk_net
    [$pin_buffer findITerm A] connect $port_net
    [$pin_buffer findITerm Y] connect $pin_net
    [$trunk_buffer findITerm A] connect $pin_net
    [$trunk_buffer findITerm Y] connect $trunk_net
    place_at $pin_buffer [list $pin_x $pin_y]
    place_at $trunk_buffer [list [expr {($pin_x + $middle_x) / 2}] [expr {($pin_y + $middle_y) / 2}]]
}

# Legalise, and buffer the enables, which now reach every copy of their gate
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

# Hold the trunk buffers in place. The builder otherwise moves the driver of the net that it
# builds to the root of its tree.
foreach port {core_clk ctrl_clk} {
    [$block findInst clkpin_$port] setPlacementStatus FIRM
    [$block findInst clktrunk_$port] setPlacementStatus FIRM
}
