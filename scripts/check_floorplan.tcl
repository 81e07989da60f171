# Floorplan check

set failures 0
set checks 0

proc check {condition message} {
    incr ::checks
    if {[uplevel 1 [list expr $condition]]} {
        puts "  ok    $message"
    } else {
        puts "  FAIL  $message"
        incr ::failures
    }
}

# Read the design
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
    puts "Reading $::env(DEF)"
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $::env(DEF)
} else {
    puts "Reading $::env(ODB)"
    read_db $::env(ODB)
}
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Plan figures, in database units
set grid [$tech getManufacturingGrid]
set bank_width [expr {round(16.72 * $dbu)}]
set bank_height [expr {round(42.0 * $dbu)}]
set bank_channel [expr {round(14.0 * $dbu)}]
set codebook_width [expr {round(33.25 * $dbu)}]
set codebook_height [expr {round(46.8 * $dbu)}]
set codebook_channel [expr {round(20.0 * $dbu)}]
set halo [expr {round(1.0 * $dbu)}]

puts "Outline"
set die_width [$die dx]
set die_height [$die dy]
set ratio [expr {double($die_width) / $die_height}]
check {[$die xMin] == 0 && [$die yMin] == 0} "die starts at the origin"
check {abs($ratio - 1.6) <= 0.01} "die is [um $die_width] x [um $die_height] um, ratio [format %.3f $ratio] (1.6)"
set margin [expr {round(2.16 * $dbu)}]
check {[$core xMin] == $margin && [$core yMin] == $margin && $die_width - [$core xMax] == $margin \
    && $die_height - [$core yMax] == $margin} "core is inset by 2.16 um on every side"
check {[$core dy] % round(2.16 * $dbu) == 0} "core height [um [$core dy]] um is a multiple of 2.16 um"

# Sort the instances
set macro_area 0
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]

puts "Utilization"
set utilization [expr {100 * ($macro_area + $cell_area) / $core_area}]
puts "  info  standard cells [format %.0f [expr {$cell_area / $dbu / $dbu}]] um2,\
    macros [format %.0f [expr {$macro_area / $dbu / $dbu}]] um2,\
    core [format %.0f [expr {$core_area / $dbu / $dbu}]] um2"
