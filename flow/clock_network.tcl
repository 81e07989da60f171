# Clock network walk

proc clock_cell_kind {inst} {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        return sram
    } elseif {[string match clkload* $name]} {
        # The tree builder adds these cells for balance and leaves their outputs open
        return dummy_load
    } elseif {[string match ICG* $master_name]} {
        return gate
    } elseif {[string match clkbuf_*_u_macro $name]} {
        return sram_buffer
    } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
        return buffer
    } elseif {[regexp {^(SDF|DFF)} $master_name]} {
        return flop
    }
    return other
}

# Walk the network from the clock ports. Return {pin kind direction clock} for every pin, and
# leave each net's clock in ::clock_net_of.
proc clock_network {block clocks} {
    array unset ::clock_net_of
    set pins {}
    set pending {}
    foreach clock $clocks {
        set bterm [$block findBTerm $clock]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "no net on clock port $clock"
        }
        lappend pending [list [$bterm getNet] $clock]
    }
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net clock
        if {[info exists ::clock_net_of([$net getName])]} {
            continue
        }
        set ::clock_net_of([$net getName]) $clock
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set kind [clock_cell_kind $inst]
            set terminal [[$iterm getMTerm] getName]
            set pin_name "[$inst getName]/$terminal"
            if {[$iterm isOutputSignal]} {
                lappend pins [list $pin_name $kind output $clock]
                continue
            }
            lappend pins [list $pin_name $kind input $clock]
            set next ""
            switch -- $kind {
                buffer - sram_buffer {
                    foreach term [$inst getITerms] {
                        if {[$term isOutputSignal]} {
                            set next $term
                        }
                    }
                }
                gate {
                    if {$terminal ne "CLK"} {
                        error "clock net [$net getName] reaches gate pin $pin_name"
                    }
                    set next [$inst findITerm GCLK]
                }
                dummy_load {
                    foreach term [$inst getITerms] {
                        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                            error "dummy load $pin_name drives [[$term getNet] getName]"
                        }
                    }
                    continue
                }
                flop - sram {
                    if {[string tolower $terminal] ne "clk"} {
                        error "clock net [$net getName] reaches $pin_name"
                    }
                    continue
                }
                default {
                    error "clock net [$net getName] reaches $pin_name of [[$inst getMaster] getName]"
                }
            }
            if {$next eq "" || $next eq "NULL" || [$next getNet] eq "NULL"} {
                error "$pin_name drives no net"
            }
            lappend pending [list [$next getNet] $clock]
        }
    }
    return $pins
}
