# Chip-level routing trial

source [file join [file dirname [info script]] common.tcl]
set started [clock seconds]
set design $::env(DESIGN_NAME)

# Check the inputs
set block_lef [setting BLOCK_LEF \
    [file normalize [file join [file dirname [info script]] .. build views $design.lef]]]
set trial_dir [setting TRIAL_DIR [file join $::env(REPORTS_DIR) chip_trial]]
set libraries $::env(WC_NLDM_LIB_FILES)
foreach file [concat [list $::env(TECH_LEF) $::env(MAKE_TRACKS) $::env(RCX_RULES) $block_lef] \
        $libraries] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}
file mkdir $trial_dir
puts "chip_trial: block abstract $block_lef"
puts "chip_trial: results in $trial_dir"

# Use four threads at most
set_thread_count [expr {min([ord::thread_count], 4)}]

# Read the technology and the abstract
read_lef $::env(TECH_LEF)
read_lef $block_lef
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster $design]
if {$master eq "NULL"} {
    fail "$block_lef holds no macro $design"
}
set block_width [$master getWidth]
set block_height [$master getHeight]
puts [format "chip_trial: block %.3f x %.3f um" [expr {double($block_width) / $dbu}] \
    [expr {double($block_height) / $dbu}]]

# Round the margin up to a common multiple of the M4 to M7 pitches, so that the block's pins
# and its reserved M7 tracks fall on the top's tracks.
set grid 1
foreach name {M4 M5 M6 M7} {
    set pitch [[$tech findLayer $name] getPitch]
    set a $grid
    set b $pitch
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    set grid [expr {$grid / $a * $pitch}]
}
set margin [expr {round([setting CHIP_MARGIN 20] * $dbu)}]
set margin [expr {($margin + $grid - 1) / $grid * $grid}]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
puts [format "chip_trial: die %.3f x %.3f um, block at (%.3f, %.3f) um, margin a multiple of\
    %.3f um" \
    [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] \
    [expr {double($margin) / $dbu}] [expr {double($margin) / $dbu}] [expr {double($grid) / $dbu}]]

# Collect the abstract's M7 shapes, pins and supply first, then the obstructions
set m7 [$tech findLayer M7]
set m7_shapes {}
foreach mterm [$master getMTerms] {
    set kind [expr {[$mterm getSigType] in {POWER GROUND} ? "supply" : "pin"}]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $m7} {
                lappend m7_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    "$kind [$mterm getName]"]
            }
        }
    }
}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m7} {
        lappend m7_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] obstruction]
    }
}

# Find the reserved tracks that an M7 shape of the block comes nearer than the layer's spacing
set track_origin [expr {round(0.016 * $dbu)}]
set track_step [expr {3 * [$m7 getPitch]}]
set track_count [expr {$block_width / $track_step}]
set keep_out [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set blocked [dict create]
foreach shape $m7_shapes {
    lassign $shape x_min y_min x_max y_max what
    set first [expr {max(0,
        int(floor(double($x_min - $keep_out - $track_origin) / $track_step)) + 1)}]
    set last [expr {min($track_count - 1,
        int(ceil(double($x_max + $keep_out - $track_origin) / $track_step)) - 1)}]
    for {set k $first} {$k <= $last} {incr k} {
        dict lappend blocked $k [format "%s at x %.3f to %.3f, y %.3f to %.3f um" $what \
            [expr {double($x_min) / $dbu}] [expr {double($x_max) / $dbu}] \
            [expr {double($y_min) / $dbu}] [expr {double($y_max) / $dbu}]]
    }
}
set usable [expr {$track_count - [dict size $blocked]}]
puts "chip_trial: [llength $m7_shapes] M7 shapes in the abstract,\
    $usable of $track_count reserved tracks free"
dict for {k reasons} $blocked {
    puts "chip_trial:   track $k blocked by [lindex $reasons 0]"
}

# Create the top with the block fixed in the middle
set chip [odb::dbChip_create $db $tech chip_trial]
set top [odb::dbBlock_create $chip chip_trial]
$top setDefUnits $dbu
$top setDieArea [odb::new_Rect 0 0 $die_width $die_height]
set decoder [odb::dbInst_create $top $master decoder]
$decoder setOrigin $margin $margin
$decoder setPlacementStatus FIRM

# Print every problem and stop if there is one
proc stop_on {problems} {
    if {[llength $problems]} {
        foreach problem [lrange $problems 0 end-1] {
            puts "FAIL: $problem"
        }
        fail [lindex $problems end]
    }
}

# Make a top port with its net on the die edge
set port_depth [expr {round(0.2 * $dbu)}]
proc add_port {net name direction layer x_min y_min x_max y_max} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $direction
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
    $bpin setPlacementStatus FIRM
}

