# Scan netlist and chain list

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Read the chain list, in which every chain counts its flops from 0
set chain_file [open $::env(SCAN_CHAINS) r]
set errors 0
set listed [dict create]
set next_order [dict create]
while {[gets $chain_file line] >= 0} {
    if {[string match "#*" $line]} continue
    set fields [split $line " "]
    if {[llength $fields] != 3 || ![string is integer -strict [lindex $fields 0]]
            || ![string is integer -strict [lindex $fields 1]]} {
        error "unreadable line in the chain list: $line"
    }
    lassign $fields chain order name
    set expected [expr {[dict exists $next_order $chain] ? [dict get $next_order $chain] : 0}]
    if {$order != $expected} {
        puts "scan_netlist: chain $chain lists $name at $order, expected $expected"
        incr errors
    }
    dict set next_order $chain [expr {$order + 1}]
    if {[dict exists $listed $name]} {
        puts "scan_netlist: $name is listed twice"
        incr errors
    }
    dict set listed $name $chain
}
close $chain_file

# Read the spares that a change has put to use, which must be on the chains
set used [dict create]
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
    set used_file [open $::env(USED_SPARES) r]
    while {[gets $used_file line] >= 0} {
        if {![string match "#*" $line] && [string trim $line] ne ""} {
            dict set used [lindex [split $line \t] 0] 1
        }
    }
    close $used_file
    puts "scan_netlist: [dict size $used] spares in use from $::env(USED_SPARES)"
}

# Match the list against the storage cells of the database
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match spare_* $name] && ![dict exists $used $name]} {
        if {[string match SDFH* $master]} {
            incr spare_flops
        }
        if {[dict exists $listed $name]} {
            puts "scan_netlist: spare $name is on chain [dict get $listed $name]"
            incr errors
            dict unset listed $name
        }
    } elseif {[string match SDFH* $master]} {
        incr scan_flops
        if {![dict exists $listed $name]} {
            puts "scan_netlist: $name is on no chain"
            incr errors
        }
        dict unset listed $name
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        puts "scan_netlist: $name ($master) is not a scan flop"
        incr errors
    }
}
dict for {name chain} $listed {
    puts "scan_netlist: chain $chain lists $name, which is no scan flop in the database"
    incr errors
}
puts "scan_netlist: $scan_flops scan flops in the database, $spare_flops spare flops off the chains,\
    [dict size $next_order] chains listed"
if {$errors} {
    error "$errors faults between the chain list and the database"
}

# Write the netlist for simulation
write_verilog $::env(SCAN_NETLIST)
puts "scan_netlist: wrote $::env(SCAN_NETLIST)"
