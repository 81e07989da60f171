# Wire transfer between sessions

set ::wire_decoder [odb::dbWireDecoder]
set ::wire_encoder [odb::dbWireEncoder]

# Read the patch list
proc read_patch_list {path} {
    set file [open $path]
    set names {}
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend names $line
        }
    }
    close $file
    return [lsort -unique $names]
}

# Find patch nets
proc patch_nets {block names} {
    set nets {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "patch net $name is not in the database"
        }
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET SCAN TIEOFF CLOCK}} {
            error "patch net $name is a [$net getSigType] net, which this step does not route"
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
            error "patch net $name has a non-default rule, which this step does not route"
        }
        lappend nets $net
    }
    return $nets
}

# Decode a wire for encode_wire. Any operation that the detailed router does not write stops
# the step rather than being dropped.
proc wire_operations {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder $::wire_decoder
    $decoder begin $wire
    set operations {}
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op == $::odb::dbWireDecoder_PATH} {
            lappend operations [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        } elseif {$op == $::odb::dbWireDecoder_POINT} {
            lappend operations [list point {*}[lrange [$decoder getPoint] 0 1]]
        } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
            lappend operations [list point {*}[lrange [$decoder getPoint_ext] 0 2]]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
            lappend operations [list via [[$decoder getTechVia] getName]]
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            # Read the patch offsets from the raw wire, since the decoder returns them by reference
            set index [$decoder getJunctionId]
            set offsets {}
            for {set i $index} {$i < $index + 4} {incr i} {
                lappend offsets [odb::dbWire_getData $wire $i]
            }
            lappend operations [list rect {*}$offsets]
        } else {
            error "net [$net getName]: wire operation $op is not handled"
        }
    }
    return $operations
}

# Encode a wire
proc encode_wire {net operations} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {![llength $operations]} {
        return
    }
    set tech [[$net getBlock] getTech]
    set encoder $::wire_encoder
    $encoder begin [odb::dbWire_create $net]
    foreach operation $operations {
        set arguments [lrange $operation 1 end]
        switch [lindex $operation 0] {
            path {
                lassign $arguments layer type
                $encoder newPath [$tech findLayer $layer] $type
            }
            point {
                $encoder addPoint {*}$arguments
            }
            via {
                set via [$tech findVia $arguments]
                if {$via eq "NULL"} {
                    error "net [$net getName]: no technology via $arguments"
                }
                $encoder addTechVia $via
            }
            rect {
                $encoder addRect {*}$arguments
            }
        }
    }
    $encoder end
}

# List a wire's shapes as {box LAYER X1 Y1 X2 Y2} and {via VIA X Y}. The path iterator
# passes over the router's patches, so they are decoded separately.
set ::wire_paths [odb::dbWirePathItr]
set ::wire_path [odb::dbWirePath]
set ::wire_path_shape [odb::dbWirePathShape]
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    $::wire_paths begin $wire
    while {[$::wire_paths getNextPath $::wire_path]} {
        while {[$::wire_paths getNextShape $::wire_path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $::wire_path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set point [odb::dbWirePathShape_point_get $::wire_path_shape]
                lappend shapes [list via $via [$point getX] [$point getY]]
            } else {
                lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax]]
            }
        }
    }
    set decoder $::wire_decoder
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            set index [$decoder getJunctionId]
            lassign [lmap i {0 1 2 3} {odb::dbWire_getData $wire [expr {$index + $i}]}] x1 y1 x2 y2
            lappend shapes [list box [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] \
                [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    return $shapes
}

# Read raw wire content
proc wire_content {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set content {}
    set length [odb::dbWire_length $wire]
    for {set i 0} {$i < $length} {incr i} {
        lappend content [odb::dbWire_getOpcode $wire $i] [odb::dbWire_getData $wire $i]
    }
    return $content
}
