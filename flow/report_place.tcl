# Placed timing report

# Read the placed database at the slow corner, with the functional mode's constraints
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(PLACED_ODB)
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summarize the cells
set cells 0
set flops 0
set gates 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match SDFH* $name] || [string match DFF* $name]} {
        incr flops
    }
    if {[string match ICG* $name]} {
        incr gates
    }
    if {[string match *_SL $name]} {
        incr slvt
    }
}
puts "Cells $cells, flops $flops, clock gates $gates, SLVT $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%)"

# Report setup with placement parasitics and ideal clocks
report_tns
report_wns
foreach clock {core_clk ctrl_clk} {
    set worst [lindex [find_timing_paths -path_delay max -to [get_clocks $clock]] 0]
    puts "Worst slack to $clock: [format %.1f [get_property $worst slack]] ps"
}

# List the worst paths, one for each endpoint, with their stages
set paths [find_timing_paths -path_delay max -group_path_count 40 -unique_paths_to_endpoint \
    -slack_max 0]
puts [format "%8s %6s  %-60s %s" slack stages startpoint endpoint]
foreach path $paths {
    set stages {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        lappend stages [get_full_name [get_cells -of_objects $pin]]
    }
    puts [format "%8.1f %6d  %-60s %s" [get_property $path slack] [llength [lsort -unique $stages]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Show the three worst paths in full
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