if {[info exists ::env(RESULTS_DIR)] && [file exists $::env(RESULTS_DIR)/1_synth.odb]} {
    set synthesized [odb::dbDatabase_create]
    odb::read_db $synthesized $::env(RESULTS_DIR)/1_synth.odb
    set synthesized_area 0
    foreach inst [[[$synthesized getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set synthesized_area [expr {$synthesized_area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set starting [expr {100 * ($macro_area + $synthesized_area) / $core_area}]
    check {abs($starting - 52) <= 2} "starting utilization [format %.1f $starting]% from the synthesized netlist (52%)"
} else {
    check 0 "synthesized netlist 1_synth.odb found for the starting utilization"
}

# Keep the database at 70% of the core or less, to leave room for the clock tree and the hold
# buffers still to come.
check {$utilization <= 70} "utilization of this database [format %.1f $utilization]% (at most 70%)"

puts "Macros"
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64" && [regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
        set bank($index) $inst
    } elseif {$master eq "fakeram7_64x256" && [regexp {g_sram\\?\[(\d+)\\?\]} $name -> index]} {
        set codebook($index) $inst
    }
}
check {[array size bank] == 8 && [array size codebook] == 2 && [llength $macros] == 10} \
    "8 corner-turn banks and 2 codebook SRAMs, [llength $macros] macros in all"

# Expected lower-left corner and orientation of each SRAM
set row_left [expr {[$core xMax] - 4 * $bank_width - 2 * $bank_channel}]
foreach index [array names bank] {
    set half [expr {$index / 4}]
    set position [expr {$index % 4}]
    set x [expr {$row_left + $position * $bank_width + ($position + 1) / 2 * $bank_channel}]
    set y [expr {$half == 0 ? [$core yMax] - $bank_height : [$core yMin]}]
    set expected($bank($index)) [list $x $y [expr {$position % 2 == 0 ? "MY" : "R0"}]]
}
set east_x [expr {$row_left - $codebook_width}]
set west_x [expr {$east_x - $codebook_channel - $codebook_width}]
set codebook_y [expr {[$core yMax] - $codebook_height}]
if {[info exists codebook(0)] && [info exists codebook(1)]} {
    set expected($codebook(0)) [list $west_x $codebook_y MY]
    set expected($codebook(1)) [list $east_x $codebook_y R0]
}

foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![info exists expected($inst)]} {
        check 0 "$name belongs to the plan"
        continue
    }
    lassign $expected($inst) x y orientation
    check {[$box xMin] == $x && [$box yMin] == $y && [$inst getOrient] eq $orientation} \
        "$name at ([um [$box xMin]], [um [$box yMin]]) [$inst getOrient], plan ([um $x], [um $y]) $orientation"
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed ([$inst getPlacementStatus])"
    check {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "$name is on the manufacturing grid"
    check {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] \
        && [$box yMax] <= [$core yMax]} "$name lies inside the core"

    # The signal pins lie on the macro's west edge in R0 and on its east edge in MY, and
    # every pin centre must sit on an M4 track.
    set m4_grid [$block findTrackGrid [$tech findLayer M4]]
    set m4_origin [lindex [$m4_grid getGridY] 0]
    set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_origin}]
    set off_track 0
    set off_edge 0
    set pin_edge [expr {$orientation eq "MY" ? [$box xMax] : [$box xMin]}]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin_box [$iterm getBBox]
        set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {($centre - $m4_origin) % $m4_pitch != 0} {
            incr off_track
        }
        if {[$pin_box xMin] > $pin_edge || [$pin_box xMax] < $pin_edge} {
            incr off_edge
        }
    }
    check {$off_track == 0 && $off_edge == 0} \
        "$name signal pins on its [expr {$orientation eq "MY" ? "east" : "west"}] edge and on M4 tracks"
}

# No two macros overlap
set overlaps 0
foreach first $macros {
    foreach second $macros {
        set a [$first getBBox]
        set b [$second getBBox]
        if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
            && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            incr overlaps
        }
    }
}
check {$overlaps == 0} "no two macros overlap"

puts "Keep-outs"

# No row reaches into the 1 um halo around a macro, so no cell can stand there.
set rows_in_halo 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] \
            && [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
            incr rows_in_halo
        }
    }
}
check {$rows_in_halo == 0} "no row inside a 1 um halo around a macro ($rows_in_halo found)"

# No cell stands on a macro, once the cells are legalized. Global placement alone leaves
# cells off their rows, so a database that has some is judged on its rows only.
set row_origins {}
foreach row [$block getRows] {
    dict set row_origins [lindex [$row getOrigin] 1] 1
}
set off_row 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![dict exists $row_origins [lindex [$inst getLocation] 1]]} {
        incr off_row
    }
}
set cells_on_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || $off_row} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach macro $macros {
        set box [$macro getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            incr cells_on_macros
        }
    }
}
if {$off_row} {
    puts "  info  $off_row cells are not legalized yet, so cells over macros are not judged"
} else {
    check {$cells_on_macros == 0} "no cell centre on a macro ($cells_on_macros found)"
}

# Each bank channel carries a soft placement blockage over its full size
set channels 0
foreach index {0 2 4 6} {
    if {![info exists bank($index)]} continue
    set left [[$bank($index) getBBox] xMax]
    set bottom [[$bank($index) getBBox] yMin]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] == $left && [$box xMax] == $left + $bank_channel \
            && [$box yMin] == $bottom && [$box yMax] == $bottom + $bank_height} {
            incr channels
        }
    }
}
check {$channels == 4} "soft blockages over the 4 bank channels ($channels found)"

puts "Pins"

# Edge, layer and span of each group of ports
set band_bottom [expr {[$core yMin] + $bank_height}]
set band_top [expr {[$core yMax] - $bank_height}]
set groups [list \
    sample {s_axis_*} west 0 $die_height \
    result {m_axis_*} east $band_bottom $band_top \
    register {s_axil_* frame_start} north 0 $west_x \
    clock {core_clk ctrl_clk core_rst_n ctrl_rst_n} north [expr {$west_x + $codebook_width}] $east_x \
    scan {scan_*} south 0 $row_left]
