# M7 reservation

# Reserve every third M7 track, counted from the die's west edge, for the cascade buses that
# the SoC routes across the block. Nothing of this block may use them, supply included.
# The blockages go in after the power grid, because pdngen drops an M7 strap that stands at
# minimum spacing from a blockage, and the grid's straps sit on the tracks beside them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set m7 [[$block getTech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_origin [lindex [$m7_grid getGridX] 0]
set m7_pitch [expr {[lindex [$m7_grid getGridX] 1] - $m7_origin}]
if {$m7_origin != round(0.016 * $dbu) || $m7_pitch != round(0.064 * $dbu)} {
    error "M7 tracks start at $m7_origin with pitch $m7_pitch, expected 0.016 and 0.064 um"
}
set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
for {set x $m7_origin} {$x < [$die xMax]} {incr x [expr {3 * $m7_pitch}]} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
        [expr {$x + $half_width}] [$die yMax]
    incr reserved
}
puts "Reserved $reserved M7 tracks"

