# Hold takeback report

source [file normalize [file dirname [info script]]/common.tcl]

set libraries [setting FAST_LIB_FILES]
set grt_odb [setting GRT_ODB]
set odb [setting ODB]
set spef [setting SPEF "[file rootname $odb].spef"]
set limit [setting LIMIT 30]
set mode [setting HOLD_MODE func]
set constraints [file normalize [file dirname [info script]]/../constraints]
set sdc [expr {$mode eq "func" ? [setting FUNC_SDC_FILE $constraints/func.sdc] : [setting SHIFT_SDC_FILE $constraints/shift.sdc]}]
foreach path [concat $grt_odb $odb $spef $sdc $libraries] {
    if {![file readable $path]} {
        fail "cannot read '$path'"
    }
}
foreach file $libraries {
    read_liberty $file
}

proc hold_ends {limit} {
    set ends [dict create]
    foreach end [find_timing_paths -path_delay min -slack_max $limit -group_path_count 100000 \
            -endpoint_path_count 1] {
        dict set ends [get_full_name [get_property $end endpoint]] [get_property $end slack]
    }
    return $ends
}

# Time the globally routed database as the flow's repair sees it
set ::clock_tree_built 1
read_db $grt_odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $sdc
estimate_parasitics -global_routing
set before [hold_ends $limit]
puts "Global routing: [dict size $before] endpoints under $limit ps"

# The routed layout, in a second session, so that nothing of the first stays
set routed [file tempfile script routed.tcl]
puts $routed [list set argv [list $odb $spef $sdc $limit]]
puts $routed {
    foreach file $::env(FAST_LIB_FILES) {
        read_liberty $file
    }
    lassign $argv odb spef sdc limit
    set ::clock_tree_built 1
    read_db $odb
    read_sdc $sdc
    read_spef $spef
    foreach end [find_timing_paths -path_delay min -slack_max $limit -group_path_count 100000 \
            -endpoint_path_count 1] {
        puts "END [get_full_name [get_property $end endpoint]] [get_property $end slack]"
    }
}
close $routed
set after [dict create]
foreach line [split [exec openroad -exit -no_init -no_splash $script 2>@ stderr] \n] {
    if {[regexp {^END (\S+) (\S+)$} $line - end slack]} {
        dict set after $end $slack
    }
}
file delete $script
puts "Routed: [dict size $after] endpoints under $limit ps"

set losses {}
foreach end [dict keys $after] {
    if {![dict exists $before $end]} {
        continue
    }
    lappend losses [list [expr {[dict get $before $end] - [dict get $after $end]}] $end \
        [dict get $before $end] [dict get $after $end]]
}
set losses [lsort -real -decreasing -index 0 $losses]
puts "Endpoints under $limit ps in both: [llength $losses]"
foreach entry [lrange $losses 0 29] {
    puts [format "  lost %6.1f ps: %7.1f -> %7.1f  %s" [lindex $entry 0] [lindex $entry 2] [lindex $entry 3] [lindex $entry 1]]
}
foreach bound {0 2 4 6 8 10 15} {
    set count [llength [lmap entry $losses {if {[lindex $entry 0] > $bound} {set entry} else continue}]]
    puts "  losing over $bound ps: $count"
}
foreach bound {0 5 10 13} {
    set count [llength [lmap end [dict keys $after] {if {[dict get $after $end] < $bound} {set end} else continue}]]
    puts "  routed under $bound ps: $count"
}
puts "Hold takeback report done, $mode mode"
