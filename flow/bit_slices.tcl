# Bit-slice placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

proc um {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDefUnits])}]]
}

# Collect the flops of the sliced registers by name, keyed by their flat bit index. The
# netlist is flat, so a name reads like g_lane[0].u_lane.accumulator_i[37]$_DFF_P_, and
# element t of an array of N elements of W bits, element 0 at the top, holds bits W*(N-1-t) to
# W*(N-1-t)+W-1.
set registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*(bank_write_data|bank_read_data|entry_data|accumulator_[iq]))\[(\d+)\]\$} $name \
        -> register kind bit]} {
        dict set registers $register $bit $inst
    }
}
proc flops_of {register} {
    upvar registers registers
    if {[dict exists $registers $register]} {
        return [dict get $registers $register]
    }
    return {}
}

set writer [flops_of u_corner_turn_writer.bank_write_data]
set reader [flops_of u_corner_turn_reader.bank_read_data]
set store [flops_of u_result_store.entry_data]
set lanes 0
while {[dict exists $registers "g_lane\[$lanes\].u_lane.accumulator_i"]} {
    set accumulator($lanes,i) [flops_of "g_lane\[$lanes\].u_lane.accumulator_i"]
    set accumulator($lanes,q) [flops_of "g_lane\[$lanes\].u_lane.accumulator_q"]
    incr lanes
}
set groups [list $writer $reader $store]
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend groups $accumulator($lane,i) $accumulator($lane,q)
}

# The flow sources this script once, before global placement. It places every slice flop
# FIRM at its slot, and the flops stay FIRM to the end of the flow, so that neither the
# legalization of the clock buffers nor timing repair moves or resizes them.

# Check the register sizes
set bank_count 8
set bank_width 64
set accumulator_width 36
set entry_width 32
if {[dict size $writer] != $bank_count * $bank_width || [dict size $reader] != $bank_count * $bank_width} {
    error "bit slices: found [dict size $writer] bank write and [dict size $reader] bank read flops,\
        expected [expr {$bank_count * $bank_width}] each"
}
if {$lanes < 2 || $lanes > 4} {
    error "bit slices: found accumulators for $lanes lanes"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach part {i q} {
        if {[dict size $accumulator($lane,$part)] != 4 * $accumulator_width} {
            error "bit slices: lane $lane accumulator_$part has [dict size $accumulator($lane,$part)] flops"
        }
    }
}
set entries [expr {[dict size $store] / $entry_width}]
if {$entries != 2 * 4 * $lanes || [dict size $store] % $entry_width} {
    error "bit slices: result store has [dict size $store] flops, expected [expr {8 * $lanes * $entry_width}]"
}
puts "Bit slices: $lanes lanes, [dict size $writer] bank write, [dict size $reader] bank read,\
    [expr {8 * $lanes * $accumulator_width}] accumulator and [dict size $store] result flops"

# Index the row segments by their lower edge
set segments {}
set site_width 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
}
set row_bottoms [lsort -integer [dict keys $segments]]

# Mark the sites that fixed cells (taps) already hold
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Take the free site nearest to a lower-left corner for an instance, searching the row that
# holds the point and the rows beside it. The flow sources this script inside a procedure, so
# the procedures below reach the script's variables through upvar.
set max_shift [expr {3 * $dbu}]
set slots {}
proc take_slot {inst x y} {
    upvar segments segments row_bottoms row_bottoms taken taken site_width site_width \
        row_height row_height max_shift max_shift slots slots
    set width [[$inst getMaster] getWidth]
    set steps [expr {$max_shift / $site_width}]
    set best {}
    foreach bottom $row_bottoms {
        if {abs($bottom - $y) > $row_height} continue
        set intervals [expr {[dict exists $taken $bottom] ? [dict get $taken $bottom] : {}}]
        foreach segment [dict get $segments $bottom] {
            lassign $segment left right orient
            set start [expr {$left + round(double($x - $left) / $site_width) * $site_width}]
            set found {}
            for {set step 0} {$step <= $steps && $found eq {}} {incr step} {
                foreach candidate [list [expr {$start + $step * $site_width}] \
                    [expr {$start - $step * $site_width}]] {
                    if {$candidate < $left || $candidate + $width > $right} continue
                    set free 1
                    foreach interval $intervals {
                        if {$candidate < [lindex $interval 1] && $candidate + $width > [lindex $interval 0]} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        set found $candidate
                        break
                    }
                }
            }
            if {$found eq {}} continue
            set distance [expr {hypot($found - $x, $bottom - $y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $found $bottom $orient]
            }
        }
    }
    if {$best eq {} || [lindex $best 0] > $max_shift} {
        error "bit slices: no free site within [um $max_shift] um of ([um $x], [um $y]) for [$inst getName]"
    }
    lassign $best distance x y orient
    dict lappend taken $y [list $x [expr {$x + $width}]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend slots [list [$inst getName] $x $y]
}

# Return the row bottom nearest to a height
proc nearest_row {y} {
    upvar row_bottoms row_bottoms
    set nearest [lindex $row_bottoms 0]
    foreach bottom $row_bottoms {
        if {abs($bottom - $y) < abs($nearest - $y)} {
            set nearest $bottom
        }
    }
    return $nearest
}

# Find the SRAMs
set codebook {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64" && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        set bank($index) $inst
    } elseif {$master eq "fakeram7_64x256"} {
        lappend codebook $inst
    }
}
if {[array size bank] != $bank_count || [llength $codebook] != 2} {
    error "bit slices: found [array size bank] corner-turn and [llength $codebook] codebook SRAMs"
}

# Place the bank data registers, one flop per pin in the channel beside the bank's pin edge,
# on the row that holds the pin. The M4 pin pitch (0.288 um) is wider than a row, so every
# bit gets a row of its own.
foreach index [lsort -integer [array names bank]] {
    set macro $bank($index)
    set box [$macro getBBox]
    set element [expr {$bank_count - 1 - $index}]
    set placed 0
    for {set bit 0} {$bit < $bank_width} {incr bit} {
        set flat [expr {$bank_width * $element + $bit}]
        foreach {pin flops} [list "wd_in\[$bit\]" $writer "rd_out\[$bit\]" $reader] {
            set iterm [$macro findITerm $pin]
            set flop [dict get $flops $flat]
            set pin_box [$iterm getBBox]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $row_height / 2}]
            if {[$pin_box xMin] > ([$box xMin] + [$box xMax]) / 2} {
                take_slot $flop [$box xMax] $pin_y
            } else {
                take_slot $flop [expr {[$box xMin] - [[$flop getMaster] getWidth]}] $pin_y
            }
            incr placed
        }

        # Check that the names agree with the wiring: the read flop takes rd_out directly
        set read_net [[$macro findITerm "rd_out\[$bit\]"] getNet]
        if {[[[dict get $reader $flat] findITerm D] getNet] ne $read_net} {
            error "bit slices: [[dict get $reader $flat] getName] is not on [$macro getName]/rd_out\[$bit\]"
        }
    }
    puts "  bank $index: $placed flops beside [$macro getName] ([$macro getOrient])"
}

