# Spare cell check

set reach_um 20.0

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

set failures 0
proc miss {message} {
    puts "  FAIL  $message"
    incr ::failures
}

if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
    fail "set ODB to the database to check"
}
if {![file readable $::env(ODB)]} {
    fail "cannot read $::env(ODB)"
}
set folder [file dirname $::env(ODB)]
set list_path [expr {[info exists ::env(SPARES)] ? $::env(SPARES) : "$folder/spares.tsv"}]
set chain_path [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "$folder/scan_chains.txt"}]
foreach path [list $list_path $chain_path] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# Read the spares that a change has put to use. Their inputs and outputs carry logic, and their
# flip-flops are on the chains.
set used [dict create]
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
    set source [open $::env(USED_SPARES)]
    while {[gets $source line] >= 0} {
        if {![string match #* $line] && [string trim $line] ne ""} {
            dict set used [lindex [split $line \t] 0] 1
        }
    }
    close $source
    puts "Spares in use: [dict size $used], from [file tail $::env(USED_SPARES)]"
    if {[dict size $used] == 0} {
        fail "$::env(USED_SPARES) lists no spare"
    }
}

# Read the typical corner, at which the sign-off reports power
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
puts "Reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the list written after detailed placement
set listed [dict create]
set source [open $list_path]
set line_number 0
while {[gets $source line] >= 0} {
    incr line_number
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 5 || ![string is integer [lindex $fields 2]]
            || ![string is integer [lindex $fields 3]]} {
        fail "$list_path line $line_number cannot be read: $line"
    }
    dict set listed [lindex $fields 0] [lrange $fields 1 end]
}
close $source
puts "Spares listed: [dict size $listed] in [file tail $list_path]"
if {[dict size $listed] == 0} {
    fail "$list_path lists no spare cell"
}

# Compare each spare with its place after detailed placement
set groups [dict create]
set masters [dict create]
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    }
}
foreach inst $spares {
    set name [$inst getName]
    if {![dict exists $listed $name]} {
        miss "$name is a spare that the list lacks"
        continue
    }
    lassign [dict get $listed $name] master x y orient
    lassign [$inst getLocation] now_x now_y
    set now [list [[$inst getMaster] getName] $now_x $now_y [$inst getOrient]]
    if {$now ne [list $master $x $y $orient]} {
        miss "$name is now $now, listed as [list $master $x $y $orient]"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        miss "$name is [$inst getPlacementStatus], not FIRM"
    }
    set flop [string match SDFH* [[$inst getMaster] getName]]
    if {!$flop && ![$inst isDoNotTouch]} {
        miss "$name is not dont_touch"
    }
    dict unset listed $name
    dict incr masters [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]
    regexp {^(spare_g\d+)_} $name -> group
    set box [$inst getBBox]
    if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] x0 y0 x1 y1
        dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
dict for {name fields} $listed {
    miss "$name is listed but missing from the database"
}
puts "Spares in the database: [llength $spares] in [dict size $groups] groups"
puts "By cell: [join [lmap {cell count} [dict get $masters] {string cat "$cell $count"}] {, }]"

# Check the ties, the flip-flops' clocks and the open outputs. A spare in use must have no
# input left on a tie net and no open output.
set tied 0
set clocked 0
set in_use 0
foreach inst $spares {
    set name [$inst getName]
    if {[dict exists $used $name]} {
        incr in_use
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                miss "$name/[$mterm getName] is in use but unconnected"
            } elseif {[$mterm getIoType] eq "INPUT" && [string match spare_*_tie_* [$net getName]]} {
                miss "$name/[$mterm getName] is in use but still tied"
            } elseif {[$mterm getIoType] eq "OUTPUT" && [llength [$net getITerms]] < 2} {
                miss "$name/[$mterm getName] is in use but drives nothing"
            }
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$mterm getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} {
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                miss "$name/CLK is on no clock net"
            } else {
                incr clocked
            }
        } elseif {[$mterm getIoType] eq "INPUT"} {
            if {$net eq "NULL"} {
                miss "$name/[$mterm getName] is unconnected"
                continue
            }
            set drivers {}
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers [[[$other getInst] getMaster] getName]
                }
            }
            if {[llength $drivers] != 1 || ![string match TIELO* [lindex $drivers 0]]
                    || [llength [$net getBTerms]]} {
                miss "$name/[$mterm getName] is on [$net getName], driven by [list $drivers]"
            } else {
                incr tied
            }
        } elseif {[string match TIE* [[$inst getMaster] getName]]} {
            foreach other [$net getITerms] {
                if {![string match spare_* [[$other getInst] getName]]} {
                    miss "tie net [$net getName] reaches [[$other getInst] getName]"
                }
            }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            miss "$name/[$mterm getName] drives [$net getName]"
        }
    }
}
puts "Spare inputs tied low: $tied, spare flip-flops on a clock net: $clocked, spares in use: $in_use"
if {$in_use != [dict size $used]} {
    miss "[dict size $used] spares are listed in use and $in_use of them are in the database"
}

