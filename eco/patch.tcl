# Release 1.5 connections on release 1.4's routed database

set base $::env(BASE_RESULTS)
set results $::env(RESULTS_DIR)
set patch_file $::env(PATCH_FILE)
file mkdir $results

proc fail {message} {
    puts "patch: FAIL, $message"
    exit 1
}

read_db $base/6_eco.odb
set block [ord::get_db_block]

# Read the connections and the function of each group
set connections {}
set function ""
set channel [open $patch_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^#\s*(.*)$} $line -> comment]} {
        set function $comment
        continue
    }
    if {[string trim $line] eq ""} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 3} {
        fail "unparsed line '$line'"
    }
    lappend connections [concat $fields [list $function]]
}
close $channel
puts "patch: [llength $connections] connections in $patch_file"

# Make each connection
set touched {}
set used {}
foreach connection $connections {
    lassign $connection inst_name pin net_name function
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "no pin $pin on $inst_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} {
            fail "no net $net_name, and only eco_* nets are created"
        }
        set net [odb::dbNet_create $block $net_name]
        puts "patch: created $net_name"
    }
    # Lift dont_touch on the cell and both nets for the edit, and set it again after it
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            lappend held $object
            $object setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} {
        if {[$old getId] == [$net getId]} {
            fail "$inst_name/$pin is on $net_name already"
        }
        lappend touched [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
    lappend touched $net_name
    if {[string match spare_* $inst_name] && ![dict exists $used $inst_name]} {
        dict set used $inst_name $function
    }
}
set touched [lsort -unique $touched]
puts "patch: [llength $touched] nets changed, [dict size $used] spares used"

# Check every used spare: no input left on a tie net, no output open
foreach inst_name [dict keys $used] {
    set inst [$block findInst $inst_name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL"} {
            fail "$inst_name/$pin is open"
        }
        if {[$iterm isInputSignal] && [string match spare_*_tie_* [$net getName]]} {
            fail "$inst_name/$pin is still tied"
        }
    }
}

# Write the changed nets and the used spares with their places and clock leaves
set channel [open $results/eco_nets.txt w]
puts $channel [join $touched \n]
close $channel
set channel [open $results/eco_spares.tsv w]
puts $channel "# spare cells that release 1.5 uses, written by eco/patch.tcl"
puts $channel "# instance\tmaster\tx_um\ty_um\tclock\tfunction"
dict for {inst_name function} $used {
    set inst [$block findInst $inst_name]
    lassign [$inst getLocation] x y
    set clock ""
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
        set clock [[$clock_pin getNet] getName]
    }
    puts $channel [join [list $inst_name [[$inst getMaster] getName] [expr {$x / 1000.0}] \
        [expr {$y / 1000.0}] $clock $function] \t]
}
close $channel

# Insert each used flip-flop into its chain, after the flip-flop that drives its scan input
set chains {}
set channel [open $base/scan_chains.txt]
while {[gets $channel line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> chain order name]} {
        fail "unparsed chain line '$line'"
    }
    dict lappend chains $chain $name
}
close $channel
dict for {inst_name function} $used {
    set inst [$block findInst $inst_name]
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL"} {
        continue
    }
    set driver ""
    foreach iterm [[$scan_in getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    set placed 0
    dict for {chain names} $chains {
        set index [lsearch -exact $names $driver]
        if {$index >= 0} {
            dict set chains $chain [linsert $names [expr {$index + 1}] $inst_name]
            set placed 1
            puts "patch: $inst_name joins chain $chain after $driver"
            break
        }
    }
    if {!$placed} {
        fail "the scan input of $inst_name is driven by $driver, which is on no chain"
    }
}
set channel [open $results/scan_chains.txt w]
puts $channel "# chain order instance, release 1.4's chains with the used spares, written by eco/patch.tcl"
dict for {chain names} $chains {
    set order 0
    foreach name $names {
        puts $channel "$chain $order $name"
        incr order
    }
}
close $channel

write_db $results/6_eco_connected.odb
puts "patch: wrote $results/6_eco_connected.odb"
