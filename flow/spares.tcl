# Spare cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Fix the spares once detailed placement has legalized them. The flow sources this script
# before detailed placement, where it adds the groups, and again after it, where it finds
# them placed, sets them FIRM and writes their list.
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    }
}
if {[llength $spares]} {
    set list_file [open $::env(RESULTS_DIR)/spares.tsv w]
    puts $list_file "# spare cells written by flow/spares.tcl after detailed placement"
    puts $list_file "# instance\tmaster\tx_dbu\ty_dbu\torientation"
    foreach inst $spares {
        $inst setPlacementStatus FIRM
        lassign [$inst getLocation] x y
        puts $list_file [join [list [$inst getName] [[$inst getMaster] getName] $x $y \
            [$inst getOrient]] \t]
    }
    close $list_file
    puts "Spares: [llength $spares] cells set FIRM and listed in spares.tsv"
    return
}

# One group holds what a late change of a register bit, a status flag, a clock gate's enable
# or a control term needs: two scan flip-flops and nine gates, tied low by one TIELO. The
# flip-flops take the clock of the nearest working flip-flop instead of the tie, because
# sign-off requires every register to be clocked in some mode. They then also sit on a leaf
# of the tree, where a change can use them without new clock wiring.
set group_cells {
    flop0 SDFHx1    flop1 SDFHx1
    nand  NAND2x1   nor   NOR2x1   and   AND2x2
    aoi   AOI22x1   oai   OAI22x1  ao    AO22x1   xor  XOR2x1
    inv   INVx2     buf   BUFx2
}
set flavour _ASAP7_75t_L
set tie_master [[ord::get_db] findMaster TIELOx1$flavour]

# Collect the standard-cell rows and the cells to cover
set ::spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::spare_bin [expr {2 * $dbu}]
set ::spare_bins [dict create]
set control {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]
            || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict incr ::spare_bins [list [expr {$x / $::spare_bin}] [expr {$y / $::spare_bin}]]
    if {[string match u_control* [$inst getName]] || [string match u_frame_control* [$inst getName]]} {
        lappend control [list $x $y]
    }
}
puts "Spares: [dict size $::spare_bins] occupied bins of 2 um, [llength $control] control cells"

# Nearest point in a row
proc row_point {x y} {
    set best ""
    foreach row $::spare_rows {
        lassign $row x0 y0 x1 y1
        set margin [expr {min(4000, ($x1 - $x0) / 2)}]
        set px [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
        set py [expr {min(max($y, $y0), $y1)}]
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
        }
    }
    return [list [expr {int([lindex $best 1])}] [expr {int([lindex $best 2])}]]
}

# Bins that no group covers yet
proc uncovered {centres radius} {
    set left {}
    dict for {key count} $::spare_bins {
        lassign $key i j
        set x [expr {($i + 0.5) * $::spare_bin}]
        set y [expr {($j + 0.5) * $::spare_bin}]
        set covered 0
        foreach centre $centres {
            if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) <= $radius} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend left [list $x $y $count]
        }
    }
    return $left
}

# Aim at 19 um from a group's centre, which leaves the group's own width and the cells'
# later moves within the 20 um that a cell may lie from a group's nearest cell.
set radius [expr {19 * $dbu}]
set core [$block getCoreArea]
set centres {}

# Place a staggered lattice over the logic, 32 um along a row and rows 28 um apart, whose
# farthest point lies 18.6 um from its nearest lattice point
set pitch_x [expr {32 * $dbu}]
set pitch_y [expr {28 * $dbu}]
set row 0
# The first row starts 12 um above the core's corner, which of the offsets on a 4 um grid
# needs the fewest groups on this floorplan (42).
for {set y [expr {[$core yMin] + 12 * $dbu}]} {$y < [$core yMax] + $pitch_y / 3} {incr y $pitch_y} {
    set start [expr {[$core xMin] + ($row % 2 ? $pitch_x / 2 : 0)}]
    for {set x $start} {$x < [$core xMax] + $pitch_x / 2} {incr x $pitch_x} {
        set point [list [expr {min($x, [$core xMax])}] [expr {min($y, [$core yMax])}]]
        if {[llength [uncovered [list $point] $radius]] > [dict size $::spare_bins] - 10} {
            continue
        }
        lappend centres [row_point {*}$point]
    }
    incr row
}
puts "Spares: [llength $centres] groups on the lattice"

