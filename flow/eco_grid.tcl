# Power grid patch after the ECO

# Extend each M7 strap that ends flush with a V7 via array, because the deck wants 11 nm of
# M7 beyond the cut on two opposite sides and a 32 nm strap gives none at its sides. pdngen
# stops the strap at the edge of the M8 strap above it, which leaves 4 nm at that end.
set results $::env(RESULTS_DIR)
read_db $results/6_eco.odb
set block [ord::get_db_block]
set tech [$block getTech]
set m7 [$tech findLayer M7]
set dbu [$block getDefUnits]
set reach [expr {round(0.024 * $dbu)}]

set patches 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        set straps {}
        set arrays {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[string match via7_8* [$via getName]]} {
                    lappend arrays $box
                }
            } elseif {[$box getTechLayer] eq $m7} {
                lappend straps $box
            }
        }
        foreach array $arrays {
            foreach strap $straps {
                if {[$strap xMin] > [$array xMax] || [$strap xMax] < [$array xMin]} {
                    continue
                }
                if {[$strap yMax] <= [$array yMax] && [$strap yMax] > [$array yMin]} {
                    odb::dbSBox_create $swire $m7 [$strap xMin] [$strap yMax] [$strap xMax] \
                        [expr {[$array yMax] + $reach}] [$strap getWireShapeType]
                    incr patches
                }
                if {[$strap yMin] >= [$array yMin] && [$strap yMin] < [$array yMax]} {
                    odb::dbSBox_create $swire $m7 [$strap xMin] [expr {[$array yMin] - $reach}] \
                        [$strap xMax] [$strap yMin] [$strap getWireShapeType]
                    incr patches
                }
            }
        }
    }
}
puts "eco_grid: extended $patches M7 strap ends beyond their V7 arrays"

# Write the results
write_db $results/6_eco.odb
write_def $results/6_eco.def

# Stream out the layout as the final step does
exec $::env(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$::env(DESIGN_NAME) \
    -rd in_def=$results/6_eco.def -rd in_files=$::env(GDS_FILES) -rd seal_file= \
    -rd out_file=$results/6_eco.gds -rd tech_file=$::env(OBJECTS_DIR)/klayout.lyt \
    -rd layer_map= -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
