# clock nets held to the clock layers in global routing
#
# The global router keeps every clock net that drives no register clock pin
# (its non-leaf clock nets) on the clock layers. At the top only the trunk
# and the H-tree are meant for M6 and M7; the spine tree's own upper nets
# then crowded the same two layers around the root, where the router spent
# 50 extra passes on their overflow and the detailed router took a trunk
# net down to M5 for 53 um. So while the global router runs, the clock nets
# whose names do not match held_clock_nets (a setting of the level) are
# marked as signal nets, and they get the signal layers like the leaf
# nets. They are marked as clock nets again before the database is saved.
# A level without the setting keeps every clock net on the clock layers.

proc release_clock_layers {} {
    global held_clock_nets
    set ::released_clock_nets {}
    if {![info exists held_clock_nets]} {
        return
    }
    set held 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        if {[regexp $held_clock_nets [$net getName]]} {
            incr held
            continue
        }
        $net setSigType SIGNAL
        lappend ::released_clock_nets $net
    }
    if {!$held} {
        error "clock_layers: no clock net matches $held_clock_nets"
    }
    utl::report "clock_layers: $held clock nets held to the clock layers, [llength $::released_clock_nets] released to the signal layers"
}

proc restore_clock_layers {} {
    foreach net $::released_clock_nets {
        $net setSigType CLOCK
    }
    set ::released_clock_nets {}
}
