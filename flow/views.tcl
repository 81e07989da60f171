# Hand-off views

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
file mkdir $views

# Read one corner's libraries alone. With several loaded, the fast view gets the slow
# clock-to-output, which would hide hold misses at the top.
switch $corner {
    slow {set libs [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]}
    fast {set libs [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]}
    default {error "VIEW_CORNER must be slow or fast, not $corner"}
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_eco.odb

# Extract the routed layout. ASAP7 has one rule set, so both corners share the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# Drop set_driving_cell from the functional constraints. write_timing_model folds the driver
# into every arc, which the SoC's own drivers then count a second time.
set source [open $::env(FUNC_SDC_FILE)]
set lines {}
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        lappend lines $line
    }
}
close $source
set view_sdc $views/${design}_views.sdc
set target [open $view_sdc w]
puts $target [join $lines \n]
close $target
set ::clock_tree_built 1
read_sdc $view_sdc
set_clock_latency -source 0 [all_clocks]

# Write the timing model
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "Wrote $views/${design}_$corner.lib"

# Write the abstract once, with the slow corner.
if {$corner eq "slow"} {
    # Write the abstract with the M7 reservation open. The routing obstructions that kept the
    # router off the reserved tracks would otherwise stand in the LEF as blockages.
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    write_abstract_lef -bloat_factor 0 $views/$design.lef
    puts "Wrote $views/$design.lef"

    # Check that no M7 shape of the abstract comes nearer a reserved track than the layer's spacing
    set m7 [[$block getTech] findLayer M7]
    set dbu [$block getDefUnits]
    set tracks [[$block findTrackGrid $m7] getGridX]
    set origin [lindex $tracks 0]
    set pitch [expr {3 * ([lindex $tracks 1] - $origin)}]
    set keep_out [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
    set lef [open $views/$design.lef]
    set layer ""
    set shapes 0
    set covered 0
    foreach line [split [read $lef] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            continue
        }
        if {$layer eq "M7" && [regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line \
                -> x1 y1 x2 y2]} {
            incr shapes
            set low [expr {round(min($x1, $x2) * $dbu) - $keep_out}]
            set high [expr {round(max($x1, $x2) * $dbu) + $keep_out}]
            set track [expr {int(floor(double($low - $origin) / $pitch)) + 1}]
            if {$origin + $track * $pitch < $high} {
                incr covered
            }
        }
    }
    close $lef
    puts "LEF M7 shapes: $shapes, covering a reserved track: $covered"
    if {$shapes == 0} {
        error "no M7 shape read from the abstract, which holds the M7 straps"
    }
    if {$covered} {
        error "the abstract covers reserved M7 tracks"
    }
}