# Find the corner-turn band between the two rows of banks, and the codebook's lower edge
set band_bottom [$core yMin]
set band_top [$core yMax]
set turn_west [$core xMax]
foreach index [array names bank] {
    set box [$bank($index) getBBox]
    set turn_west [expr {min($turn_west, [$box xMin])}]
    if {[$box yMin] == [$core yMin]} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}
set codebook_bottom [$core yMax]
foreach inst $codebook {
    set codebook_bottom [expr {min($codebook_bottom, [[$inst getBBox] yMin])}]
}

# Space the slots 32 sites (1.728 um) apart, so that a flop upsized as far as SDFHx4
# (1.674 um) still fits its slot
set pitch [expr {32 * $site_width}]

# Place the result store west of the corner turn, centred on the band. Each bit is a slice of
# three rows: buffer 0 then buffer 1, channels west to east, and a free row for the read
# multiplexer. Bit 0 is at the south.
set per_row [expr {$entries / 2}]
set store_width [expr {$per_row * $pitch}]
set store_east [expr {$turn_west - round(2.0 * $dbu)}]
set store_west [expr {$store_east - $store_width}]
set store_height [expr {3 * $entry_width * $row_height}]
set store_bottom [nearest_row [expr {($band_bottom + $band_top - $store_height) / 2}]]
for {set bit 0} {$bit < $entry_width} {incr bit} {
    for {set entry 0} {$entry < $entries} {incr entry} {
        set flat [expr {$entry_width * ($entries - 1 - $entry) + $bit}]
        set x [expr {$store_west + ($entry % $per_row) * $pitch}]
        set y [expr {$store_bottom + (3 * $bit + $entry / $per_row) * $row_height}]
        take_slot [dict get $store $flat] $x $y
    }
}
puts "  result store: $entries entries x $entry_width bits, x [um $store_west] to [um $store_east],\
    y [um $store_bottom] to [um [expr {$store_bottom + $store_height}]]"

# Place the accumulators of each lane as a horizontal strip, lane 0 to the north, in bands
# that split the height below the codebook. Bit b of every accumulator is a column, LSB at the
# west, ending 4 um west of the result store. A column holds the four I accumulators and then
# the four Q accumulators, in every other row to leave room for the adder and the selects.
set strip_east [expr {$store_west - round(4.0 * $dbu)}]
set strip_west [expr {$strip_east - $accumulator_width * $pitch}]
set strip_height [expr {16 * $row_height}]
set band_height [expr {($codebook_bottom - [$core yMin]) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set strip_bottom [nearest_row [expr {$codebook_bottom - ($lane + 1) * $band_height \
        + ($band_height - $strip_height) / 2}]]
    for {set bit 0} {$bit < $accumulator_width} {incr bit} {
        foreach part {i q} offset {0 8} {
            for {set transmitter 0} {$transmitter < 4} {incr transmitter} {
                set flat [expr {$accumulator_width * (3 - $transmitter) + $bit}]
                set x [expr {$strip_west + $bit * $pitch}]
                set y [expr {$strip_bottom + ($offset + 2 * $transmitter) * $row_height}]
                take_slot [dict get $accumulator($lane,$part) $flat] $x $y
            }
        }
    }
    puts "  lane $lane accumulators: x [um $strip_west] to [um $strip_east],\
        y [um $strip_bottom] to [um [expr {$strip_bottom + $strip_height}]]"
}

# Write the slots for the distance check
set slot_file $::env(RESULTS_DIR)/bit_slices.tsv
set channel [open $slot_file w]
puts $channel "# instance\tx_um\ty_um"
foreach slot $slots {
    lassign $slot name x y
    puts $channel "$name\t[um $x]\t[um $y]"
}
close $channel
puts "Bit slices: [llength $slots] flops placed FIRM, slots in [file tail $slot_file]"
