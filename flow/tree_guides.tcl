# The global router can leave a held net below M6 (the west branch of the
# H-tree went up M5 from the tap buffers' pin stacks, with 4% of M6 and M7
# in use), and the detailed router follows its guides. It can also change
# M7 columns halfway along a net, and the detailed router once made such a
# change with a 0.128 um step on M5 (the trunk, whose driver and load pins
# lie in neighbouring gcell columns). So the guides of a held net that
# leave the clock layers away from its pins, or that hop between M7
# columns outside its pins' rows, are replaced by a straight run: each
# pin's stack up to the horizontal clock layer, a hop on it to the column
# of most pins, and one run up that column on the vertical clock layer.
# Nets that end on a block's pin (the tap nets) keep theirs.
proc lift_tree_guides {} {
    global held_clock_nets min_clock_layer max_routing_layer
    if {![info exists held_clock_nets]} {
        return
    }
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    set xs [concat [$grid getGridX] [[$block getDieArea] xMax]]
    set ys [concat [$grid getGridY] [[$block getDieArea] yMax]]
    set lowest [[$tech findLayer $min_clock_layer] getRoutingLevel]
    set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
    foreach level [list $lowest $highest] {
        set layer [$tech findRoutingLayer $level]
        dict set clock_layers [$layer getDirection] $layer
    }
    if {[dict size $clock_layers] != 2} {
        error "clock_layers: $min_clock_layer and $max_routing_layer run the same way"
    }
    set across [dict get $clock_layers HORIZONTAL]
    set upright [dict get $clock_layers VERTICAL]

    set lifted 0
    foreach net [$block getNets] {
        if {![regexp $held_clock_nets [$net getName]]} {
            continue
        }
        set cells {}
        set on_block 0
        set driver_column ""
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set on_block 1
            }
            set box [$iterm getBBox]
            set cell [list [gcell_index $xs [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [gcell_index $ys [expr {([$box yMin] + [$box yMax]) / 2}]]]
            lappend cells $cell
            if {[$iterm isOutputSignal]} {
                set driver_column [lindex $cell 0]
            }
        }
        if {$on_block || [llength $cells] < 2} {
            continue
        }
        set pin_boxes [lmap cell $cells {gcell_box $xs $ys {*}$cell}]
        set pin_rows [lsort -unique [lmap cell $cells {lindex $cell 1}]]
        set stray 0
        set columns {}
        set hops 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set layer [$guide getLayer]
            if {[$layer getRoutingLevel] < $lowest && $bounds ni $pin_boxes} {
                incr stray
            }
            if {$layer eq $upright} {
                lappend columns [gcell_index $xs [$box xMin]]
            }
            if {$layer eq $across && [$box xMax] - [$box xMin] > [$box yMax] - [$box yMin] \
                    && [gcell_index $ys [$box yMin]] ni $pin_rows} {
                incr hops
            }
        }
        set columns [lsort -unique $columns]
        if {!$stray && ([llength $columns] < 2 || !$hops)} {
            continue
        }

        # column of most pins, the driver's on a tie
        # The bar's driver stands in the root stack 7.7 um above the bar's
        # row, and with one pin in each of three columns the first load's
        # column was taken: the bar's guides then dropped on M7 at the east
        # branch, the route ran from the driver along M6 to the east and
        # down, and the bar changed M6 tracks by an M5 jog 2.2 um from the
        # east branch buffer (3 shapes, the build at 34da15d). On the
        # driver's column the drop lands on the bar's own row, which runs
        # east and west from it.
        set counts {}
        if {$driver_column ne ""} {
            dict set counts $driver_column 0
        }
        foreach cell $cells {
            dict incr counts [lindex $cell 0]
        }
        set column [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
        set rows [lmap cell $cells {lindex $cell 1}]

        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach cell $cells {
            lassign $cell x y
            set box [gcell_box $xs $ys $x $y]
            for {set level 1} {$level < [$across getRoutingLevel]} {incr level} {
                set guide [odb::dbGuide_create $net [$tech findRoutingLayer $level] \
                    [$tech findRoutingLayer [expr {$level + 1}]] [odb::new_Rect {*}$box] 0]
                if {$level == 1} {
                    $guide setIsConnectedToTerm 1
                }
            }
            if {$x != $column} {
                set hop [gcell_box $xs $ys [expr {min($x, $column)}] $y [expr {max($x, $column)}] $y]
                odb::dbGuide_create $net $across $across [odb::new_Rect {*}$hop] 0
            }
            odb::dbGuide_create $net $across $upright [odb::new_Rect {*}[gcell_box $xs $ys $column $y]] 0
        }
        set run [gcell_box $xs $ys $column [tcl::mathfunc::min {*}$rows] $column [tcl::mathfunc::max {*}$rows]]
        odb::dbGuide_create $net $upright $upright [odb::new_Rect {*}$run] 0
        utl::report "clock_layers: [$net getName] rerun on [$across getName] and [$upright getName], $stray guides below [$across getName] dropped, [llength $columns] [$upright getName] columns before"
        incr lifted
    }
    return $lifted
}

proc gcell_index {lines value} {
    set index 0
    while {$index < [llength $lines] - 2 && [lindex $lines [expr {$index + 1}]] <= $value} {
        incr index
    }
    return $index
}

# box of the gcells from (x0, y0) to (x1, y1), by index
proc gcell_box {xs ys x0 y0 {x1 ""} {y1 ""}} {
    if {$x1 eq ""} {
        set x1 $x0
        set y1 $y0
    }
    return [list [lindex $xs $x0] [lindex $ys $y0] [lindex $xs [expr {$x1 + 1}]] [lindex $ys [expr {$y1 + 1}]]]
}