# Connect every signal pin to a port on its own side, straight across the margin. A pin off
# the edge is joined from its nearest side, so that the router shows whether it can be reached.
set signal_nets {}
set sides [dict create west 0 east 0 south 0 north 0]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [$box getTechLayer]
    set x_min [expr {[$box xMin] + $margin}]
    set x_max [expr {[$box xMax] + $margin}]
    set y_min [expr {[$box yMin] + $margin}]
    set y_max [expr {[$box yMax] + $margin}]
    set insets [list west [$box xMin] east [expr {$block_width - [$box xMax]}] \
        south [$box yMin] north [expr {$block_height - [$box yMax]}]]
    lassign [lsort -integer -stride 2 -index 1 $insets] side inset
    if {$inset > 0} {
        puts [format "chip_trial: signal pin %s lies %.3f um inside the block's %s edge" $name \
            [expr {double($inset) / $dbu}] $side]
    }
    switch $side {
        west {set port [list 0 $y_min $port_depth $y_max]}
        east {set port [list [expr {$die_width - $port_depth}] $y_min $die_width $y_max]}
        south {set port [list $x_min 0 $x_max $port_depth]}
        north {set port [list $x_min [expr {$die_height - $port_depth}] $x_max $die_height]}
    }
    set net [odb::dbNet_create $top $name]
    add_port $net $name [$mterm getIoType] $layer {*}$port
    [$decoder findITerm $name] connect $net
    dict incr sides $side
    lappend signal_nets $net
}
puts "chip_trial: [llength $signal_nets] signal nets, by side [dict get $sides west] west,\
    [dict get $sides east] east, [dict get $sides south] south, [dict get $sides north] north"

# Run a cascade wire from the south edge to the north edge on every free reserved track
set cascade_nets [dict create]
set half_width [expr {[$m7 getWidth] / 2}]
for {set k 0} {$k < $track_count} {incr k} {
    if {[dict exists $blocked $k]} {
        continue
    }
    set x [expr {$margin + $track_origin + $k * $track_step}]
    set net [odb::dbNet_create $top cascade_$k]
    add_port $net cascade_south_$k INPUT $m7 [expr {$x - $half_width}] 0 \
        [expr {$x + $half_width}] $port_depth
    add_port $net cascade_north_$k OUTPUT $m7 [expr {$x - $half_width}] \
        [expr {$die_height - $port_depth}] [expr {$x + $half_width}] $die_height
    dict set cascade_nets $k $net
}
puts "chip_trial: [dict size $cascade_nets] cascade nets"
ord::design_created

# Make the tracks and check that every reserved track lies on one
source $::env(MAKE_TRACKS)
set m7_grid [$top findTrackGrid $m7]
set m7_origin [lindex [$m7_grid getGridX] 0]
set m7_pitch [expr {[lindex [$m7_grid getGridX] 1] - $m7_origin}]
if {($margin + $track_origin - $m7_origin) % $m7_pitch} {
    fail "the block's reserved tracks miss the top's M7 tracks"
}
puts "chip_trial: M7 tracks from [expr {double($m7_origin) / $dbu}] um at\
    [expr {double($m7_pitch) / $dbu}] um, reserved tracks on them"

# Route the signal nets globally, with the cascade nets held out as special nets
puts "chip_trial: global routing"
dict for {k net} $cascade_nets {
    $net setSpecial
}
set_routing_layers -signal M4-M7
set_global_routing_layer_adjustment M4-M7 0.25
utl::teeStringBegin
global_route -allow_congestion -verbose \
    -congestion_report_file [file join $trial_dir congestion.rpt]
