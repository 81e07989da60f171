# Hold buffer census

source [file normalize [file dirname [info script]]/common.tcl]

set results [setting DATABASES [setting RESULTS_DIR]]
set output_dir [setting CENSUS_DIR [pwd]]
set margin [setting HOLD_SLACK_MARGIN 10]
set constraints [file normalize [file dirname [info script]]/../constraints]
set sdc(func) [setting FUNC_SDC_FILE $constraints/func.sdc]
set sdc(shift) [setting SHIFT_SDC_FILE $constraints/shift.sdc]
set sessions {{func slow} {func fast} {shift slow} {shift fast}}

# A hold buffer is named as repair_timing names it (holdN) or as the ECO's own pass does
proc is_hold_buffer {name} {
    return [regexp {^(hold|eco_hold_)\d+$} $name]
}

proc read_table {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    return [lmap line $lines {split $line \t}]
}

# Time one mode at one corner and leave the worst hold path through each chain
if {[setting CENSUS_SESSION] ne ""} {
    lassign [setting CENSUS_SESSION] mode corner
    puts "Session $mode $corner: reading Liberty, $results/6_eco.odb and 6_eco.spef"
    foreach file [corner_libraries $corner] {
        read_liberty $file
    }
    read_db $results/6_eco.odb
    read_spef $results/6_eco.spef
    set ::clock_tree_built 1
    read_sdc $sdc($mode)

    # Find the worst path through the head of each chain
    set chains [read_table $output_dir/chains.tsv]
    set file [open $output_dir/paths_${mode}_$corner.tsv w]
    set count 0
    foreach chain $chains {
        set members [lassign $chain id head]
        set found [find_timing_paths -through [get_pins $head/A] -path_delay min -group_path_count 1]
        if {![llength $found]} {
            puts $file [join [list $id none] \t]
            continue
        }
        set end [lindex $found 0]
        set entry ""
        set exit ""
        foreach point [get_property $end points] {
            set pin [get_full_name [get_property $point pin]]
            set inst [lindex [split $pin /] 0]
            if {$inst in $members} {
                if {$entry eq ""} {
                    set entry [get_property $point arrival]
                }
                set exit [get_property $point arrival]
            }
        }
        puts $file [join [list $id path [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
            [expr {$exit - $entry}]] \t]
        if {[incr count] % 500 == 0} {
            puts "Session $mode $corner: $count of [llength $chains] chains"
        }
    }
    close $file

    # Keep the clock arrival at every register and gate, midway between early and late
    if {$mode eq "func"} {
        set file [open $output_dir/arrivals_$corner.tsv w]
        set pins [sta::all_registers -clock_pins]
        foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
            lappend pins [get_pins [get_full_name $cell]/CLK]
        }
        foreach pin $pins {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {[string is double -strict $early] && [string is double -strict $late]} {
                puts $file [join [list [get_full_name $pin] [expr {($early + $late) / 2.0}]] \t]
            }
        }
        close $file
    }
    puts "Session $mode $corner done"
    exit 0
}

# Check the inputs
set stages {place 3_place cts 4_cts grt 5_1_grt route 6_final eco 6_eco}
set inputs [list $results/6_eco.spef $sdc(func) $sdc(shift)]
foreach {stage database} $stages {
    lappend inputs $results/$database.odb
}
foreach path [concat $inputs [corner_libraries slow] [corner_libraries fast]] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
file mkdir $output_dir

# Attribute each hold buffer to the first stage that has it
set stage_of [dict create]
foreach {stage database} $stages {
    set db [odb::dbDatabase_create]
    odb::read_db $db $results/$database.odb
    set block [[$db getChip] getBlock]
    set present 0
    set added 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![is_hold_buffer $name]} {
            continue
        }
        incr present
        if {![dict exists $stage_of $name]} {
            dict set stage_of $name $stage
            incr added
        }
    }
    puts "$database.odb: [llength [$block getInsts]] cells, $present hold buffers, $added first seen here"
    if {$stage ne "eco"} {
        odb::dbDatabase_destroy $db
    }
}

# Map the timer's names to the final database's cells
set cell_of [dict create]
foreach inst [$block getInsts] {
    dict set cell_of [string map {\\ {}} [$inst getName]] $inst
}

