# Global routing repair margins

# Detailed routing takes back part of the hold slack that the estimate from global routing
# gives. On the flow of commit 6727200, of 9,348 endpoints under 30 ps at FF, 92% lost 2 ps or
# less and 99% lost 4 ps or less (scripts/hold_takeback.tcl, run final-6727200). So the step
# repairs hold to 4 ps above the flow's margin here, and the post-route ECO finds only the few
# endpoints that lose more. The same run left four nets over Liberty's 320 ps slew limit after
# routing, up to 339 ps, so the step repairs slew with 10% of margin.
set ::env(HOLD_SLACK_MARGIN) [expr {$::env(HOLD_SLACK_MARGIN) + 4}]
set ::env(SLEW_MARGIN) 10
puts "Global routing repairs hold to $::env(HOLD_SLACK_MARGIN) ps and slew with $::env(SLEW_MARGIN)% margin"

# Allow the delay cells HB1xp67 to HB4xp67 for hold, as the tree step does. The step applies
# DONT_USE_CELLS again after this hook, so the list is written out here without them.
set barred {}
foreach cell [get_lib_cells $::env(DONT_USE_CELLS)] {
    if {![string match HB* [get_name $cell]]} {
        lappend barred [get_name $cell]
    }
}
set ::env(DONT_USE_CELLS) [lsort -unique $barred]
