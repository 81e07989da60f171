# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives no net"
}

# Collect the flops before the instance list changes
set flops {}
foreach inst [$block getInsts] {
    if {[string match DFFHQNx* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# Replace each flop by the scan flop of the same drive and flavour, under the same name.
# SI stays open until the chains are stitched after global placement.
set swaps [dict create]
foreach inst $flops {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set scan_name [regsub {^DFFHQN} $master SDFH]
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "$name: the platform has no $scan_name"
    }

    foreach pin {D CLK QN} {
        set net($pin) [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
        if {$net($pin) ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net($pin)
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    dict incr swaps "$master to $scan_name"
}

# Report the swap
dict for {swap count} $swaps {
    puts "Scan swap: $count flops from $swap"
}
puts "Scan swap: [llength $flops] flops in all"

# Stop on any storage cell left without scan. DFFHQx4, which Yosys prefers, has no scan
# twin and must stay in the cells that synthesis may not use.
set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        puts "Scan swap: [$inst getName] ($master) has no scan flop"
        incr left
    }
}
if {$left} {
    error "$left storage cells are left without scan"
}
