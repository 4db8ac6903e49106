source flow/platform.tcl
source flow/pce_top/settings.tcl

# shapes of the clock nets for scripts/clock_picture.py, one per line:
# kind layer x0 y0 x1 y1 in um, kind being outline, htree or spine
set database build/pce_top/11_groute.odb
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
    set database $::env(DATABASE)
}
set output build/pce_top/reports/clock_nets.txt
if {[info exists ::env(SHAPES)] && $::env(SHAPES) ne ""} {
    set output $::env(SHAPES)
}

source scripts/clock_shapes.tcl
read_top $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc emit {handle kind layer x0 y0 x1 y1} {
    global dbu
    puts $handle [format "%s %s %.3f %.3f %.3f %.3f" $kind $layer \
        [expr {double(min($x0, $x1)) / $dbu}] [expr {double(min($y0, $y1)) / $dbu}] \
        [expr {double(max($x0, $x1)) / $dbu}] [expr {double(max($y0, $y1)) / $dbu}]]
}

set handle [open $output w]

# die, lanes and RAMs
set die [$block getDieArea]
emit $handle outline - [$die xMin] [$die yMin] [$die xMax] [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        emit $handle outline - [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# trunk and H-tree, then every other clock net
set tree [tree_nets $block]
set counts {htree 0 spine 0}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set kind [expr {$net in $tree ? "htree" : "spine"}]
    foreach shape [lindex [net_shapes $net] 1] {
        lassign $shape layer x0 y0 x1 y1
        if {[string match *-* $layer]} {
            continue
        }
        emit $handle $kind $layer $x0 $y0 $x1 $y1
    }
    dict incr counts $kind
}
close $handle
utl::report "clock_picture: [dict get $counts htree] trunk and H-tree nets, [dict get $counts spine] other clock nets from $database in $output"
