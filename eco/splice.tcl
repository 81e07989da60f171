# Patch wire splice

set here [file dirname [info script]]
source [file join $here wire_ops.tcl]
set work $::env(WORK_DIR)
set output $::env(OUTPUT_PREFIX)

read_db $::env(EDITED_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set nets [patch_nets $block [read_patch_list $::env(PATCH_LIST)]]

# Write input DEF
if {![file exists $work/input.def]} {
    write_def $work/input.def
    puts "Splice: input written to $work/input.def"
}

# Read routed wires
set file [open $work/patch_wires.tcl]
set routed [dict create]
foreach line [split [read $file] \n] {
    if {$line ne ""} {
        dict set routed {*}$line
    }
}
close $file
if {[dict size $routed] != [llength $nets]} {
    error "Splice: [dict size $routed] routed wires for [llength $nets] patch nets"
}

# Replace patch wires and guides
foreach net $nets {
    set name [$net getName]
    if {![dict exists $routed $name]} {
        error "Splice: no routed wire for $name"
    }
    encode_wire $net [dict get $routed $name]
    $net clearGuides
}

# Verify the splice
foreach net $nets {
    if {[wire_operations $net] ne [dict get $routed [$net getName]]} {
        error "Splice: the wire of [$net getName] differs from the routed one"
    }
}
puts "Splice: wires of [llength $nets] patch nets replaced"

# Check antennas
set antennas [check_antennas -report_file $work/antennas.rpt]
puts "Splice: check_antennas finds $antennas violations"
if {$antennas != 0} {
    error "Splice: $antennas antenna violations, see $work/antennas.rpt"
}

# Count vias and cells
set vias [dict create]
set decoder $::wire_decoder
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$op == $::odb::dbWireDecoder_TECH_VIA} {
                dict incr vias [[$decoder getTechVia] getName]
            } elseif {$op == $::odb::dbWireDecoder_VIA} {
                dict incr vias [[$decoder getVia] getName]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                dict incr vias [$via getName]
            }
        }
    }
}
set file [open $work/census.txt w]
dict for {name count} $vias {
    puts $file "via $name $count"
}
puts $file "cells [llength [$block getInsts]]"
close $file

# Write results
write_db $output.odb
write_def $output.def
puts "Splice: wrote $output.odb and $output.def"

# Cover the new wires with windows of at most 10 um, since the rule check's memory grows
# with its area (3.2 GB for 20 um by 20 um)
set tile [expr {10 * $dbu}]
set windows [dict create]
foreach net $nets {
    foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape - via x y
            set box [$via getBBox]
            set bounds [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        } else {
            set bounds [lrange $shape 2 5]
        }
        lassign $bounds x1 y1 x2 y2
        for {set column [expr {$x1 / $tile}]} {$column <= $x2 / $tile} {incr column} {
            for {set row [expr {$y1 / $tile}]} {$row <= $y2 / $tile} {incr row} {
                set clipped [list [expr {max($x1, $column * $tile)}] [expr {max($y1, $row * $tile)}] \
                    [expr {min($x2, ($column + 1) * $tile)}] [expr {min($y2, ($row + 1) * $tile)}]]
                if {[dict exists $windows [list $column $row]]} {
                    lassign [dict get $windows [list $column $row]] wx1 wy1 wx2 wy2
                    lassign $clipped cx1 cy1 cx2 cy2
                    set clipped [list [expr {min($wx1, $cx1)}] [expr {min($wy1, $cy1)}] \
                        [expr {max($wx2, $cx2)}] [expr {max($wy2, $cy2)}]]
                }
                dict set windows [list $column $row] $clipped
            }
        }
    }
}

# Check one database in windows
proc check_rules {odb windows tag} {
    set file [open $::work/windows_$tag.txt w]
    puts $file $windows
    close $file
    set ::env(RULE_ODB) $odb
    set ::env(RULE_WINDOWS) $::work/windows_$tag.txt
    set ::env(RULE_REPORTS) $::work/rules_$tag
    set ::env(RULE_MARKERS) $::work/markers_$tag.txt
    exec openroad -exit -no_init -no_splash -threads $::env(THREADS) \
        [file join $::here check_rules.tcl] > $::work/rules_$tag.log 2>@1
    set file [open $::work/markers_$tag.txt]
    set markers [lsearch -all -inline -not [split [read $file] \n] {}]
    close $file
    return $markers
}

# Check the rules around the new wires with every net regular. The router skips some rules
# against the special wires that held the other nets (corner spacing), so this check is the
# one that counts.
set after [check_rules $output.odb $windows after]
set patch_names [dict create]
foreach net $nets {
    dict set patch_names [string map {\\ {}} [$net getName]] 1
}
set suspects [dict create]
foreach marker $after {
    set on_patch 0
    foreach source [split [lindex $marker 2]] {
        if {[string match net:* $source]
                && [dict exists $patch_names [string map {\\ {}} [string range $source 4 end]]]} {
            set on_patch 1
        }
    }
    if {!$on_patch} {
        dict set suspects [lindex $marker 0] [dict get $windows [lindex $marker 0]]
    }
}

# Check the input in the windows whose markers name no patch net. The checker's findings
# depend on the window, and an end-of-line keep-out names only the net that owns the line
# end, so a marker counts as old only if the same window of the input shows it.
set before {}
if {[dict size $suspects]} {
    set before [check_rules $::env(EDITED_ODB) $suspects before]
}
set found {}
foreach marker $after {
    if {[lsearch -exact $before $marker] >= 0} {
        puts "  existing: $marker"
    } else {
        puts "  new: $marker"
        lappend found $marker
    }
}
puts "Splice: [dict size $windows] windows checked, [llength $found] new markers,\
    [expr {[llength $after] - [llength $found]}] there before"

# Name the held nets of the new markers, which the next round releases
set named {}
foreach marker $found {
    foreach source [split [lindex $marker 2]] {
        if {[string match net:* $source]
                && ![dict exists $patch_names [string map {\\ {}} [string range $source 4 end]]]} {
            lappend named [string range $source 4 end]
        }
    }
}
set file [open $work/splice_nets.txt w]
puts -nonewline $file [join [lsort -unique $named] \n]
close $file

# Hand new markers to routing
set file [open $work/new_markers.txt w]
foreach marker $found {
    lassign [lrange $marker 3 end] layer x1 y1 x2 y2
    # Widen a marker of no width, so that it bars something
    if {$x1 == $x2} {
        incr x1 -1
        incr x2
    }
    if {$y1 == $y2} {
        incr y1 -1
        incr y2
    }
    puts $file [list $layer $x1 $y1 $x2 $y2]
}
close $file
if {[llength $found]} {
    puts "Splice: markers handed back to routing in $work/new_markers.txt"
}
