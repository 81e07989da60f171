# Wire comparison against the input

source [file join [file dirname [info script]] wire_ops.tcl]

proc load_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

set before [load_block $::env(EDITED_ODB)]
set after [load_block $::env(RESULT_ODB)]
set tech [$after getTech]
set top_level [[$tech findLayer $::env(TOP_LAYER)] getRoutingLevel]
set is_patch [dict create]
foreach net [patch_nets $before [read_patch_list $::env(PATCH_LIST)]] {
    dict set is_patch [$net getName] 1
}
puts "Compare: $::env(EDITED_ODB) against $::env(RESULT_ODB), [dict size $is_patch] patch nets"
set faults {}

proc fault {message} {
    lappend ::faults $message
}

proc connections {net} {
    set pins [lmap iterm [$net getITerms] {
        format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    return [lsort $pins]
}

proc special_content {net} {
    set content {}
    foreach swire [$net getSWires] {
        set shield [$swire getShield]
        lappend content [$swire getWireType] [expr {$shield eq "NULL" ? "" : [$shield getName]}]
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend content [list via [$via getName] {*}[$box getViaXY] [$box getWireShapeType]]
            } else {
                lappend content [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax] [$box getWireShapeType]]
            }
        }
    }
    return $content
}

# List shapes as keys, vias by cut layer
set cut_of [dict create]
foreach via [$tech getVias] {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            dict set cut_of [$via getName] [[$box getTechLayer] getName]
        }
    }
}
proc wire_keys {operations} {
    set keys {}
    set point ""
    foreach operation $operations {
        lassign $operation kind
        switch $kind {
            path {
                set layer [lindex $operation 1]
                set point ""
            }
            point {
                set next [lrange $operation 1 end]
                if {$point ne "" && [lrange $point 0 1] ne [lrange $next 0 1]} {
                    lappend keys [list $layer segment {*}[lsort [list $point $next]]]
                }
                set point $next
            }
            via {
                set name [lindex $operation 1]
                lappend keys [list [dict get $::cut_of $name] via $name {*}[lrange $point 0 1]]
                set via [$::tech findVia $name]
                set bottom [[$via getBottomLayer] getName]
                set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
            }
            rect {
                lappend keys [list $layer rect {*}[lrange $point 0 1] {*}[lrange $operation 1 end]]
            }
        }
    }
    return $keys
}

# Compare every net
set held 0
set changed_held {}
set layer_removed [dict create]
set layer_added [dict create]
set net_rows {}
foreach net [$before getNets] {
    set name [$net getName]
    set other [$after findNet $name]
    if {$other eq "NULL"} {
        fault "net $name is missing from the result"
        continue
    }
    if {[connections $net] ne [connections $other]} {
        fault "net $name has other connections in the result"
    }
    if {[special_content $net] ne [special_content $other] || [$net isSpecial] != [$other isSpecial]} {
        lappend changed_held $name
        continue
    }
    if {![dict exists $is_patch $name]} {
        incr held
        if {[wire_content $net] ne [wire_content $other]} {
            lappend changed_held $name
        }
        continue
    }

    # Count changed shapes by layer
    set old [dict create]
    foreach key [wire_keys [wire_operations $net]] {
        dict incr old $key
    }
    set new [dict create]
    foreach key [wire_keys [wire_operations $other]] {
        dict incr new $key
    }
    set removed 0
    set added 0
    dict for {key count} $old {
        set left [expr {$count - ([dict exists $new $key] ? [dict get $new $key] : 0)}]
        if {$left > 0} {
            dict incr layer_removed [lindex $key 0] $left
            incr removed $left
        }
    }
    dict for {key count} $new {
        set gained [expr {$count - ([dict exists $old $key] ? [dict get $old $key] : 0)}]
        if {$gained > 0} {
            dict incr layer_added [lindex $key 0] $gained
            incr added $gained
        }
        if {[lindex $key 1] eq "via"} {
            set layer [[$tech findVia [lindex $key 2]] getTopLayer]
        } else {
            set layer [$tech findLayer [lindex $key 0]]
        }
        if {[$layer getRoutingLevel] > $top_level} {
            fault "patch net $name has a shape on [lindex $key 0], above $::env(TOP_LAYER)"
        }
    }
    set layers [lsort -unique [lmap key [dict keys $new] {lindex $key 0}]]
    lappend net_rows [list $name [llength [$other getITerms]] $removed $added [join $layers " "]]
}
foreach net [$after getNets] {
    if {[$before findNet [$net getName]] eq "NULL"} {
        fault "net [$net getName] is new in the result"
    }
}
puts "Compare: $held held nets, [llength $changed_held] of them changed"
foreach name [lrange $changed_held 0 19] {
    puts "  changed: $name"
}
if {[llength $changed_held]} {
    fault "[llength $changed_held] nets outside the patch list changed"
}

# Check the list against the original
if {[info exists ::env(ORIGINAL_ODB)] && $::env(ORIGINAL_ODB) ne ""} {
    set original [load_block $::env(ORIGINAL_ODB)]
    set unlisted {}
    foreach net [$before getNets] {
        set name [$net getName]
        set old [$original findNet $name]
        if {![dict exists $is_patch $name] && ($old eq "NULL" || [connections $old] ne [connections $net])} {
            lappend unlisted $name
        }
    }
    puts "Compare: connections checked against $::env(ORIGINAL_ODB),\
        [llength $unlisted] changed nets missing from the patch list"
    foreach name [lrange $unlisted 0 19] {
        puts "  unlisted: $name"
    }
    if {[llength $unlisted]} {
        fault "[llength $unlisted] nets with changed connections are not in the patch list"
    }
}

# Compare placement, blockages and fill
proc placement {block} {
    set places {}
    foreach inst [$block getInsts] {
        lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return [lsort -index 0 $places]
}
proc boxes {objects} {
    lsort [lmap object $objects {
        set box [$object getBBox]
        set layer [$box getTechLayer]
        list [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax]
    }]
}
proc fill_shapes {block} {
    lsort [lmap fill [$block getFills] {
        set rect [$fill getRect]
        list [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }]
}
set places [placement $before]
if {$places ne [placement $after]} {
    fault "the placement differs"
}
foreach {what command} {obstructions getObstructions blockages getBlockages} {
    if {[boxes [$before $command]] ne [boxes [$after $command]]} {
        fault "the $what differ"
    }
}
if {[fill_shapes $before] ne [fill_shapes $after]} {
    fault "the metal fill differs"
}
puts "Compare: [llength $places] instances, [llength [$before getObstructions]] obstructions,\
    [llength [$before getBlockages]] blockages and [llength [$before getFills]] fill shapes checked"

# Report patch nets and layers
puts [format "%-32s %5s %8s %8s  %s" "Patch net" Pins Removed Added "Layers of the new wire"]
foreach row $net_rows {
    puts [format "%-32s %5d %8d %8d  %s" {*}$row]
}
puts [format "%-8s %8s %8s" Layer Removed Added]
foreach layer [$tech getLayers] {
    set name [$layer getName]
    set removed [expr {[dict exists $layer_removed $name] ? [dict get $layer_removed $name] : 0}]
    set added [expr {[dict exists $layer_added $name] ? [dict get $layer_added $name] : 0}]
    if {$removed || $added} {
        puts [format "%-8s %8d %8d" $name $removed $added]
    }
}

if {[llength $faults]} {
    foreach message $faults {
        puts "FAIL: $message"
    }
    exit 1
}
puts "Compare: pass"
