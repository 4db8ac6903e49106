set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/pce_lane/settings.tcl"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/pce_lane/8_detail.odb"}]
set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source flow/platform.tcl
source $settings
source flow/pce_lane/m6_plan.tcl
source scripts/outline.tcl

foreach path [list $tech_lef {*}$cell_lefs $macro_lef_dir/fakeregfile_64x64.lef $database] {
    if {![file exists $path]} {
        puts "FAIL missing $path"
        exit 1
    }
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef_dir/fakeregfile_64x64.lef
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [expr {[$die dy] / double($dbu)}]
set failures 0
set checks 0

proc expect {condition message} {
    global failures checks
    incr checks
    if {![uplevel 1 [list expr $condition]]} {
        puts "FAIL $message"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# outline and utilization
lassign [outline_figures $block] aspect utilization
incr checks 2
foreach miss [outline_misses $aspect $utilization] {
    puts "FAIL $miss"
    incr failures
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# macros: six register files in two columns of three at the east edge, R0
set columns {}
foreach inst $macros {
    set name [[$inst getMaster] getName]
    set box [$inst getBBox]
    expect {$name in $macro_masters} "[$inst getName] is a $name"
    expect {[$inst getOrient] eq "R0"} "[$inst getName] is [$inst getOrient], pins must face west"
    expect {[$inst getPlacementStatus] in {FIRM LOCKED}} "[$inst getName] is not fixed"
    expect {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
        "[$inst getName] leaves the core"
    expect {[$box xMin] > [$core xMin] + [$core dx] / 2} "[$inst getName] is not on the east side"
    dict lappend columns [$box xMin] $inst
}
expect {[llength $macros] == 6} "[llength $macros] macros, expected 6"
expect {[dict size $columns] == 2} "macros in [dict size $columns] columns, expected 2"
set outer [tcl::mathfunc::max {*}[dict keys $columns]]
set inner [tcl::mathfunc::min {*}[dict keys $columns]]
dict for {x members} $columns {
    expect {[llength $members] == 3} "column at [um $x] holds [llength $members] macros"
}
set width [[[lindex $macros 0] getMaster] getWidth]
expect {[$core xMax] - ($outer + $width) >= 0 && [$core xMax] - ($outer + $width) < round($site_width * $dbu)} \
    "outer column is not flush with the core edge"
expect {$outer - ($inner + $width) >= round($macro_channel * $dbu) - round($site_width * $dbu)} \
    [format "channel %.3f um, settings %.3f" [um [expr {$outer - $inner - $width}]] $macro_channel]

# keep-outs: no standard cell and no row within a halo
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
            && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
expect {$intruders == 0} "$intruders cells inside a macro halo"
set rows_inside 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
            && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr rows_inside
        }
    }
}
expect {$rows_inside == 0} "$rows_inside rows inside a macro halo"

# pins: west edge, middle third, M4 or M6, clk at the middle
set bands [m6_bands $die_height]
set low [expr {$die_height / 2 - $die_height * $pin_span_fraction / 2}]
set high [expr {$die_height / 2 + $die_height * $pin_span_fraction / 2}]
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set name [$bterm getName]
    set boxes [[lindex [$bterm getBPins] 0] getBoxes]
    expect {[llength [$bterm getBPins]] == 1 && [llength $boxes] == 1} "$name has more than one shape"
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set centre [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    expect {$pin_edge eq "west" && [$box xMin] == [$die xMin]} "$name is not on the west edge"
    expect {$layer in $pin_layers} "$name is on $layer"
    expect {$centre >= $low && $centre <= $high} [format "%s at %.3f, outside the pin span %.3f to %.3f" $name $centre $low $high]
    if {$layer eq "M6"} {
        foreach band $bands {
            expect {[um [$box yMax]] <= [lindex $band 0] || [um [$box yMin]] >= [lindex $band 1]} \
                [format "%s lies in the reserved band %.3f to %.3f" $name {*}$band]
        }
    }
    if {$name eq "clk"} {
        expect {2 * ([$box yMin] + [$box yMax]) == 2 * [$die dy]} [format "clk at %.3f, middle %.3f" $centre [expr {$die_height / 2}]]
    }
}
expect {$signal_pins > 0} "no signal pins"

# reserved M6 bands: blocked for the lane, free of its straps
set m6 [$tech findLayer M6]
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
        lappend blocked [list [um [$box yMin]] [um [$box yMax]] [$box xMin] [$box xMax]]
    }
}
foreach band $bands {
    set covered 0
    foreach shape $blocked {
        if {abs([lindex $shape 0] - [lindex $band 0]) < 0.001 && abs([lindex $shape 1] - [lindex $band 1]) < 0.001
            && [lindex $shape 2] <= [$die xMin] && [lindex $shape 3] >= [$die xMax]} {
            set covered 1
        }
    }
    expect {$covered} [format "band %.3f to %.3f is not blocked on M6" {*}$band]
}
set band_tracks 0.0
foreach band $bands {
    set band_tracks [expr {$band_tracks + [lindex $band 1] - [lindex $band 0]}]
}
set share [expr {$band_tracks / $die_height}]
expect {abs($share - 1.0 / 3) < 0.05} [format "bands take %.1f%% of M6, expected a third" [expr {100 * $share}]]

# routing layers: nothing of the lane above the top layer
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
expect {$max_routing_layer eq "M6"} "settings route up to $max_routing_layer"
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && ![$box isVia]} {
                expect {[$layer getRoutingLevel] <= $top_level} "[$net getName] has a wire on [$layer getName]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            expect {[[$box getTechLayer] getRoutingLevel] <= $top_level} "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
        }
    }
}

puts [format "floorplan check: %d checks, %d failed (utilization %.3f, %d pins, %d macros, %d bands)" \
    $checks $failures $utilization $signal_pins [llength $macros] [llength $bands]]
exit [expr {$failures ? 1 : 0}]