# Group the buffers that drive one another into chains
set buffers [lsort -dictionary [lsearch -all -inline -regexp [dict keys $cell_of] {^(hold|eco_hold_)\d+$}]]
foreach name [dict keys $stage_of] {
    if {$name ni $buffers} {
        puts "$name of stage [dict get $stage_of $name] is gone from 6_eco.odb"
    }
}
set parent [dict create]
foreach name $buffers {
    set net [[[dict get $cell_of $name] findITerm A] getNet]
    if {$net eq "NULL"} {
        fail "$name has no input net"
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_hold_buffer [[$driver getInst] getName]]} {
        dict set parent $name [[$driver getInst] getName]
    }
}
proc head_of {name} {
    while {[dict exists $::parent $name]} {
        set name [dict get $::parent $name]
    }
    return $name
}
set chains [dict create]
foreach name $buffers {
    dict lappend chains [head_of $name] $name
}
set file [open $output_dir/chains.tsv w]
set id 0
dict for {head members} $chains {
    set chain_of([incr id]) [list $head $members]
    puts $file [join [concat $id $head $members] \t]
}
close $file
puts "[llength $buffers] hold buffers in 6_eco.odb, in $id chains"

# Time both modes at both corners, one session each and three at a time, so that with this
# one no more than four threads run
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
proc finish_session {entry} {
    lassign $entry session channel
    if {[catch {close $channel} message]} {
        fail "the $session session failed: $message"
    }
    puts "The $session session is done"
}
set running {}
set ::env(CENSUS_DIR) $output_dir
set ::env(DATABASES) $results
# CENSUS_REUSE=1 takes the sessions' files from an earlier run of the same chains, to redo
# the tables alone
foreach session [expr {[setting CENSUS_REUSE] eq "1" ? {} : $sessions}] {
    if {[llength $running] == 3} {
        set running [lassign $running first]
        finish_session $first
    }
    set ::env(CENSUS_SESSION) $session
    set log $output_dir/session_[join $session _].log
    puts "Starting the $session session, log $log"
    lappend running [list $session [open |[list $openroad -exit -no_init -no_splash -threads 1 \
        [file normalize [info script]] >& $log] w]]
}
unset -nocomplain ::env(CENSUS_SESSION)
foreach entry $running {
    finish_session $entry
}

# Read the sessions' paths and clock arrivals
foreach session $sessions {
    foreach row [read_table $output_dir/paths_[join $session _].tsv] {
        set timed([lindex $row 0],$session) [lrange $row 1 end]
    }
}
foreach corner {slow fast} {
    foreach row [read_table $output_dir/arrivals_$corner.tsv] {
        set arrival([lindex $row 0],$corner) [lindex $row 1]
    }
}

# The clock pin of a path's start or end, or the port
proc clock_pin {name} {
    if {[string first / $name] < 0} {
        return $name
    }
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    foreach terminal {CLK clk} {
        if {[info exists ::arrival($inst/$terminal,slow)]} {
            return $inst/$terminal
        }
    }
    fail "$name is on no clocked cell"
}

# The branch of the tree that clocks a pin: the clock gate above it, the SRAM's clock
# buffer, or the clock port alone
proc branch_of {pin} {
    global branch_cache
    if {[string first / $pin] < 0} {
        return "port $pin"
    }
    if {[info exists branch_cache($pin)]} {
        return $branch_cache($pin)
    }
    set split [string last / $pin]
    set inst [dict get $::cell_of [string range $pin 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    set gate ""
    set sram_buffer ""
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set cell [$driver getInst]
        set name [string map {\\ {}} [$cell getName]]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            if {$gate eq ""} {
                set gate [regsub {\.u_icg$} $name {}]
            }
            set net [[$cell findITerm CLK] getNet]
        } else {
            if {[string match clkbuf_*_u_macro $name]} {
                set sram_buffer $name
            }
            set net [[$cell findITerm A] getNet]
        }
    }
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
        fail "the clock of $pin comes from no port"
    }
    set clock [[lindex $ports 0] getName]
    if {$sram_buffer ne ""} {
        set branch "SRAM $sram_buffer"
    } elseif {$gate ne ""} {
        set branch "$clock $gate"
    } else {
        set branch "$clock ungated"
    }
    set branch_cache($pin) $branch
    return $branch
}

