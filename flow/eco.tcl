# Post-route ECO

set results $::env(RESULTS_DIR)
set corners {slow typical fast}

# Read each corner's libraries
define_corners {*}$corners
set libraries(slow) $::env(SLOW_LIB_FILES)
set libraries(typical) [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
set libraries(fast) $::env(FAST_LIB_FILES)
foreach corner $corners {
    foreach file $libraries($corner) {
        read_liberty -corner $corner $file
    }
}

# Load the routed block
read_db $results/6_final.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Read the extracted parasitics of the final step
foreach corner $corners {
    read_spef -corner $corner $results/6_final.spef
}

# Report slack and slew at every corner
proc report_corners {title} {
    foreach corner $::corners {
        puts "$title, $corner corner"
        report_checks -scenes $corner -path_delay min_max -format end -group_path_count 1
        report_check_types -scenes $corner -max_slew -violators -max_count 40
    }
}

# Time the functional mode
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
report_corners "Functional mode before the ECO"

# Note every cell and its master, so that only new and changed cells move later
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Repair slew with a small margin under Liberty's 320 ps
repair_design -slew_margin 5

# Repair hold at every corner in the functional mode
repair_timing -hold -hold_margin 5 -verbose
report_corners "Functional mode after repair"

# Repair hold in the shift mode. Its constraints are read over the functional ones, so the
# functional case analysis on scan_en is removed first.
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SHIFT_SDC_FILE)
repair_timing -hold -hold_margin 5 -verbose
report_corners "Shift mode after repair"

# List the new and changed cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "ECO cells: [llength $changed] new or resized"
foreach inst $changed {
    set name [$inst getName]
    set old [expr {[dict exists $masters $name] ? [dict get $masters $name] : "new"}]
    puts "  $name $old -> [[$inst getMaster] getName]"
}

# Place and route the changes, if there are any
if {[llength $changed] == 0} {
    global_route -end_incremental
    puts "ECO: no cell to place or route"
} else {
    # Legalise the new and changed cells alone. Every other placed cell is locked meanwhile.
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Remove the wires of every net on a new or changed cell
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO nets: [llength $nets] to route"

    # Route the changed nets. The router can stop on a pin of an untouched net that has lost
    # its access points (DRT-1231). Remove that net's wires too and route again.
    global_route -end_incremental
    set_thread_count $::env(NUM_CORES)
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
            -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {$attempt == 3 || [llength $pins] == 0} {
            error "ECO routing failed: $message"
        }
        foreach {- pin} $pins {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "ECO routing failed on $pin, which is not in the database"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    puts "ECO: rerouting [$net getName] of $pin"
                }
            }
        }
    }

    # Fill and connect the supplies
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
}

# Write the results
write_db $results/6_eco.odb
write_def $results/6_eco.def
write_verilog $results/6_eco.v

# Stream out the layout as the final step does
exec $::env(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$::env(DESIGN_NAME) \
    -rd in_def=$results/6_eco.def -rd in_files=$::env(GDS_FILES) -rd seal_file= \
    -rd out_file=$results/6_eco.gds -rd tech_file=$::env(OBJECTS_DIR)/klayout.lyt \
    -rd layer_map= -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr

# Time the routed result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_eco.spef
foreach corner $corners {
    read_spef -corner $corner $results/6_eco.spef
}
report_corners "Shift mode after the ECO"
read_sdc $::env(FUNC_SDC_FILE)
report_corners "Functional mode after the ECO"
