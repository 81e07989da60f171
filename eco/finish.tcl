# Release 1.5 netlist and parasitics

set results $::env(RESULTS_DIR)
read_db $results/6_eco.odb

# Check the router's V1 cuts against the cells' own, which the deck catches and the router's
# checker does not
source [file join [file dirname [file dirname [file normalize [info script]]]] flow wires.tcl]
set conflicts [v1_corner_conflicts [ord::get_db_block]]
puts "finish: [llength $conflicts] router V1 cuts within 23 nm of a cell's own V1 cut"
foreach conflict $conflicts {
    puts "  $conflict"
}
if {[llength $conflicts]} {
    puts "finish: FAIL"
    exit 1
}

# Write the netlist
write_verilog $results/6_eco.v
puts "finish: wrote $results/6_eco.v"

# Extract the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_eco.spef
puts "finish: wrote $results/6_eco.spef"