set global_log [utl::teeStringEnd]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $global_log -> overflow]} {
    fail "no overflow total in the global router's report"
}
puts "chip_trial: global routing overflow $overflow"
set problems {}
if {$overflow > 0} {
    lappend problems "global routing overflows by $overflow"
}

# Guide each cascade wire straight up its own track. The global router closes every gcell that
# a macro obstruction touches, so it reads the block's M7 channels, narrower than a gcell, as
# blocked and sends the cascade wires around the block.
set columns [concat [[$top getGCellGrid] getGridX] $die_width]
dict for {k net} $cascade_nets {
    $net clearSpecial
    set x [expr {$margin + $track_origin + $k * $track_step}]
    set left 0
    set right $die_width
    foreach column $columns {
        if {$column <= $x - $half_width} {
            set left $column
        } elseif {$column >= $x + $half_width && $column < $right} {
            set right $column
        }
    }
    odb::dbGuide_create $net $m7 $m7 [odb::new_Rect $left 0 $right $die_height] 0
}
puts "chip_trial: [dict size $cascade_nets] cascade nets guided on M7 along their tracks"

# Route in detail
puts "chip_trial: detailed routing on [thread_count] threads"
set drc_file [file join $trial_dir drc.rpt]
if {[catch {detailed_route -output_drc $drc_file -verbose 1} message]} {
    lappend problems "detailed routing stopped with $message"
    stop_on $problems
}
set markers [drt::detailed_route_num_drvs]
puts "chip_trial: detailed routing left $markers markers"
if {$markers > 0} {
    lappend problems "detailed routing left $markers markers, listed in $drc_file"
}
write_def [file join $trial_dir chip_trial.def]

# Collect the routed shapes of a net, vias by their bounding box
proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
            lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}

# Tell whether any of the shapes touches a rectangle
proc touches {boxes target} {
    foreach box $boxes {
        lassign $box layer x_min y_min x_max y_max
        if {$x_min <= [$target xMax] && $x_max >= [$target xMin] &&
                $y_min <= [$target yMax] && $y_max >= [$target yMin]} {
            return 1
        }
    }
    return 0
}

