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
puts "Reading $::env(RESULTS_DIR)/6_eco.odb at the $corner corner"
read_db $::env(RESULTS_DIR)/6_eco.odb
set block [ord::get_db_block]

# Extract the routed layout. ASAP7 has one rule set, so both corners write the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$design.spef
read_spef $views/$design.spef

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
set view_sdc $::env(OBJECTS_DIR)/${design}_views.sdc
set target [open $view_sdc w]
puts $target [join $lines \n]
close $target
set ::clock_tree_built 1
read_sdc $view_sdc
set_clock_latency -source 0 [all_clocks]

# Write the timing model
set lib_file $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $lib_file

# Give the cell the die's area. The model sums the cells inside, fill left out, which is
# about half the footprint that the SoC must reserve.
set file [open $lib_file]
set text [read $file]
close $file
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
if {![regsub {(cell \([^)]*\) \{\s*area\s*:\s*)[0-9.]+} $text "\\1$die_area" text]} {
    error "no cell area found in $lib_file"
}

# Turn the supply pins into pg_pin groups. The model writes them as plain inputs, which the
# SoC's netlist, without supply ports, would leave floating.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "no nom_voltage found in $lib_file"
}
set maps ""
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set level [expr {$type eq "POWER" ? $voltage : 0}]
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    append maps "  voltage_map ($name, $level);\n"
    set group "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
    if {![regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $group text]} {
        error "no pin $name found in $lib_file"
    }
}
regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1$maps" text

set file [open $lib_file w]
puts -nonewline $file $text
close $file
puts "Wrote $lib_file with area $die_area um2 and supplies at $voltage V"

# Write the abstract with the slow corner, and with the M7 reservation open. The routing
# obstructions that kept the router off the reserved tracks would otherwise stand in the
# LEF as blockages.
if {$corner eq "slow"} {
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    write_abstract_lef -bloat_factor 0 $views/$design.lef
    puts "Wrote $views/$design.lef"
}
