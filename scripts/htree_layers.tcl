source flow/platform.tcl
source flow/pce_top/settings.tcl

# openroad passes no arguments to a script, so the database is named by
# DATABASE and defaults to the final one
set database build/pce_top/14_final.odb
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
    set database $::env(DATABASE)
}
if {![file readable $database]} {
    puts "htree_layers: FAIL, cannot read $database"
    exit 1
}

source scripts/clock_shapes.tcl
read_top $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set allowed {M6 M7}

# A via stack climbs from a buffer's pin or a lane's clk pin to M6. Its
# short pieces on the lower layers lie within this distance of the pin.
# The lane's clk pin is on M4 behind the lane's placement halo, so the tap
# net's last hop crosses the halo on M4 as well.
set stack_reach [expr {round(1.5 * $dbu)}]
set lane_reach [expr {round(($macro_halo + 1.5) * $dbu)}]

set tree_nets [tree_nets $block]

set failures {}
if {![llength $tree_nets]} {
    lappend failures "no trunk or H-tree net in $database"
}

# pin boxes of a net, grown by the reach of a via stack
proc stack_zones {net} {
    global stack_reach lane_reach
    set zones {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set reach [expr {[[[$iterm getMTerm] getMaster] isBlock] ? $lane_reach : $stack_reach}]
        lappend zones [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    return $zones
}

proc in_zone {zones x0 y0 x1 y1} {
    foreach zone $zones {
        lassign $zone left bottom right top
        if {min($x0, $x1) >= $left && max($x0, $x1) <= $right && min($y0, $y1) >= $bottom && max($y0, $y1) <= $top} {
            return 1
        }
    }
    return 0
}

set listed 0
set outside 0
foreach net $tree_nets {
    set name [$net getName]
    set zones [stack_zones $net]
    lassign [net_shapes $net] kind shapes
    if {![llength $shapes]} {
        lappend failures "$name has neither wires nor route guides"
        continue
    }
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        incr listed
        # a via counts as high where both its layers are
        set high 1
        foreach part [split $layer -] {
            if {$part ni $allowed} {
                set high 0
            }
        }
        if {$high} {
            set verdict ok
        } elseif {[in_zone $zones $x0 $y0 $x1 $y1]} {
            set verdict "pin stack"
        } else {
            set verdict OUTSIDE
            incr outside
        }
        puts [format "%-26s %-5s %-6s %9.3f %9.3f %9.3f %9.3f  %s" $name $kind $layer \
            [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $verdict]
    }
}

if {$outside} {
    lappend failures "$outside of $listed shapes of the trunk and H-tree lie off M6 and M7 away from a pin"
}
puts "htree_layers: [llength $tree_nets] nets, $listed shapes, read from $database"
foreach failure $failures {
    puts "fail: $failure"
}
if {[llength $failures]} {
    puts "htree_layers: FAIL"
    exit 1
}
puts "htree_layers: PASS"
exit 0
