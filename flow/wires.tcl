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
