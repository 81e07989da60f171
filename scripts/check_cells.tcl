# SLVT share and utilization

set slvt_limit_pct 25.0

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
    fail "set ODB to the database to check"
}
if {![file readable $::env(ODB)]} {
    fail "cannot read $::env(ODB)"
}
puts "Reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sort the instances. Fill and decap cells are LEF class CORE SPACER and taps are CORE WELLTAP.
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set skipped 0
set hold_buffers 0
foreach name {L R SL other} {
    set flavour($name) 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set type [$master getType]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {$type eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {$type eq "CORE_SPACER"} {
        incr skipped
    } elseif {[string match CORE* $type]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        # Hold buffers, named as repair_timing names them (holdN) or as the ECO does
        if {[regexp {^(hold|eco_hold_)\d+$} [$inst getName]]} {
            incr hold_buffers
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> name]} {
            incr flavour($name)
        } else {
            incr flavour(other)
        }
    } else {
        fail "[$inst getName] is a [$master getName] of LEF class $type, which this check does not sort"
    }
}
if {$cells == 0} {
    fail "the database holds no standard cells"
}
puts "Standard cells: $cells (LVT $flavour(L), RVT $flavour(R), SLVT $flavour(SL),\
    other $flavour(other)), $skipped fill and decap cells left out"
puts "Hold buffers: $hold_buffers of the standard cells"

# Report the utilization of the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "Utilization: %.1f%% (cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$tap_area / $dbu / $dbu}] \
    [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]

# Check the SLVT share
set share [expr {100.0 * $flavour(SL) / $cells}]
puts [format "SLVT share: %.2f%% of %d cells, limit %.0f%%" $share $cells $slvt_limit_pct]
if {$share > $slvt_limit_pct} {
    fail [format "SLVT share %.2f%% is over %.0f%%" $share $slvt_limit_pct]
}
puts "Cells: pass"
