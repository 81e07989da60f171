# M7 reservation check

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
    fail "set ODB to the database to check"
}
if {![file readable $::env(ODB)]} {
    fail "cannot read $::env(ODB)"
}
puts "Reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDefUnits]

# Confirm the M7 track grid. The SoC counts tracks from the die's west edge, so track 0 is the
# first one east of it.
set m7 [$tech findLayer M7]
set m7_level [$m7 getRoutingLevel]
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
    fail "the database has no M7 track grid"
}
set tracks [$grid getGridX]
set origin [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $origin}]
puts "M7 tracks: first at [expr {$origin / double($dbu)}] um, pitch [expr {$pitch / double($dbu)}] um,\
    [llength $tracks] tracks, die from [[$block getDieArea] xMin]"
if {[[$block getDieArea] xMin] != 0 || $origin != 16 || $pitch != 64 || [$m7 getDirection] ne "VERTICAL"} {
    fail "M7 is not vertical with tracks at 16 nm plus multiples of 64 nm from the die's west edge"
}

# A shape on M7 must keep the layer's minimum spacing from the wire that the SoC draws on
# every reserved track, so the keep-out spans the track's wire width plus that spacing on
# each side. A wire on a neighbouring track just meets it.
set keep_out [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set reserved_pitch [expr {3 * $pitch}]
puts "Reserved: tracks 0, 3, 6 and so on, keep-out [expr {$keep_out / double($dbu)}] um each side of the centre"

set checked 0
set above 0
set violations {}
proc note {message} {
    upvar violations violations
    lappend violations $message
}

# Check one M7 shape against the reserved tracks
proc check_m7_shape {x_min x_max what} {
    upvar origin origin reserved_pitch reserved_pitch keep_out keep_out checked checked \
        violations violations dbu dbu
    incr checked
    set track [expr {max(0, int(floor(double($x_min - $keep_out - $origin) / $reserved_pitch)) + 1)}]
    set centre [expr {$origin + $track * $reserved_pitch}]
    if {$centre < $x_max + $keep_out} {
        note [format "%s: M7 x %.3f to %.3f covers reserved track %d at %.3f um" $what \
            [expr {$x_min / double($dbu)}] [expr {$x_max / double($dbu)}] [expr {3 * $track}] \
            [expr {$centre / double($dbu)}]]
    }
}

# Check one shape of any layer: M7 against the tracks, and above M7 only for supply
proc check_shape {layer x_min x_max supply what} {
    upvar m7_level m7_level above above
    if {[$layer getType] ne "ROUTING"} {
        return
    }
    set level [$layer getRoutingLevel]
    if {$level == $m7_level} {
        uplevel 1 [list check_m7_shape $x_min $x_max $what]
    } elseif {$level > $m7_level} {
        incr above
        if {!$supply} {
            uplevel 1 [list note "$what: signal metal on [$layer getName]"]
        }
    }
}

# Check the routed wires of every net, via shapes included
set wire_shapes 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                incr wire_shapes
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set point [odb::dbWirePathShape_point_get $path_shape]
                    foreach box [$via getBoxes] {
                        check_shape [$box getTechLayer] [expr {[$point getX] + [$box xMin]}] \
                            [expr {[$point getX] + [$box xMax]}] $supply "net [$net getName] via"
                    }
                } else {
                    check_shape [$shape getTechLayer] [$shape xMin] [$shape xMax] $supply \
                        "net [$net getName] wire"
                }
            }
        }
    }

    # Check the special wires
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr wire_shapes
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                foreach via_box [$via getBoxes] {
                    check_shape [$via_box getTechLayer] [expr {$x + [$via_box xMin]}] \
                        [expr {$x + [$via_box xMax]}] $supply "net [$net getName] special via"
                }
            } else {
                check_shape [$box getTechLayer] [$box xMin] [$box xMax] $supply \
                    "net [$net getName] special wire"
            }
        }
    }
}
puts "Wires: $wire_shapes shapes read"

# Check the block pins
set pin_shapes 0
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr pin_shapes
            check_shape [$box getTechLayer] [$box xMin] [$box xMax] $supply "pin [$bterm getName]"
        }
    }
}
puts "Pins: $pin_shapes shapes read"

# Check the fill
set fill_shapes 0
foreach fill [$block getFills] {
    incr fill_shapes
    set box [$fill getRect]
    check_shape [$fill getTechLayer] [$box xMin] [$box xMax] 0 "fill"
}
puts "Fill: $fill_shapes shapes read"

# Check that no cell or macro draws on M7 or above, since the check reads no cell geometry
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    set layers {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [$box getTechLayer]
            }
        }
    }
    foreach box [$master getObstructions] {
        lappend layers [$box getTechLayer]
    }
    foreach layer $layers {
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $m7_level} {
            note "master $name has a shape on [$layer getName], which this check does not place"
            break
        }
    }
}
puts "Masters: [dict size $masters] read, none may draw on M7 or above"

# Report
puts "M7 reservation: $checked M7 shapes checked, $above shapes above M7 (supply only allowed)"
foreach violation [lrange $violations 0 19] {
    puts "  $violation"
}
if {[llength $violations]} {
    fail "[llength $violations] shapes break the M7 reservation"
}
puts "M7 reservation: pass"
