# Hand-off view check

set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set passed 0
set failures 0

proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "  ok    $message"
        incr ::passed
    } else {
        puts "  FAIL  $message"
        incr ::failures
    }
}

proc finish {} {
    if {$::failures} {
        puts "check_views: $::failures of [expr {$::passed + $::failures}] checks FAILED"
        exit 1
    }
    puts "check_views: $::passed checks passed"
    exit 0
}

# Confirm that every view is there
puts "Views in $views"
set files [list $design.gds $design.lef $design.v $design.spef ${design}_slow.lib \
    ${design}_fast.lib func.sdc shift.sdc]
foreach name $files {
    set path $views/$name
    check {[file exists $path] && [file size $path] > 0} "$name written"
}
if {$failures} {
    finish
}

# Read the die and the M7 track grid from the final DEF
set def_file $::env(RESULTS_DIR)/6_eco.def
puts "Reading the die from $def_file"
set def [open $def_file]
while {[gets $def line] >= 0 && ![string match "COMPONENTS *" $line]} {
    regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> die_x1 die_y1 die_x2 die_y2
    regexp {^TRACKS X (\d+) DO \d+ STEP (\d+) LAYER M7 } $line -> m7_origin m7_pitch
}
close $def
if {![info exists die_x2] || ![info exists m7_origin]} {
    check 0 "DIEAREA and M7 tracks read from $def_file"
    finish
}

# Read the netlist
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
puts "Reading $views/$design.v"
read_verilog $views/$design.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ports [dict create]
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
check {[dict size $ports] > 0} "netlist has [dict size $ports] ports"

# Find the inputs that nothing reads and the outputs tied to a constant. They get no arc in
# the timing views.
set unused {}
foreach bterm [$block getBTerms] {
    set iterms [[$bterm getNet] getITerms]
    if {[$bterm getIoType] eq "INPUT" && [llength $iterms] == 0} {
        lappend unused [$bterm getName]
    }
    set driver [expr {[llength $iterms] == 1 ? [[[lindex $iterms 0] getInst] getMaster] : "NULL"}]
    if {[$bterm getIoType] eq "OUTPUT" && $driver ne "NULL" && [string match TIE* [$driver getName]]} {
        lappend unused [$bterm getName]
    }
}

# Read the SPEF onto the netlist. Drivers whose net has no load (the clock tree's load cells
# and the unused address bits) have no wire, so they may stay unannotated.
puts "Reading $views/$design.spef"
read_spef $views/$design.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set loaded {}
foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S+)/(\S+)\s*$} $line -> instance pin]} {
        set net [[[$block findInst $instance] findITerm $pin] getNet]
    } elseif {[regexp {^\s*(\S+)\s*$} $line -> port]} {
        set net [[$block findBTerm $port] getNet]
    } else {
        continue
    }
    incr unannotated
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend loaded [string trim $line]
    }
}
check {[regexp {Found 0 partially unannotated drivers} $annotation] && [llength $loaded] == 0} \
    "SPEF annotates every driver with a load ($unannotated without one) [lrange $loaded 0 5]"

# Compare a view's pins with the netlist's ports
proc check_pins {view pins} {
    set missing {}
    set wrong {}
    dict for {name direction} $::ports {
        if {![dict exists $pins $name]} {
            lappend missing $name
        } elseif {[dict get $pins $name] ne $direction} {
            lappend wrong "$name [dict get $pins $name]"
        }
    }
    set extra [lmap name [dict keys $pins] {expr {[dict exists $::ports $name] ? [continue] : $name}}]
    check {[llength $missing] == 0} "$view has every port of the netlist [lrange $missing 0 5]"
    check {[llength $extra] == 0} "$view has no pin outside the netlist [lrange $extra 0 5]"
    check {[llength $wrong] == 0} "$view pin directions match the netlist [lrange $wrong 0 5]"
}

# Read the abstract
puts "Reading $views/$design.lef"
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    check 0 "LEF holds a macro named $design"
    finish
}
set width [$master getWidth]
set height [$master getHeight]
check {$width == $die_x2 - $die_x1 && $height == $die_y2 - $die_y1} [format \
    "LEF SIZE %.3f x %.3f um equals the die %.3f x %.3f um" [expr {$width / double($dbu)}] \
    [expr {$height / double($dbu)}] [expr {($die_x2 - $die_x1) / double($dbu)}] \
    [expr {($die_y2 - $die_y1) / double($dbu)}]]

