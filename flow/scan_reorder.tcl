# Scan chain reorder by clock leaf

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Trace each chain as stitched, from its scan_in buffer through the scan flops to its
# scan_out buffer
proc scan_load {net end {depth 0}} {
    set loads {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$inst eq $end} {
            lappend loads end
        } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $inst
        } elseif {[string match BUF* $master]} {
            lappend buffers $inst
        }
    }

    # Look behind the buffers that repair put on a flop's output
    if {[llength $loads] == 0 && $depth < 16} {
        foreach buffer $buffers {
            set inst [scan_load [[$buffer findITerm Y] getNet] $end [expr {$depth + 1}]]
            if {$inst ne ""} {
                lappend loads $inst
            }
        }
    }
    if {[llength $loads] > 1} {
        error "net [$net getName] leads to [llength $loads] scan inputs"
    }
    return [lindex $loads 0]
}
set chains [dict create]
foreach chain {0 1 2 3 4 5 6 7} {
    set input_buffer [$block findInst scan_in_${chain}_buffer]
    set output_buffer [$block findInst scan_out_${chain}_buffer]
    if {$input_buffer eq "NULL" || $output_buffer eq "NULL"} {
        error "chain $chain has no port buffers"
    }
    set net [[$input_buffer findITerm Y] getNet]
    set flops {}
    while {[set inst [scan_load $net $output_buffer]] ne "end"} {
        if {$inst eq ""} {
            error "chain $chain stops at net [$net getName]"
        }
        lappend flops $inst
        if {[llength $flops] > 10000} {
            error "chain $chain does not reach its scan_out buffer"
        }
        set net [[$inst findITerm QN] getNet]
    }
    dict set chains $chain $flops
}
# Leave out the spare flops, which sit on no chain
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
set chained [llength [concat {*}[dict values $chains]]]
if {$chained != $scan_flops} {
    error "the chains hold $chained of $scan_flops scan flops"
}

# Return a cell's centre
proc cell_middle {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops from a start point, staying on one clock leaf until it is used up and then
# moving to the nearest flop of any leaf. A shift path is a flop's output straight into its
# neighbour's scan input, so any skew between the two clock pins goes unopposed into its hold
# check. The leaves are known only once the tree is built, which is why this runs after it.
proc leaf_order {flops x y} {
    set remaining {}
    foreach inst $flops {
        lassign [cell_middle $inst] flop_x flop_y
        lappend remaining [list $inst [[[$inst findITerm CLK] getNet] getName] $flop_x $flop_y]
    }
    set ordered {}
    set leaf ""
    while {[llength $remaining]} {
        set best -1
        set best_distance Inf
        set best_same -1
        set best_same_distance Inf
        set index 0
        foreach flop $remaining {
            lassign $flop - flop_leaf flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            if {$flop_leaf eq $leaf && $distance < $best_same_distance} {
                set best_same $index
                set best_same_distance $distance
            }
            incr index
        }
        if {$best_same >= 0} {
            set best $best_same
        }
        lassign [lindex $remaining $best] inst leaf x y
        set remaining [lreplace $remaining $best $best]
        lappend ordered $inst
    }
    return $ordered
}

# Count the shift paths whose two flops sit on different leaves
proc leaf_changes {flops} {
    set changes 0
    set previous ""
    foreach inst $flops {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
            incr changes
        }
        set previous $leaf
    }
    return $changes
}

# Reconnect each chain in its new order and rewrite the chain list
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain order instance"
set changes_before 0
set changes_after 0
dict for {chain flops} $chains {
    set input_buffer [$block findInst scan_in_${chain}_buffer]
    set output_buffer [$block findInst scan_out_${chain}_buffer]
    set scan_in_net [[$input_buffer findITerm Y] getNet]

    lassign [cell_middle $input_buffer] x y
    set ordered [leaf_order $flops $x $y]
    incr changes_before [leaf_changes $flops]
    incr changes_after [leaf_changes $ordered]

    set previous $scan_in_net
    set order 0
    foreach inst $ordered {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $chain_file "$chain $order [$inst getName]"
        incr order
    }
    set output_input [$output_buffer findITerm A]
    $output_input disconnect
    $output_input connect $previous
    puts "Scan reorder: chain $chain, $order flops, [leaf_changes $flops] leaf changes before,\
        [leaf_changes $ordered] after"
}
close $chain_file

# Remove the buffers that drove only the old scan connections
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set found 1
        }
    }
}
puts "Scan reorder: removed $removed buffers left without a load"
puts "Scan reorder: $changes_before leaf changes along the chains before, $changes_after after"