# Check that no chain holds a spare that is not in use, and that every flip-flop in use is on one
set source [open $chain_path]
set chained 0
set used_chained 0
while {[gets $source line] >= 0} {
    if {[regexp {\m(spare_\S+)} $line -> spare]} {
        if {[dict exists $used $spare]} {
            incr used_chained
        } else {
            miss "the scan chains hold a spare: $line"
        }
    }
    incr chained
}
close $source
set used_flops [llength [lsearch -all [lmap inst $spares {expr {[dict exists $used [$inst getName]] \
    && [string match SDFH* [[$inst getMaster] getName]]}}] 1]]
puts "Scan chain lines read: $chained, spare flip-flops among them: $used_chained of $used_flops in use"
if {$chained == 0} {
    fail "$chain_path is empty"
}
if {$used_chained != $used_flops} {
    miss "$used_flops spare flip-flops are in use and $used_chained of them are on the chains"
}

# Measure each standard cell's distance from the nearest group
set cells 0
set worst 0.0
set worst_name ""
set far 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
            || [string match spare_* [$inst getName]]} {
        continue
    }
    incr cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest ""
    dict for {group box} $groups {
        lassign $box x0 y0 x1 y1
        set distance [expr {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1))}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    set nearest [expr {$nearest / $dbu}]
    if {$nearest > $worst} {
        set worst $nearest
        set worst_name [$inst getName]
    }
    if {$nearest > $reach_um} {
        incr far
    }
}
puts [format "Standard cells: %d, farthest from a group %.2f um (%s)" $cells $worst $worst_name]
if {$far} {
    miss "$far standard cells lie over $reach_um um from a spare group"
}
puts [format "Spare share: %.2f%% of %d placed cells" \
    [expr {100.0 * [llength $spares] / ($cells + [llength $spares])}] [expr {$cells + [llength $spares]}]]

# Report the spares' power at TT. Every input but the flip-flops' clock is tied, so the gates
# draw leakage alone, and their internal column would only show the timer's default activity
# on the tie nets. The flip-flops' internal power is their clock pins', counted at the full
# clock rate as if every leaf gate were open.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
sta::redirect_string_begin
report_power -instances [get_cells spare_*] -digits 9
set report [sta::redirect_string_end]
set leakage_total 0.0
set ties 0.0
set clock_power 0.0
set read 0
foreach line [split $report \n] {
    if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(spare_\S+)\s*$} \
            $line -> internal switching leakage power name]} {
        set leakage_total [expr {$leakage_total + $leakage}]
        if {[string match *_tie $name]} {
            set ties [expr {$ties + $leakage}]
        }
        if {[string match *_flop* $name]} {
            set clock_power [expr {$clock_power + $internal}]
        }
        incr read
    }
}
if {$read != [llength $spares]} {
    fail "power read for $read of [llength $spares] spares"
}
puts [format "Spare leakage at TT: %.4f uW, of which the tie cells %.6f uW" \
    [expr {$leakage_total * 1e6}] [expr {$ties * 1e6}]]
puts [format "Spare flip-flops' clock power at TT, every leaf gate open: %.4f mW" \
    [expr {$clock_power * 1e3}]]

if {$failures} {
    puts "check_spares: $failures checks FAILED"
    exit 1
}
puts "check_spares: passed"
