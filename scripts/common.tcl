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

# A table in reStructuredText under its title, the first column left aligned
proc format_table {title header rows} {
    set widths {}
    foreach column [lindex $header 0] {
        lappend widths [string length $column]
    }
    foreach row [concat $header $rows] {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list "" $title "" $rule]
    foreach row $header {
        lappend lines [format_row $widths $row]
    }
    lappend lines $rule
    foreach row $rows {
        lappend lines [format_row $widths $row]
    }
    lappend lines $rule
    return [join $lines \n]
}

# Print a line at a time, since the tool's logger can garble a long string
proc print_table {title header rows} {
    foreach line [split [format_table $title $header $rows] \n] {
        puts $line
    }
}

proc format_row {widths row} {
    set cells {}
    set index 0
    foreach cell $row {
        set width [lindex $widths $index]
        lappend cells [format [expr {$index == 0 ? "%-${width}s" : "%${width}s"}] $cell]
        incr index
    }
    return [string trimright [join $cells "  "]]
}
