# whether a clock buffer is fed from the clock pin through buffers alone
proc ungated {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return 1
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
    }
    return 0
}

# Hangs macro clock pins on the register tree once it is built. Each macro
# gets a pair of buffers of its own: a small one on the spot of a leaf
# buffer, fed from that leaf's branch net, and a large one beside the macro's
# clock pins, which are 25 fF each. The branch net so keeps its length and
# load, and the pins see the depth of a leaf plus one buffer. A leaf net
# shared with flops gave these pins 200 ps of slew, a BUFx8 by the macro on
# the branch 68 ps, and a BUFx16f by the leaf 99 ps, all at SS. Each branch
# feeds at most one macro while a free one is near, since four on one branch
# gave its leaves 66 ps.
proc hang_macro_clocks {macro_clocks} {
    global primary
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$primary]
    set feed_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary]

    # leaves behind a clock gate are left out, since a macro there would
    # be clocked only when the gate opens
    set leaves {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf_leaf_* [$inst getName]] && [ungated $inst]} {
            lappend leaves $inst
        }
    }
    if {![llength $leaves]} {
        error "cts: the tree has no ungated leaf buffers"
    }

    set macro_pins {}
    foreach iterm $macro_clocks {
        dict lappend macro_pins [[$iterm getInst] getName] $iterm
    }
    set used {}
    dict for {name iterms} $macro_pins {
        set box [[lindex $iterms 0] getBBox]
        set best ""
        foreach leaf $leaves {
            set branch [[[$leaf findITerm A] getNet] getName]
            set leaf_box [$leaf getBBox]
            set distance [expr {abs([$leaf_box xMin] - [$box xMin]) + abs([$leaf_box yMin] - [$box yMin])}]
            if {$branch in $used} {
                set distance [expr {2 * $distance + 100000}]
            }
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set branch_net [[$best findITerm A] getNet]
        lappend used [$branch_net getName]

        set feed [odb::dbInst_create $block $feed_master clkbuf_macro_feed_$name]
        set leaf_box [$best getBBox]
        $feed setLocation [$leaf_box xMin] [$leaf_box yMin]
        $feed setPlacementStatus PLACED
        [$feed findITerm A] connect $branch_net
        set feed_net [odb::dbNet_create $block clknet_macro_feed_$name]
        $feed_net setSigType CLOCK
        [$feed findITerm Y] connect $feed_net

        # the pins face the logic: west in R0, east when mirrored
        set macro [[lindex $iterms 0] getInst]
        set offset [expr {3 * [$block getDbUnitsPerMicron]}]
        if {[$macro getOrient] in {MY R180}} {
            set x [expr {[$box xMax] + $offset / 3}]
        } else {
            set x [expr {[$box xMin] - $offset - [$buffer_master getWidth]}]
        }
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$name]
        $buffer setLocation $x [$box yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed_net
        set net [odb::dbNet_create $block clknet_macro_$name]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm connect $net
        }
        utl::report "cts: $name clocked beside [$best getName] on [$branch_net getName]"
    }
}
