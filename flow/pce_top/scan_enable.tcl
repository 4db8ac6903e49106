# sinks are split at the median of the longer side until a group has at
# most count members within a half-perimeter of span microns
proc split_sinks {items count span} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $count && $width + $height <= $span * $dbu} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
        [split_sinks [lrange $sorted $half end] $count $span]]
}

proc build_scan_enable_tree {} {
    global primary reports
    set block [ord::get_db_block]
    set db [ord::get_db]

    # the port buffer stays as the tree's driver
    set port_net [[$block findBTerm scan_en] getNet]
    set loads [lmap iterm [$port_net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "scan_enable: scan_en does not drive exactly one port buffer"
    }
    set root_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]

    # sinks behind the placement buffers
    set sinks {}
    set old_buffers {}
    set pending [list $root_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend old_buffers $inst
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match INV* $master]} {
                error "scan_enable: inverter [$inst getName] on the scan_en tree"
            } else {
                set box [$iterm getBBox]
                lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    # clock gates held as built by the tree stage take their new SE net too
    set held {}
    foreach sink $sinks {
        set inst [[lindex $sink 0] getInst]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
        [lindex $sink 0] disconnect
    }
    foreach inst $old_buffers {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    utl::report "scan_enable: [llength $sinks] sinks, [llength $old_buffers] placement buffers removed"

    # tree levels
    # leaves take up to 24 pins within 40 um and upper levels up to 6
    # buffers within a span that grows by 100 um a level. One buffer at the
    # centre of the last level is driven from the port buffer.
    set leaf_master [$db findMaster BUFx4f_ASAP7_75t_$primary]
    set upper_master [$db findMaster BUFx8_ASAP7_75t_$primary]
    set core [$block getCoreArea]
    set buffers {}
    set items $sinks
    set level 0
    while {1} {
        if {$level == 0} {
            set groups [split_sinks $items 24 40]
            set master $leaf_master
        } elseif {[llength $items] > 6} {
            set groups [split_sinks $items 6 [expr {100 * $level}]]
            set master $upper_master
        } else {
            set groups [list $items]
            set master $upper_master
        }
        set next {}
        set index 0
        foreach group $groups {
            set x [expr {round([::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
            set y [expr {round([::tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
            set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
            set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
            set buffer [odb::dbInst_create $block $master scan_enable_${level}_$index]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block scan_enable_net_${level}_$index]
            [$buffer findITerm Y] connect $net
            foreach item $group {
                [lindex $item 0] connect $net
            }
            lappend next [list [$buffer findITerm A] $x $y]
            lappend buffers [$buffer getName]
            incr index
        }
        utl::report "scan_enable: level $level, [llength $next] buffers"
        incr level
        set items $next
        if {[llength $items] == 1} {
            break
        }
    }

    # trunk from the port buffer to the root
    # the root sits near the middle of the die, and a single wire to it from
    # the port buffer at the south edge read 195 ps, so a buffer stands every
    # 60 um of the way, up the spine first and then across.
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {60 * $dbu}]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    lassign [lindex $items 0] root_input root_x root_y
    set driver_net $root_net
    set trunk 0
    while {abs($root_x - $x) + abs($root_y - $y) > $step} {
        set move [expr {min($step, abs($root_y - $y))}]
        set y [expr {$y + ($root_y > $y ? $move : -$move)}]
        set left [expr {$step - $move}]
        set move [expr {min($left, abs($root_x - $x))}]
        set x [expr {$x + ($root_x > $x ? $move : -$move)}]
        set buffer [odb::dbInst_create $block $upper_master scan_enable_trunk_$trunk]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $driver_net
        set driver_net [odb::dbNet_create $block scan_enable_net_trunk_$trunk]
        [$buffer findITerm Y] connect $driver_net
        lappend buffers [$buffer getName]
        incr trunk
    }
    $root_input connect $driver_net
    utl::report "scan_enable: trunk of $trunk buffers to the root"
    foreach inst $held {
        $inst setDoNotTouch 1
    }

    # legalise
    global_connect
    detailed_placement

    # sizing
    # each buffer is upsized until every pin it drives sees at most 120 ps
    # at SS on placement parasitics, under half the Liberty limit, which
    # leaves room for routing detours. Slew and load do not depend on the
    # mode.
    set sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
    set resized 0
    while {1} {
        estimate_parasitics -placement
        set changed 0
        set worst_slew 0.0
        foreach name $buffers {
            set inst [$block findInst $name]
            set worst 0.0
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {[$iterm getIoType] eq "INPUT"} {
                    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                    set worst [expr {max($worst, [get_property $pin slew_max])}]
                }
            }
            set worst_slew [expr {max($worst_slew, $worst)}]
            if {$worst <= 120.0} {
                continue
            }
            set size [lsearch $sizes [string map [list _ASAP7_75t_$primary {}] [[$inst getMaster] getName]]]
            if {$size < 0 || $size == [llength $sizes] - 1} {
                error [format "scan_enable: %s cannot be upsized, %.1f ps at its loads" $name $worst]
            }
            replace_cell $name [lindex $sizes [expr {$size + 1}]]_ASAP7_75t_$primary
            incr changed
            incr resized
        }
        if {!$changed} {
            break
        }
        detailed_placement
    }

    # the tree stays as built
    # setup repair would otherwise remove or resize these buffers. The nets
    # are left free, so repair_design can still buffer a net that routing
    # makes too slow.
    set_dont_touch [get_cells $buffers]

    set handle [open $reports/10_scan_enable.txt w]
    puts $handle "sinks [llength $sinks]"
    puts $handle "buffers [llength $buffers]"
    puts $handle "levels $level"
    puts $handle "upsized $resized"
    puts $handle [format "worst_slew_ps %.1f" $worst_slew]
    close $handle
    utl::report [format "scan_enable: %d buffers in %d levels, %d upsized, %.1f ps at worst" \
        [llength $buffers] $level $resized $worst_slew]
}
