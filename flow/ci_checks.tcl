# Flow checks after global placement

set failures 0

# Read the placed database at the slow corner
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Count the names in the constraints that match nothing
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        incr ::unmatched
    }
    ::sta::sta_warn_reported $id $message
}

set sdc $::env(CHECK_SDC)
set ::unmatched 0
puts "Reading [file tail $sdc]"
read_sdc $sdc
if {$::unmatched} {
    puts "FAIL: $::unmatched names in [file tail $sdc] match nothing"
    incr failures
}

# Check for unconstrained endpoints, unclocked registers and missing port delays
if {![check_setup -verbose]} {
    puts "FAIL: check_setup reports gaps in [file tail $sdc]"
    incr failures
}

# Check that the grid's connection rules put every supply pin on its net. Cells added by
# placement are joined only by the rules, which the flow applies again at the end.
global_connect
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating} {
    puts "FAIL: $floating supply pins on no net"
    incr failures
}

# Check that the grid reaches the supply pins of the macros and taps. The cells are not
# legalized yet, which -floorplanning leaves out.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "FAIL: $net grid: $message"
        incr failures
    }
}

if {$failures} {
    puts "Flow checks: $failures failed"
    exit 1
}
puts "Flow checks: all passed"
