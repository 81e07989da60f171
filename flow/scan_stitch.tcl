# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Trace a clock net back through clock gates and buffers to its port
set ::clock_port_of_net [dict create]
proc clock_port {net} {
    set name [$net getName]
    if {[dict exists $::clock_port_of_net $name]} {
        return [dict get $::clock_port_of_net $name]
    }

    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        set port [[lindex $bterms 0] getName]
    } else {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net $name has no driver"
        }
        set master [[$driver getMaster] getName]
        switch -glob $master {
            ICG* { set input CLK }
            BUF* - HB* { set input A }
            default { error "clock net $name is driven by [$driver getName] ($master)" }
        }
        set port [clock_port [[$driver findITerm $input] getNet]]
    }
    dict set ::clock_port_of_net $name $port
    return $port
}

# Sort the scan flops by clock port
set flops [dict create core_clk {} ctrl_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "[$inst getName] has no clock"
    }
    set port [clock_port $clock_net]
    if {![dict exists $flops $port]} {
        error "[$inst getName] is clocked from $port"
    }
    set box [$inst getBBox]
    dict lappend flops $port [list $inst \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach port {core_clk ctrl_clk} {
    puts "Scan stitch: [llength [dict get $flops $port]] flops on $port"
}

# Order a group of flops from a start point, each time to the nearest flop left
proc nearest_order {group x y} {
    set ordered {}
    while {[llength $group]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach flop $group {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $group $best]
        set group [lreplace $group $best $best]
        lappend ordered $flop
        lassign $flop - x y
    }
    return $ordered
}

# Return the middle of a port's pin
proc pin_middle {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split the core_clk flops by x into seven strips of equal count, one a chain, and give
# every ctrl_clk flop to chain 7
set core_flops [lsort -integer -index 1 [dict get $flops core_clk]]
set count [llength $core_flops]
set groups {}
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $count / 7}]
    set last [expr {($chain + 1) * $count / 7 - 1}]
    lappend groups [lrange $core_flops $first $last]
}
lappend groups [dict get $flops ctrl_clk]

# Connect each chain from its scan_in port to its scan_out port and list it
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain order instance"
set total_length 0.0
foreach chain {0 1 2 3 4 5 6 7} group $groups {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    if {[llength $group] == 0} {
        error "scan chain $chain has no flops"
    }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    lassign [pin_middle $scan_in] last_x last_y
    set length 0
    set order 0
    foreach flop [nearest_order $group $last_x $last_y] {
        lassign $flop inst x y
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
        incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
        puts $chain_file "$chain $order [$inst getName]"
        incr order
    }
    lassign [pin_middle $scan_out] x y
    incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]

    # Move scan_out from its tie cell to the last flop, and remove the tie cell once it
    # drives nothing else
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        set ties {}
        set loads [llength [$tied getBTerms]]
        foreach iterm [$tied getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
                continue
            }
            set tie [$iterm getInst]
            if {![string match TIE* [[$tie getMaster] getName]]} {
                error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
            }
            lappend ties $tie
        }
        if {$loads == 0} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $previous

    set length [expr {$length / double($dbu)}]
    set total_length [expr {$total_length + $length}]
    puts [format "Scan stitch: chain %d, %d flops, %.0f um" $chain $order $length]
}
close $chain_file
puts [format "Scan stitch: %.0f um of scan wiring between pin and cell centres" $total_length]

# Buffer every scan port. The flow buffered the ports before the chains existed, so each
# scan_in and scan_out still meets a flop directly.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach chain {0 1 2 3 4 5 6 7} {
    foreach direction {in out} {
        set bterm [$block findBTerm "scan_${direction}\[$chain\]"]
        set port_net [$bterm getNet]
        set buffer [odb::dbInst_create $block $port_buffer scan_${direction}_${chain}_buffer]
        set inner_net [odb::dbNet_create $block scan_${direction}_${chain}_inner]
        if {$direction eq "in"} {
            foreach iterm [$port_net getITerms] {
                $iterm disconnect
                $iterm connect $inner_net
            }
            [$buffer findITerm A] connect $port_net
            [$buffer findITerm Y] connect $inner_net
        } else {
            $bterm disconnect
            $bterm connect $inner_net
            [$buffer findITerm A] connect $port_net
            [$buffer findITerm Y] connect $inner_net
        }
        set core [$block getCoreArea]
        lassign [pin_middle $bterm] x y
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}
puts "Scan stitch: buffered 16 scan ports"
