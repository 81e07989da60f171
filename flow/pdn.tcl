# MIMO decoder power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the first pair of unreserved M7 tracks inside the core. Tracks 0, 3, 6 and so on
# belong to the SoC, so each pair of M7 straps sits on tracks 3k+1 and 3k+2. The offset
# gives the centre of the first strap from the core's west edge.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m7 [[$block getTech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_origin [lindex [$m7_grid getGridX] 0]
set m7_pitch [expr {[lindex [$m7_grid getGridX] 1] - $m7_origin}]
set core_left [[$block getCoreArea] xMin]
set track [expr {3 * int(ceil(($core_left - $m7_origin) / double(3 * $m7_pitch))) + 1}]
set m7_offset [expr {($m7_origin + $track * $m7_pitch - $core_left) / double($dbu)}]

# Core grid, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch 5.376 -offset $m7_offset \
    -snap_to_grid

# M8 and M9 carry only power, so their straps take the deck's 2 um maximum width. The M9
# strap centres stay under the SoC's pads. The M8 offset keeps the top VSS strap's upper edge
# at 134.56 um, so the M7 strap ends under it do not move.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 1.8
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 21.6 -offset 4.0

# Vias. The cut pitches on V6 and V8 keep the arrays within the via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid. The supply pins are M4 rails across each macro, joined by M5 straps.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_64x256} \
    -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
