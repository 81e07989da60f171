# Layout picture

# Show the block with each unit in its own colour and the supply nets hidden.
proc draw_picture {} {
    gui::clear_highlights -1
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true

    # Highlight each unit in a group of its own
    set groups {
        g_lane*               0
        u_phasor_rotator*     1
        u_result_store*       2
        u_corner_turn_writer* 3
        u_corner_turn_reader* 4
        u_codebook*           5
        u_control*            6
        u_frame_control*      6
        spare_*               7
    }
    # Mark the spares in use and their new nets, with the two corner-turn units sharing a colour
    if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
        dict set groups u_corner_turn_reader* 3
        set source [open $::env(USED_SPARES)]
        while {[gets $source line] >= 0} {
            if {![string match #* $line] && [string trim $line] ne ""} {
                lappend groups [lindex [split $line \t] 0] 4
            }
        }
        close $source
        select -type Net -name eco_* -highlight 4
    }
    foreach {pattern group} $groups {
        select -type Inst -name $pattern -highlight $group
    }

    set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
    save_image -resolution [expr {$width / 1000.0}] $::env(IMAGE)
}

read_db $::env(ODB)
gui::show draw_picture false
if {![file exists $::env(IMAGE)]} {
    error "layout_picture: no image written"
}
puts "layout_picture: wrote $::env(IMAGE)"