# Sort the abstract's pins into signal and supply, and find the signal pins off the edge
set pins [dict create]
set supplies {}
set inside {}
set m7 [[$block getTech] findLayer M7]
set m7_shapes {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies "$name [$mterm getSigType]"
    } else {
        dict set pins $name [string tolower [$mterm getIoType]]
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $m7} {
                lappend m7_shapes [list [$box xMin] [$box xMax] "pin $name"]
            }
        }
        set bbox [$mpin getBBox]
        if {[$mterm getSigType] ni {POWER GROUND} && [$bbox xMin] > 0 && [$bbox yMin] > 0 &&
                [$bbox xMax] < $width && [$bbox yMax] < $height} {
            lappend inside $name
        }
    }
}
check_pins LEF $pins
check {[llength $inside] == 0} "every LEF signal pin on the die edge [lrange $inside 0 5]"
check {[lsort $supplies] eq {{VDD POWER} {VSS GROUND}}} "LEF supply pins: [lsort $supplies]"

# Check that no M7 shape of the abstract comes nearer a reserved track than the layer's
# spacing. The SoC reserves M7 tracks 0, 3, 6 and so on from the die's west edge.
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m7} {
        lappend m7_shapes [list [$box xMin] [$box xMax] obstruction]
    }
}
set keep_out [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set reserved_pitch [expr {3 * $m7_pitch}]
set covered {}
foreach shape $m7_shapes {
    lassign $shape x_min x_max what
    set track [expr {max(0, int(floor(double($x_min - $keep_out - $m7_origin) / $reserved_pitch)) + 1)}]
    set centre [expr {$m7_origin + $track * $reserved_pitch}]
    if {$centre < $x_max + $keep_out} {
        lappend covered [format "%s at x %.3f covers track %d" $what \
            [expr {$x_min / double($dbu)}] [expr {3 * $track}]]
    }
}
check {[llength $m7_shapes] > 0} "LEF holds [llength $m7_shapes] M7 shapes (the M7 straps)"
check {[llength $covered] == 0} "no LEF M7 shape on a reserved track [lrange $covered 0 3]"

# Check each corner's Liberty view
set clocks {core_clk ctrl_clk}
set die_area [expr {double($die_x2 - $die_x1) * ($die_y2 - $die_y1) / $dbu / $dbu}]
foreach corner {slow fast} {
    set library ${design}_$corner
    puts "Reading $views/$library.lib"
    read_liberty $views/$library.lib
    set cell [get_lib_cells -quiet $library/$design]
    if {$cell eq ""} {
        check 0 "$library holds a cell named $design"
        continue
    }
    set area [get_property $cell area]
    check {abs($area - $die_area) < 0.01} "$library area $area um2 equals the die's"

    # Sort its pins
    set pins [dict create]
    foreach pin [get_lib_pins $library/$design/*] {
        if {![$pin is_bus]} {
            dict set pins [$pin name] [get_property $pin direction]
        }
    }
    check_pins $library $pins

    # Collect the arcs by pin and clock
    set arcs [dict create]
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        set to [$arc_set to]
        if {$from eq "NULL"} {
            dict lappend arcs [$to name] [$arc_set role]
        } else {
            dict lappend arcs [$to name] "[$arc_set role] [$from name]"
        }
    }

    # Require a check at each functional input and a clock-to-output arc at each output,
    # against the port's own clock. Scan ports are listed, since the model is functional.
    set missing {}
    set scan {}
    set functional 0
    dict for {name direction} $ports {
        if {$name in $clocks || $name in $unused} {
            continue
        }
        set clock [expr {[string match s_axil_* $name] || $name eq "ctrl_rst_n" ? "ctrl_clk" : "core_clk"}]
        set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
        if {[string match scan_* $name]} {
            lappend scan "$name [llength $found]"
            continue
        }
        incr functional
        if {$direction eq "input"} {
            set needed [list "setup $clock" "hold $clock"]
        } else {
            set needed [list "Reg Clk to Q $clock"]
        }
        foreach arc $needed {
            if {$arc ni $found} {
                lappend missing "$name ($arc)"
            }
        }
    }
    check {[llength $missing] == 0} \
        "$library arcs at all $functional functional ports against their clock [lrange $missing 0 5]"
    foreach clock $clocks {
        check {[dict exists $arcs $clock] && "max clock tree path" in [dict get $arcs $clock]} \
            "$library gives the clock tree latency at $clock"
    }
    set bare [lmap entry $scan {expr {[lindex $entry 1] == 0 ? [lindex $entry 0] : [continue]}}]
    puts "  note  $library scan ports: [llength $scan], without an arc: [llength $bare] ($bare)"
    puts "  note  $library unused inputs and tied outputs, without an arc: [llength $unused] ($unused)"
}

finish