proc path_kind {start end} {
    set end_cell [string range $end 0 [expr {[string last / $end] - 1}]]
    if {[string first / $end] > 0 && [[[dict get $::cell_of $end_cell] getMaster] isBlock]} {
        return "SRAM input"
    } elseif {[string first / $start] < 0} {
        return "input port"
    } elseif {[string match */SI $end]} {
        return "scan Q to SI"
    } elseif {[string first / $end] > 0 && [regexp {/(D|SE)$} $end]
            && ![[[dict get $::cell_of [string range $start 0 [expr {[string last / $start] - 1}]]] getMaster] isBlock]} {
        return "functional"
    }
    return "other"
}

# Classify each chain by its worst path over the sessions
set records {}
set buffer_records {}
for {set id 1} {$id <= [array size chain_of]} {incr id} {
    lassign $chain_of($id) head members
    set worst ""
    set needs {}
    foreach session $sessions {
        if {![info exists timed($id,$session)]} {
            fail "chain $id ($head) has no result in the $session session"
        }
        lassign $timed($id,$session) found slack start end delay
        if {$found ne "path"} {
            continue
        }
        if {$slack - $delay < $margin} {
            lappend needs [join $session " "]
        }
        if {$worst eq "" || $slack < [lindex $worst 1]} {
            set worst [list $session $slack $start $end $delay]
        }
    }
    if {$worst eq ""} {
        fail "chain $id ($head, [llength $members] buffers) is on no timed hold path"
    }
    lassign $worst session slack start end delay
    set launch [clock_pin $start]
    set capture [clock_pin $end]
    set skews {}
    foreach corner {slow fast} {
        if {[string first / $launch] < 0 || [string first / $capture] < 0} {
            lappend skews -
        } else {
            lappend skews [format %.1f [expr {$arrival($capture,$corner) - $arrival($launch,$corner)}]]
        }
    }
    set stage [dict get $stage_of [lindex $members 0]]
    foreach name $members {
        set own [dict get $stage_of $name]
        if {[lsearch -exact {place cts grt route eco} $own] < [lsearch -exact {place cts grt route eco} $stage]} {
            set stage $own
        }
    }
    set record [list $id [llength $members] $stage [path_kind $start $end] $start $end \
        [branch_of $launch] [branch_of $capture] {*}$skews [format %.1f $delay] \
        [join $session " "] [format %.1f $slack] [expr {[llength $needs] ? [join $needs ", "] : "none"}]]
    lappend records $record
    foreach name $members {
        lappend buffer_records [lreplace $record 2 2 [dict get $stage_of $name]]
    }
}

# List the chains
set header {{Chain Buffers Stage Kind Start End Launch Capture "Skew SS" "Skew FF" Delay Worst Slack Needed}}
set file [open $output_dir/hold_chains.tsv w]
foreach record $records {
    puts $file [join $record \t]
}
close $file
set file [open $output_dir/hold_chains.rst w]
puts $file [format_table "Hold buffer chains of 6_eco.odb, worst path over both modes and corners (ps)" \
    $header $records]
close $file
puts "Chains listed in $output_dir/hold_chains.rst"

# Count buffers by stage and one other field
proc count_by {field values} {
    set counts [dict create]
    foreach record $::buffer_records {
        dict incr counts [list [lindex $record 2] [lindex $record $field]]
    }
    set rows {}
    foreach stage {cts grt route eco} {
        set row [list $stage]
        set total 0
        foreach value $values {
            set count [expr {[dict exists $counts [list $stage $value]] ? [dict get $counts [list $stage $value]] : 0}]
            lappend row $count
            incr total $count
        }
        if {$total} {
            lappend rows [concat $row $total]
        }
    }
    set row [list total]
    foreach value $values {
        set total 0
        foreach stage {cts grt route eco} {
            if {[dict exists $counts [list $stage $value]]} {
                incr total [dict get $counts [list $stage $value]]
            }
        }
        lappend row $total
    }
    lappend rows [concat $row [llength $::buffer_records]]
    return $rows
}

