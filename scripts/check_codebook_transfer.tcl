# Codebook transfer check

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# Read the cell libraries and the database
foreach name {ODB LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "set $name"
    }
}
foreach path [concat $::env(LIB_FILES) [list $::env(ODB)]] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
puts "Reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]

# Find the read register and the coefficient registers by name
set matrix {}
set coefficients {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_codebook\.matrix\[(\d+)\]\$} $name -> bit]} {
        dict set matrix $inst $bit
    } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane\.coefficients\[(\d+)\]\$} $name -> lane bit]} {
        lappend coefficients [list $inst $lane $bit]
    }
}
set matrix_bits [dict size $matrix]
set lanes [expr {$matrix_bits ? [llength $coefficients] / $matrix_bits : 0}]
puts "Read register: $matrix_bits flops, coefficient registers: [llength $coefficients] flops in $lanes lanes"
if {$matrix_bits != 512 || $lanes < 2 || $lanes > 4 || [llength $coefficients] != $lanes * $matrix_bits} {
    fail "expected 512 read-register flops and 512 coefficient flops in each of 2 to 4 lanes"
}

# Return buffer, inverter or other for a master, from its Liberty cell
proc cell_kind {master} {
    upvar kinds kinds
    if {![info exists kinds($master)]} {
        set cell [get_lib_cells -quiet */$master]
        if {[llength $cell] != 1} {
            set kinds($master) missing
        } elseif {[get_property $cell is_buffer]} {
            set kinds($master) buffer
        } elseif {[get_property $cell is_inverter]} {
            set kinds($master) inverter
        } else {
            set kinds($master) other
        }
    }
    return $kinds($master)
}

# Walk back from every coefficient flop's D pin through buffers and inverters to a flop
set deepest -1
set deepest_chain {}
set depths {}
set inversions {}
set errors {}
foreach coefficient $coefficients {
    lassign $coefficient flop lane bit
    set net [[$flop findITerm D] getNet]
    set chain {}
    set inverted 0
    set source ""
    while {$source eq ""} {
        if {$net eq "NULL"} {
            set source "no net"
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            set source "net [$net getName] without a driving cell"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $matrix $inst]} {
            set source $inst
            break
        }
        set kind [cell_kind $master]
        if {$kind ni {buffer inverter} || [llength $chain] > 100} {
            set source "[$inst getName] ($master, $kind)"
            break
        }
        lappend chain "[$inst getName] ($master)"
        if {$kind eq "inverter"} {
            set inverted [expr {!$inverted}]
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }

    # Check that the chain starts at the same bit of the read register
    set name [$flop getName]
    if {![dict exists $matrix $source]} {
        lappend errors "$name: reached $source"
        continue
    }
    if {[dict get $matrix $source] != $bit} {
        lappend errors "$name: driven from [$source getName]"
        continue
    }
    dict incr depths [llength $chain]
    dict incr inversions [expr {$inverted ? "odd" : "even"}]
    if {[llength $chain] > $deepest} {
        set deepest [llength $chain]
        set deepest_chain [concat [list [$source getName]] $chain [list $name]]
    }
}

# Report
foreach depth [lsort -integer [dict keys $depths]] {
    set noun [expr {$depth == 1 ? "stage" : "stages"}]
    puts [format "  %5d paths with %d buffer or inverter %s" [dict get $depths $depth] $depth $noun]
}
dict for {parity count} $inversions {
    puts [format "  %5d paths with an %s number of inversions" $count $parity]
}
if {$deepest >= 0} {
    puts "Deepest chain, from the read register to the lane:"
    foreach stage $deepest_chain {
        puts "  $stage"
    }
}
foreach error [lrange $errors 0 19] {
    puts "  $error"
}
if {[llength $errors]} {
    fail "[llength $errors] of [llength $coefficients] coefficient flops are not fed through buffers\
        and inverters alone from their read-register bit"
}
puts "Codebook transfer: [llength $coefficients] paths, buffers and inverters only: pass"