set placed_ports 0
foreach {group patterns edge low high} $groups {
    set layer_name [expr {$edge in {north south} ? "M5" : "M4"}]
    set count 0
    set misses 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set member 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set member 1
            }
        }
        if {!$member} continue
        incr count
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
            switch $edge {
                north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin] }
                south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin] }
                east { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [$box yMin] }
                west { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [$box yMin] }
            }
            if {!$on_edge || [$layer getName] ne $layer_name || $along < $low || $along > $high \
                || [$bpin getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
                incr misses
                puts "        $name on [$layer getName] at ([um [$box xMin]], [um [$box yMin]])"
            }
        }
    }
    incr placed_ports $count
    check {$count > 0 && $misses == 0} \
        "$count $group ports on the $edge edge, $layer_name, from [um $low] to [um $high] um"
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
check {$placed_ports == $signal_ports} "every signal port belongs to a group ($placed_ports of $signal_ports)"

puts "Routing layers"
check {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"} \
    "flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (M2 to M7)"
set high_signal 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set shape [odb::dbShape]
    for {set id 0} {$id < [$wire count]} {incr id} {
        if {[catch {$wire getShape $id $shape}] || [$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > 7} {
            incr high_signal
        }
    }
}
check {$high_signal == 0} "no signal wire above M7 ($high_signal found)"
foreach net {VDD VSS} {
    set pin_layers {}
    set supply [$block findBTerm $net]
    if {$supply ne "NULL"} {
        foreach bpin [$supply getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    check {[llength $pin_layers] > 0 && [lsort -unique $pin_layers] eq "M9"} "$net pins on M9 only"
}

puts "M7 reservation"

# Tracks 0, 3, 6 and so on from the die's west edge, each under a blockage over the full height
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_origin [lindex [$m7_grid getGridX] 0]
set m7_pitch [expr {[lindex [$m7_grid getGridX] 1] - $m7_origin}]
check {$m7_origin == round(0.016 * $dbu) && $m7_pitch == round(0.064 * $dbu) && [$m7 getDirection] eq "VERTICAL"} \
    "M7 is vertical with tracks at [um $m7_origin] + k x [um $m7_pitch] um"
set half_width [expr {[$m7 getWidth] / 2}]
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box xMin] [$box xMax]]
    }
}
set reserved 0
set open 0
for {set x $m7_origin} {$x < [$die xMax]} {incr x [expr {3 * $m7_pitch}]} {
    incr reserved
    if {![dict exists $blocked $x]} {
        incr open
        continue
    }
    lassign [dict get $blocked $x] left right
    if {$left > $x - $half_width || $right < $x + $half_width} {
        incr open
    }
}
check {$reserved > 0 && $open == 0} "$reserved reserved tracks across the die, $open without a full blockage"

# No metal of the block on a reserved track, supply included
set on_reserved 0
foreach net [$block getNets] {
    set shapes {}
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                lappend shapes $box
            }
        }
    }
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
        for {set id 0} {$id < [$wire count]} {incr id} {
            set shape [odb::dbShape]
            if {![catch {$wire getShape $id $shape}] && ![$shape isVia]} {
                lappend shapes $shape
            }
        }
    }
    foreach shape $shapes {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getBlockVia]
            }
            if {[$via getTopLayer] ne $m7 && [$via getBottomLayer] ne $m7} continue
        } elseif {[$shape getTechLayer] ne $m7} continue
        set first [expr {int(ceil(([$shape xMin] - $half_width - $m7_origin) / double(3 * $m7_pitch)))}]
        set last [expr {int(floor(([$shape xMax] + $half_width - $m7_origin) / double(3 * $m7_pitch)))}]
        if {$first <= $last} {
            incr on_reserved
        }
    }
}
check {$on_reserved == 0} "no M7 shape of the block on a reserved track ($on_reserved found)"

puts "$checks checks, $failures failed"
if {$failures} {
    puts "FLOORPLAN CHECK FAILED"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
