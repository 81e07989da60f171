# Procedures that the project's reports and checks share

# Print the reason and stop with a failure
proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# The value of an environment setting, or the default where it is unset or empty
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# The Liberty files of a corner (slow, typical or fast), from the flow's settings
proc corner_libraries {corner} {
    switch -- $corner {
        slow { set libraries [setting SLOW_LIB_FILES] }
        typical { set libraries [concat [setting TC_NLDM_LIB_FILES] [setting ADDITIONAL_LIBS]] }
        fast { set libraries [setting FAST_LIB_FILES] }
        default { fail "the corner is '$corner', not slow, typical or fast" }
    }
    if {![llength $libraries]} {
        fail "no Liberty files for the $corner corner, run through the flow's Makefile"
    }
    return $libraries
}

# The routed database named by ODB and its SPEF (SPEF, or the database's name with .spef)
proc routed_inputs {} {
    set odb [setting ODB]
    if {$odb eq ""} {
        fail "set ODB to the routed database"
    }
    return [list $odb [setting SPEF "[file rootname $odb].spef"]]
}
