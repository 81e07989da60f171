# After the power grid

# Extend the M7 strap ends, then reserve the SoC's M7 tracks
source [file join [file dirname [info script]] grid_ends.tcl]
source [file join [file dirname [info script]] reserve_m7.tcl]