# Add groups over the control and frame control logic, between the lattice points
set before [llength $centres]
set row 0
for {set y [expr {[$core yMin] + $pitch_y / 3 + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
    set start [expr {[$core xMin] + ($row % 2 ? $pitch_x / 2 : $pitch_x) + $pitch_x / 4}]
    for {set x $start} {$x < [$core xMax]} {incr x [expr {$pitch_x / 2}]} {
        set near 0
        foreach point $control {
            if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $pitch_y / 2} {
                incr near
            }
        }
        if {$near >= 40} {
            lappend centres [row_point $x $y]
        }
    }
    incr row
}
puts "Spares: [expr {[llength $centres] - $before}] groups added over the control logic"

# Cover what is left, one group at the heaviest uncovered bin at a time
while {[llength [set left [uncovered $centres $radius]]]} {
    set heaviest [lindex [lsort -integer -decreasing -index 2 $left] 0]
    set centre [row_point [lindex $heaviest 0] [lindex $heaviest 1]]
    # Cells that global placement left off the rows, over an SRAM, are legalized later.
    if {hypot([lindex $centre 0] - [lindex $heaviest 0], [lindex $centre 1] - [lindex $heaviest 1]) > $radius} {
        dict unset ::spare_bins [list [expr {int([lindex $heaviest 0]) / $::spare_bin}] \
            [expr {int([lindex $heaviest 1]) / $::spare_bin}]]
        puts "Spares: no row near [format {%.1f %.1f} [expr {[lindex $heaviest 0] / double($dbu)}] \
            [expr {[lindex $heaviest 1] / double($dbu)}]] um, where the cells are off the rows"
        continue
    }
    lappend centres $centre
    puts "Spares: [llength $left] bins uncovered, group added at\
        [format {%.1f %.1f} [expr {[lindex $heaviest 0] / double($dbu)}] \
        [expr {[lindex $heaviest 1] / double($dbu)}]] um"
}

# Collect the working flip-flops' clock pins
set clock_pins {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm CLK]
        lassign [$inst getLocation] x y
        lappend clock_pins [list $x $y [$pin getNet]]
    }
}

# Create each group in two rows about its centre, inputs on its own tie net
set group 0
set created 0
foreach centre $centres {
    lassign $centre x y
    set prefix [format spare_g%02d $group]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set offset 0
    set index 0
    foreach {name cell} $group_cells {
        set master [[ord::get_db] findMaster $cell$flavour]
        if {$master eq "NULL"} {
            error "no master $cell$flavour"
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                [$inst findITerm [$mterm getName]] connect $tie_net
            }
        }
        if {[string match SDFH* $cell]} {
            set nearest ""
            foreach pin $clock_pins {
                set distance [expr {hypot([lindex $pin 0] - $x, [lindex $pin 1] - $y)}]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance [lindex $pin 2]]
                }
            }
            set clock_pin [$inst findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect [lindex $nearest 1]
        }
        set row_offset [expr {($index % 2) ? 270 : -270}]
        $inst setLocation [expr {$x + $offset - 3000}] [expr {$y + $row_offset}]
        $inst setPlacementStatus PLACED
        if {$index % 2} {
            incr offset [$master getWidth]
        }
        incr index
        incr created
    }
    incr group
}
global_connect

# Keep repair off the spares and their tie nets. The flip-flops stay free, because the tree
# builder stops on a dont_touch sink (ODB-0370).
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_lo [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "Spares: $group groups of [expr {[llength $group_cells] / 2}] cells and a tie cell,\
    [expr {$created + $group}] cells"