# Check that every signal pin has a routed net reaching both the pin and the port
set open {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set iterm [$decoder findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        lappend open "$name (no net)"
        continue
    }
    set boxes [wire_boxes $net]
    set port [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    if {![touches $boxes [$iterm getBBox]] || ![touches $boxes [$port getBBox]]} {
        lappend open "$name (not routed from port to pin)"
    }
}
if {[llength $open]} {
    lappend problems "[llength $open] signal pins without a routed net: [lrange $open 0 9]"
}
set routed [expr {[llength $signal_nets] - [llength $open]}]
puts "chip_trial: $routed signal pins routed to their ports"

# Check that every cascade wire joins its ports and crosses the block on M7 along its own
# track. Count the wires that run straight from port to port, since the router may jog in the
# margins.
set block_bottom $margin
set block_top [expr {$margin + $block_height}]
set strays {}
set straight 0
dict for {k net} $cascade_nets {
    set x [expr {$margin + $track_origin + $k * $track_step}]
    set boxes [wire_boxes $net]
    set ports {}
    foreach bterm [$net getBTerms] {
        lappend ports [[lindex [$bterm getBPins] 0] getBBox]
    }
    set covered $block_bottom
    set jogs 0
    foreach box [lsort -integer -index 2 $boxes] {
        lassign $box layer x_min y_min x_max y_max
        if {$layer ne "M7" || $x_min != $x - $half_width || $x_max != $x + $half_width} {
            incr jogs
            if {$y_max > $block_bottom && $y_min < $block_top} {
                set covered -1
            }
        } elseif {$covered >= 0 && $y_min <= $covered} {
            set covered [expr {max($covered, $y_max)}]
        }
    }
    if {$covered < $block_top || ![touches $boxes [lindex $ports 0]] ||
            ![touches $boxes [lindex $ports 1]]} {
        lappend strays $k
    } elseif {!$jogs} {
        incr straight
    }
}
if {[llength $strays]} {
    lappend problems "[llength $strays] cascade wires leave their track over the block or miss a\
        port: tracks [lrange $strays 0 19]"
}
set on_track [expr {[dict size $cascade_nets] - [llength $strays]}]
puts "chip_trial: $on_track cascade wires on their tracks across the block, $straight straight\
    from port to port"

# Extract the wires
puts "chip_trial: extracting"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_file [file join $trial_dir chip_trial.spef]
write_spef $spef_file

# Time the cascade wires at SS, driven by a buffer at the south port and loading one buffer's
# input at the north port
source $::env(PLATFORM_TCL)
foreach lib $libraries {
    read_liberty $lib
}
read_spef $spef_file
set driver [setting CASCADE_DRIVER BUFx4_ASAP7_75t_L]
set driver_cell [lindex [get_lib_cells */$driver] 0]
if {$driver_cell eq ""} {
    fail "no cell $driver in the slow libraries"
}
set load [get_property [get_lib_pins [get_full_name $driver_cell]/A] capacitance]
set load [format %.3f [setting CASCADE_LOAD $load]]
puts "chip_trial: cascade wires driven by $driver at the south port, $load fF at the north port"
foreach k [dict keys $cascade_nets] {
    set_driving_cell -lib_cell $driver -pin Y [get_ports cascade_south_$k]
    set_load $load [get_ports cascade_north_$k]
}

# Report each wire's delay from port to port
set wires_file [file join $trial_dir cascade_wires.txt]
set wires [open $wires_file w]
puts $wires "# driver $driver at the south port, load $load fF at the north port, slow corner"
puts $wires [join {track x_block_um on_track length_um delay_rise_ps delay_fall_ps elmore_ps} \t]
set delays {}
set elmores {}
dict for {k net} $cascade_nets {
    set edge [get_timing_edges -from [get_ports cascade_south_$k] -to [get_ports cascade_north_$k]]
    set rise [get_property $edge delay_max_rise]
    set fall [get_property $edge delay_max_fall]
    set elmore [expr {[sta::find_elmore [sta::get_port_pin [get_ports cascade_south_$k]] \
        [sta::get_port_pin [get_ports cascade_north_$k]] rise max] * 1e12}]
    set length 0
    foreach box [wire_boxes $net] {
        lassign $box layer x_min y_min x_max y_max
        if {$layer ne "via"} {
            set length [expr {$length + abs(($x_max - $x_min) - ($y_max - $y_min))}]
        }
    }
    set length [expr {double($length) / $dbu}]
    set kept [expr {$k ni $strays}]
    if {$kept} {
        lappend delays [expr {max($rise, $fall)}]
        lappend elmores $elmore
    }
    puts $wires [format "%d\t%.3f\t%s\t%.3f\t%.2f\t%.2f\t%.2f" $k \
        [expr {double($track_origin + $k * $track_step) / $dbu}] [expr {$kept ? "yes" : "no"}] \
        $length $rise $fall $elmore]
}
close $wires

# Summarise the wires that kept their tracks
foreach name {delays elmores} {
    set values [lsort -real [set $name]]
    if {![llength $values]} {
        set summary($name) "none"
        continue
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set summary($name) [format "min %.2f, mean %.2f, max %.2f ps" [lindex $values 0] \
        [expr {$sum / [llength $values]}] [lindex $values end]]
}
puts "chip_trial: cascade wire delay at SS, worse of rise and fall: $summary(delays)"
puts "chip_trial: cascade wire Elmore delay: $summary(elmores)"
puts "chip_trial: every wire in $wires_file"
foreach file [list $drc_file $spef_file $wires_file] {
    if {![file exists $file]} {
        lappend problems "$file was not written"
    }
}
puts "chip_trial: $usable of $track_count reserved tracks usable, $on_track routed on them,\
    $routed of [llength $signal_nets] signal pins routed, overflow $overflow, $markers markers,\
    [expr {[clock seconds] - $started}] s"
stop_on $problems
puts "chip_trial: PASS"