set kinds {"scan Q to SI" functional "input port" "SRAM input" other}
print_table "Hold buffers by stage and path kind" [list [concat Stage $kinds Total]] \
    [count_by 3 $kinds]

# Count the buffers needed in each mode and corner, and by the set of them
set rows {}
foreach stage {cts grt route eco all} {
    set row [list $stage]
    set counts [dict create]
    foreach record $buffer_records {
        if {$stage ne "all" && [lindex $record 2] ne $stage} {
            continue
        }
        set needed [lindex $record end]
        foreach session [concat $sessions none] {
            if {[string first [join $session " "] $needed] >= 0} {
                dict incr counts $session
            }
        }
        dict incr counts total
    }
    if {![dict exists $counts total]} {
        continue
    }
    foreach session [concat $sessions none total] {
        lappend row [expr {[dict exists $counts $session] ? [dict get $counts $session] : 0}]
    }
    lappend rows $row
}
print_table "Hold buffers by stage and the mode and corner that need them (slack under $margin ps without the chain)" \
    {{Stage "func SS" "func FF" "shift SS" "shift FF" None Total}} $rows
set needs [lsort -unique [lmap record $buffer_records {lindex $record end}]]
set rows {}
foreach need $needs {
    set row [list $need]
    foreach stage {cts grt eco} {
        lappend row [llength [lsearch -all -inline -exact -index end \
            [lsearch -all -inline -exact -index 2 $buffer_records $stage] $need]]
    }
    lappend rows [concat $row [expr {[tcl::mathop::+ {*}[lrange $row 1 end]]}]]
}
print_table "Hold buffers by the set of modes and corners that need them" \
    {{"Needed at" cts grt eco Total}} [lsort -integer -decreasing -index end $rows]

# Group the buffers by launch and capture branch
set pairs [dict create]
foreach record $buffer_records {
    dict lappend pairs [list [lindex $record 6] [lindex $record 7]] $record
}
set rows {}
dict for {pair group} $pairs {
    set skews {}
    foreach corner_index {8 9} {
        set numbers [lsearch -all -inline -not -exact [lmap record $group {lindex $record $corner_index}] -]
        lappend skews [expr {[llength $numbers] ? [format %.1f [expr {[tcl::mathop::+ {*}$numbers] / [llength $numbers]}]] : "-"}]
    }
    set kinds_seen [dict create]
    foreach record $group {
        dict incr kinds_seen [lindex $record 3]
    }
    set main [lindex [lsort -integer -decreasing -stride 2 -index 1 $kinds_seen] 0]
    set chains_seen [llength [lsort -unique [lmap record $group {lindex $record 0}]]]
    lappend rows [list {*}$pair [llength $group] $chains_seen {*}$skews $main]
}
set rows [lsort -integer -decreasing -index 2 $rows]
print_table "Top 15 of [llength $rows] launch and capture branch pairs by hold buffers (mean skew in ps)" \
    {{Launch Capture Buffers Chains "Skew SS" "Skew FF" "Main kind"}} [lrange $rows 0 14]

# Histogram of the arrival difference that the buffers cover
set rows {}
foreach low {-1000 -40 -30 -20 -10 0 10 20 30 40 50 60 70 80 90} high {-40 -30 -20 -10 0 10 20 30 40 50 60 70 80 90 1000} {
    set row [list [expr {$low == -1000 ? "under $high" : $high == 1000 ? "$low and over" : "$low to $high"}]]
    foreach index {8 9} {
        set count 0
        foreach record $buffer_records {
            set skew [lindex $record $index]
            if {$skew ne "-" && $skew >= $low && $skew < $high} {
                incr count
            }
        }
        lappend row $count
    }
    lappend rows $row
}
lappend rows [list "port path" [llength [lsearch -all -exact -index 8 $buffer_records -]] \
    [llength [lsearch -all -exact -index 9 $buffer_records -]]]
print_table "Hold buffers by capture minus launch clock arrival at the flip-flops (ps)" \
    {{"Arrival difference" "Buffers, SS" "Buffers, FF"}} $rows

puts "\nHold census done: [llength $buffer_records] buffers in [llength $records] chains"
