# Routed wire shapes

# One decoder serves every wire; it is never freed
set wire_decoder [odb::new_dbWireDecoder]

# Decode a net's wire into {segment LAYER X1 Y1 X2 Y2}, {via NAME X Y} and {patch LAYER X Y}
# entries in database units, in the wire's order. A net without a wire gives an empty list.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set decoder $::wire_decoder
    $decoder begin $wire
    set layer ""
    set previous ""
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
                || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
            set layer [[$decoder getLayer] getName]
            set previous ""
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne "" && $point ne $previous} {
                lappend shapes [list segment $layer {*}$previous {*}$point]
            }
            set previous $point
        } elseif {$op == $::odb::dbWireDecoder_VIA} {
            lappend shapes [list via [[$decoder getVia] getName] {*}$previous]
            set layer [[$decoder getLayer] getName]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
            lappend shapes [list via [[$decoder getTechVia] getName] {*}$previous]
            set layer [[$decoder getLayer] getName]
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            lappend shapes [list patch $layer {*}$previous]
        }
    }
    return $shapes
}

# V1 cuts of the router that lie corner to corner within 23 nm of a V1 cut in a cell's own
# layout, as {net x y} at the router cut's centre in database units. The kit's deck wants 23 nm
# between the corners of two V1 cuts with an M2 end-cap (V1.S.2), where the technology LEF gives
# the router 18 nm. In route-10, detailed routing put one such cut on the clock pin of an
# ICGx8DC, whose own V1 cuts sit on that pin's M2.
proc v1_corner_conflicts {block} {
    set dbu [$block getDefUnits]
    set limit [expr {0.023 * $dbu}]
    set bin [expr {int(0.2 * $dbu)}]
    # The cells' own cuts, binned by place
    set cuts [dict create]
    set boxes_of [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![dict exists $boxes_of $name]} {
            set boxes {}
            set shapes [$master getObstructions]
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    lappend shapes {*}[$mpin getGeometry]
                }
            }
            foreach box $shapes {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq "V1"} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            dict set boxes_of $name $boxes
        }
        set boxes [dict get $boxes_of $name]
        if {![llength $boxes]} {
            continue
        }
        set bbox [$inst getBBox]
        set left [$bbox xMin]
        set bottom [$bbox yMin]
        set width [$master getWidth]
        set height [$master getHeight]
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} {
            error "[$inst getName] is placed $orient, which v1_corner_conflicts does not turn"
        }
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
            }
            set cut [list [expr {$left + $x1}] [expr {$bottom + $y1}] [expr {$left + $x2}] \
                [expr {$bottom + $y2}]]
            dict lappend cuts [list [expr {[lindex $cut 0] / $bin}] [expr {[lindex $cut 1] / $bin}]] \
                $cut
        }
    }
    # The router's cuts, against the cells' cuts in the bins around them
    set half [expr {int(0.009 * $dbu)}]
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        foreach shape [wire_shapes $net] {
            lassign $shape kind via x y
            if {$kind ne "via" || $via ne "VIA12"} {
                continue
            }
            set bx [expr {($x - $half) / $bin}]
            set by [expr {($y - $half) / $bin}]
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
                    if {![dict exists $cuts $key]} {
                        continue
                    }
                    foreach cut [dict get $cuts $key] {
                        lassign $cut x1 y1 x2 y2
                        set gap_x [expr {max($x1 - ($x + $half), ($x - $half) - $x2, 0)}]
                        set gap_y [expr {max($y1 - ($y + $half), ($y - $half) - $y2, 0)}]
                        if {$gap_x > 0 && $gap_y > 0 && hypot($gap_x, $gap_y) < $limit} {
                            lappend found [list [$net getName] $x $y]
                        }
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}
