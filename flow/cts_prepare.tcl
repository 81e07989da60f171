# Clock tree preparation

# Estimate clock wires on M5, the layer that the tree is routed on, rather than at the
# platform's average of 51 ohm/um
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree. The builder would put the ten macros on a tree of
# their own, clocked well ahead of the flops, which leaves their inputs a large hold miss.
# They go back on a register leaf once the tree is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "[$inst getName] has no connected clk pin"
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off the tree"
