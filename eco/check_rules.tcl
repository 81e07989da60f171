# Rule check in windows

# Read one state of the database. The router's checker keeps the design that it read at its
# first call, so each state is checked in a session of its own.
read_db $::env(RULE_ODB)
set dbu [[ord::get_db_block] getDefUnits]
set margin [expr {$dbu / 2}]

set file [open $::env(RULE_WINDOWS)]
set windows [read $file]
close $file

set markers {}
file mkdir $::env(RULE_REPORTS)
foreach {key window} $windows {
    lassign $window x1 y1 x2 y2
    set report $::env(RULE_REPORTS)/[join $key _].rpt
    drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] \
        [expr {$y2 + $margin}]] -output_file $report
    set file [open $report]
    set text [read $file]
    close $file
    foreach {- type sources bx1 by1 bx2 by2 layer} [regexp -all -inline \
            {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} \
            $text] {
        set box [lmap value [list $bx1 $by1 $bx2 $by2] {expr {round($value * $dbu)}}]
        lappend markers [list $key $type [string trim $sources] $layer {*}$box]
    }
}

set file [open $::env(RULE_MARKERS) w]
foreach marker [lsort -unique $markers] {
    puts $file $marker
}
close $file
puts "Rules: [expr {[llength $windows] / 2}] windows of $::env(RULE_ODB) checked, [llength $markers] markers"
