# MIMO decoder floorplan

# Outline, from the synthesized standard-cell area S at 52% utilization of the core,
# macros included. The macros take 8 x 16.72 x 42.0 + 2 x 33.25 x 46.8 = 8,730 um2.
#
#   S = 6,611 um2 (52,925 cells, LEF area, before the scan swap)
#   core area  (6,611 + 8,730) / 0.52 = 29,502 um2
#   die  core plus a 2.16 um margin on every side, 1.6:1
#   core height  133.92 um (62 x 2.16 um, nearest to 52%), die 221.184 x 138.24 um
#   core  216.864 x 133.92 um = 29,042 um2, so utilization 52.8%
#
# Heights are multiples of 2.16 um, which is a whole number of rows (0.27 um) and of M4 tracks
# (0.048 um), so SRAMs flush with the north and south core edges keep their pins on track.
# The core width is a whole number of sites (0.054 um). The margin keeps the signal pins at
# the die edge clear of the power grid.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Find the SRAMs by master and index
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x64" && [regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
        set bank($index) $inst
    } elseif {$master eq "fakeram7_64x256" && [regexp {g_sram\\?\[(\d+)\\?\]} $name -> index]} {
        set codebook($index) $inst
    }
}
if {[array size bank] != 8 || [array size codebook] != 2} {
    error "expected 8 corner-turn and 2 codebook SRAMs, found [array size bank] and [array size codebook]"
}

set bank_width 16.72
set bank_height 42.0
set bank_channel 14.0
set codebook_width 33.25
set codebook_height 46.8
set codebook_channel 20.0

# Place the corner turn in the east, half 0 against the north edge and half 1 against the
# south edge. Each row holds two pairs of banks whose pin edges face across a channel.
set row_left [expr {$core_right - 4 * $bank_width - 2 * $bank_channel}]
foreach half {0 1} {
    set y [expr {$half == 0 ? $core_top - $bank_height : $core_bottom}]
    foreach position {0 1 2 3} {
        set x [expr {$row_left + $position * $bank_width + ($position + 1) / 2 * $bank_channel}]
        set orientation [expr {$position % 2 == 0 ? "MY" : "R0"}]
        set inst $bank([expr {4 * $half + $position}])
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
    }
}

# Place the codebook against the north edge, west of the corner turn, the two SRAMs facing
# each other so that their read data leaves at the south end of the channel.
set y [expr {$core_top - $codebook_height}]
set east_x [expr {$row_left - $codebook_width}]
set west_x [expr {$east_x - $codebook_channel - $codebook_width}]
place_macro -macro_name [$codebook(0) getName] -location [list $west_x $y] -orientation MY
place_macro -macro_name [$codebook(1) getName] -location [list $east_x $y] -orientation R0
$codebook(0) setPlacementStatus FIRM
$codebook(1) setPlacementStatus FIRM

# Keep unrelated logic out of the bank channels, which belong to the bank data registers.
foreach half {0 1} {
    set y0 [expr {$half == 0 ? $core_top - $bank_height : $core_bottom}]
    set y1 [expr {$y0 + $bank_height}]
    foreach pair {0 1} {
        set x0 [expr {$row_left + (2 * $pair + 1) * $bank_width + $pair * $bank_channel}]
        set x1 [expr {$x0 + $bank_channel}]
        set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] \
            [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        $blockage setSoft
    }
}

# Place pins along one edge on tracks of the edge's layer, centred on a coordinate,
# at a pitch that is a whole number of tracks
proc place_edge_pins {pins edge centre pitch} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set vertical [expr {$edge in {north south}}]
    set layer [[$block getTech] findLayer [expr {$vertical ? "M5" : "M4"}]]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set origin [lindex $tracks 0]
    set track_pitch [expr {[lindex $tracks 1] - $origin}]
    set step [expr {round($pitch * $dbu / $track_pitch)}]
    set start [expr {round(($centre - [llength $pins] * $pitch / 2) * $dbu)}]
    set track [expr {int(ceil(($start - $origin) / double($track_pitch)))}]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set depth 0.2
    foreach pin $pins {
        set along [expr {($origin + $track * $track_pitch) / double($dbu)}]
        switch $edge {
            north { set location [list $along [expr {[$die yMax] / double($dbu) - $depth / 2}]] }
            south { set location [list $along [expr {[$die yMin] / double($dbu) + $depth / 2}]] }
            east { set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $along] }
            west { set location [list [expr {[$die xMin] / double($dbu) + $depth / 2}] $along] }
        }
        set size [expr {$vertical ? [list $width $depth] : [list $depth $width]}]
        place_pin -pin_name $pin -layer [$layer getName] -location $location -pin_size $size
        incr track $step
    }
}

# Return the bits of a bus, least significant first
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Place the sample input on the west edge, around the middle
set pins [concat [bus_bits s_axis_tdata 32] s_axis_tvalid s_axis_tlast s_axis_tready]
place_edge_pins $pins west [expr {$die_height / 2}] 0.48

# Place the decoded output on the east edge, in the band between the corner-turn rows
set pins [concat [bus_bits m_axis_tdata 64] m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser]
place_edge_pins $pins east [expr {($core_bottom + $core_top) / 2}] 0.48

# Place AXI4-Lite and the frame strobe on the north edge, over the control area west of
# the codebook
set pins [concat [bus_bits s_axil_awaddr 13] s_axil_awvalid s_axil_awready \
    [bus_bits s_axil_wdata 32] [bus_bits s_axil_wstrb 4] s_axil_wvalid s_axil_wready \
    [bus_bits s_axil_bresp 2] s_axil_bvalid s_axil_bready \
    [bus_bits s_axil_araddr 13] s_axil_arvalid s_axil_arready \
    [bus_bits s_axil_rdata 32] [bus_bits s_axil_rresp 2] s_axil_rvalid s_axil_rready frame_start]
place_edge_pins $pins north [expr {($core_left + $west_x) / 2}] 0.288

# Place the clocks and resets on the north edge, in the codebook channel
set pins {core_clk core_rst_n ctrl_clk ctrl_rst_n}
place_edge_pins $pins north [expr {$west_x + $codebook_width + $codebook_channel / 2}] 0.96

# Place the scan ports on the south edge, west of the corner turn
set pins [concat scan_en [bus_bits scan_in 8] [bus_bits scan_out 8]]
place_edge_pins $pins south [expr {($core_left + $row_left) / 2}] 0.96
