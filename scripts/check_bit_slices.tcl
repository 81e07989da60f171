# Bit-slice distance check

set limit_um 2.0

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# Find the database and the slot file, which the placement writes beside its results
if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
    fail "set ODB to the database to check"
}
set odb $::env(ODB)
if {[info exists ::env(SLOTS)] && $::env(SLOTS) ne ""} {
    set slot_file $::env(SLOTS)
} else {
    set slot_file [file join [file dirname $odb] bit_slices.tsv]
}
foreach path [list $odb $slot_file] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

puts "Reading $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the slots, one instance and its lower-left corner in um a line
puts "Reading $slot_file"
set channel [open $slot_file r]
set line_number 0
set slots {}
while {[gets $channel line] >= 0} {
    incr line_number
    if {[string match "#*" $line]} continue
    if {![regexp {^(\S+)\t(-?\d+\.\d+)\t(-?\d+\.\d+)$} $line -> name x y]} {
        fail "[file tail $slot_file] line $line_number is not 'instance<tab>x<tab>y': '$line'"
    }
    if {[dict exists $slots $name]} {
        fail "[file tail $slot_file] line $line_number repeats $name"
    }
    dict set slots $name [list $x $y]
}
close $channel
if {[dict size $slots] == 0} {
    fail "[file tail $slot_file] holds no slots"
}

# Measure each flop's distance from its slot
set worst -1.0
set worst_name ""
set misses {}
set registers {}
dict for {name slot} $slots {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$name has a slot but is not in the database"
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        fail "$name is not placed"
    }
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x / double($dbu) - [lindex $slot 0], $y / double($dbu) - [lindex $slot 1])}]
    regexp {^(.*)\[\d+\]} [string map {\\ {}} $name] -> register
    dict incr registers $register
    if {![info exists register_worst($register)] || $distance > $register_worst($register)} {
        set register_worst($register) $distance
    }
    if {$distance > $worst} {
        set worst $distance
        set worst_name $name
    }
    if {$distance > $limit_um} {
        lappend misses [list $name $distance]
    }
}
dict for {register flops} $registers {
    puts [format "  %-45s %5d flops, worst %.3f um" $register $flops $register_worst($register)]
}

# Check that every flop of a sliced register has a slot
set unslotted 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {(bank_write_data|bank_read_data|entry_data|accumulator_[iq])\[\d+\]\$} $name] \
        && ![dict exists $slots [$inst getName]]} {
        if {$unslotted < 10} {
            puts "  no slot: [$inst getName]"
        }
        incr unslotted
    }
}

# Report
puts [format "Bit slices: %d flops, worst distance %.3f um (%s), limit %.1f um" \
    [dict size $slots] $worst $worst_name $limit_um]
foreach miss [lrange [lsort -real -decreasing -index 1 $misses] 0 19] {
    puts [format "  miss  %.3f um  %s" [lindex $miss 1] [lindex $miss 0]]
}
if {$unslotted} {
    fail "$unslotted flops of the sliced registers have no slot"
}
if {[llength $misses]} {
    fail "[llength $misses] of [dict size $slots] flops lie more than $limit_um um from their slots"
}
puts "Bit slices: pass"
