# M7 strap ends under V7 arrays

# pdngen stops an M7 strap at the edge of the M8 strap above it, which leaves 4 nm of M7
# beyond the last V7 cut where the deck wants 11 nm (V7.M7.EN.1). Extend every such end by
# 24 nm past its array, then check every V7 array of the die.
set block [ord::get_db_block]
set m7 [[$block getTech] findLayer M7]
set dbu [$block getDefUnits]
set reach [expr {round(0.024 * $dbu)}]
set enclosure [expr {round(0.011 * $dbu)}]

# Return the V7 arrays and the M7 straps of a supply wire
proc strap_shapes {swire} {
    set straps {}
    set arrays {}
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[string match via7_8* [$via getName]]} {
                lappend arrays $box
            }
        } elseif {[$box getTechLayer] eq $::m7} {
            lappend straps $box
        }
    }
    return [list $straps $arrays]
}

# Extend the strap ends
set patches 0
set arrays_seen 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        lassign [strap_shapes $swire] straps arrays
        incr arrays_seen [llength $arrays]
        foreach array $arrays {
            foreach strap $straps {
                if {[$strap xMin] > [$array xMax] || [$strap xMax] < [$array xMin]} {
                    continue
                }
                if {[$strap yMax] <= [$array yMax] && [$strap yMax] > [$array yMin]} {
                    odb::dbSBox_create $swire $m7 [$strap xMin] [$strap yMax] [$strap xMax] \
                        [expr {[$array yMax] + $reach}] [$strap getWireShapeType]
                    incr patches
                }
                if {[$strap yMin] >= [$array yMin] && [$strap yMin] < [$array yMax]} {
                    odb::dbSBox_create $swire $m7 [$strap xMin] [expr {[$array yMin] - $reach}] \
                        [$strap xMax] [$strap yMin] [$strap getWireShapeType]
                    incr patches
                }
            }
        }
    }
}
puts "Grid ends: extended $patches M7 strap ends beyond their V7 arrays"

# Check that M7 covers every V7 array with the enclosure to spare at both ends
set short 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        lassign [strap_shapes $swire] straps arrays
        foreach array $arrays {
            set low [expr {[$array yMin] - $enclosure}]
            set high [expr {[$array yMax] + $enclosure}]
            set spans {}
            foreach strap $straps {
                if {[$strap xMax] >= [$array xMin] && [$strap xMin] <= [$array xMax]} {
                    lappend spans [list [$strap yMin] [$strap yMax]]
                }
            }
            set reached $low
            foreach span [lsort -integer -index 0 $spans] {
                lassign $span span_low span_high
                if {$span_low <= $reached && $span_high > $reached} {
                    set reached $span_high
                }
            }
            if {$reached < $high} {
                incr short
                puts [format "Grid ends: V7 array of %s at (%.3f, %.3f) lacks M7 enclosure" \
                    [$net getName] [expr {[$array xMin] / double($dbu)}] \
                    [expr {[$array yMin] / double($dbu)}]]
            }
        }
    }
}
puts "Grid ends: $short of $arrays_seen V7 arrays lack M7 enclosure"
if {$short} {
    error "$short V7 arrays lack M7 enclosure"
}
