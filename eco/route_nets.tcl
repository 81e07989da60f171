# Patch net routing

source [file join [file dirname [info script]] wire_ops.tcl]
set work $::env(WORK_DIR)
set top_layer $::env(TOP_LAYER)

read_db $::env(EDITED_ODB)
set block [ord::get_db_block]
set tech [$block getTech]
set nets [patch_nets $block [read_patch_list $::env(PATCH_LIST)]]
set is_patch [dict create]
foreach net $nets {
    dict set is_patch [$net getName] 1
}
puts "Route: [llength $nets] patch nets"

# Turn every other net into a special net whose shapes are special wires. The router takes
# special wires as fixed, whereas it may move a regular net's wires even when they are FIXED
# or dont_touch.
set held 0
set shapes 0
foreach net [$block getNets] {
    $net clearGuides
    if {[$net isSpecial] || [dict exists $is_patch [$net getName]]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes $net] {
            odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
            incr shapes
        }
        odb::dbWire_destroy [$net getWire]
    }
    $net setSpecial
    incr held
}
puts "Route: $held nets held as special nets with $shapes shapes"

# Remove old patch wires
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Bar the places of earlier markers. The router skips some rules against special wires
# (corner spacing), so the splice step checks again with every net regular and hands back
# what it finds.
set markers_file $work/markers.txt
set barred 0

if {[file exists $markers_file]} {
    set file [open $markers_file]
    foreach line [split [read $file] \n] {
        if {$line ne ""} {
            lassign $line layer x1 y1 x2 y2
            odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
            incr barred
        }
    }
    close $file
}
puts "Route: $barred obstructions over earlier markers"

# Clear the pin access of the routed database. The router crashes writing its own access
# points over the stored ones (DRT updateDbAccessPoints).
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        for {set index 0} {$index < 16} {incr index} {
            $master clearPinAccess $index
        }
    }
}
foreach inst [$block getInsts] {
    $inst setPinAccessIdx -1
    foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
    }
}

# Global route
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -guide_file $work/patch.guide -verbose

# Hold corners apart on M2 and M3. The router checks the corner spacing rule (20 nm) between
# regular wires only, and a patch wire's corner can end 18 nm from a held wire's corner. In this
# session alone, a spacing table asks 20 nm where two shapes do not run in parallel and the 18 nm
# of the rule where they do.
foreach name {M2 M3} {
    set layer [$tech findLayer $name]
    set corner [expr {int(round(0.020 * [$block getDefUnits]))}]
    $layer initV55LengthIndex 2
    $layer addV55LengthEntry 0
    $layer addV55LengthEntry 1
    $layer initV55WidthIndex 1
    $layer addV55WidthEntry 0
    $layer initV55SpacingTable 1 2
    $layer addV55SpacingTableEntry 0 0 $corner
    $layer addV55SpacingTableEntry 0 1 [$layer getSpacing]
}

# Detailed route
set report $work/route_drc.rpt
utl::teeStringBegin
detailed_route -output_drc $report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set output [utl::teeStringEnd]
set counts [regexp -all -inline {Number of violations = (\d+)} $output]
if {![llength $counts]} {
    error "Route: the detailed router gave no violation count"
}
set markers [lindex $counts end]
set listed 0
if {[file readable $report]} {
    set file [open $report]
    set listed [regexp -all {violation type:} [read $file]]
    close $file
}
puts "Route: $markers router markers at the end, $listed in $report"

# Name the held nets that a marker touches. A held net whose wire blocks a patch net's only way
# to a pin is released in the next round.
set named {}
if {[file readable $report]} {
    set file [open $report]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
        if {![dict exists $is_patch $name]} {
            lappend named $name
        }
    }
    close $file
}
set named [lsort -unique $named]
set file [open $work/marker_nets.txt w]
puts -nonewline $file [join $named \n]
close $file
if {[llength $named]} {
    puts "Route: markers touch [llength $named] held nets: [join $named {, }]"
}

# Write patch wires
set file [open $work/patch_wires.tcl w]
set unrouted {}
foreach net $nets {
    set operations [wire_operations $net]
    if {![llength $operations] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
    puts $file [list [$net getName] $operations]
}
close $file
puts "Route: wires of [llength $nets] patch nets written to $work/patch_wires.tcl"
if {$markers != 0 || $listed != 0} {
    error "Route: $markers router markers left"
}
if {[llength $unrouted]} {
    error "Route: no wire on [join $unrouted {, }]"
}
