source flow/load.tcl
open_stage 3_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set lane_width [expr {[[[ord::get_db] findMaster pce_lane] getWidth] / double($dbu)}]
set column_west [expr {$core_lx + $lane_width}]
set column_east [expr {$column_west + $spine_width}]
set middle [expr {$die_width / 2}]

proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $found} {
                lappend group $name
            }
        }
        lappend found {*}[lsort -dictionary $group]
    }
    return $found
}

# spreads the ports over alternate M5 and M7 tracks between west and east,
# in the order given.
proc place_edge {ports y west east} {
    global pin_pitch pin_depth
    set slots {}
    foreach layer {M5 M7} offset {0.012 0.016} {
        set step [dict get $pin_pitch $layer]
        for {set x [expr {$offset + $step * ceil(($west - $offset) / $step)}]} {$x <= $east} {set x [expr {$x + $step}]} {
            lappend slots [list $x $layer]
        }
    }
    set slots [lsort -real -index 0 $slots]
    if {[llength $ports] > [llength $slots]} {
        error "pins: [llength $ports] pins for [llength $slots] slots"
    }
    set count [llength $ports]
    foreach name $ports index [lsearch -all $ports *] {
        lassign [lindex $slots [expr {int($index * [llength $slots] / $count)}]] x layer
        set width [expr {$layer eq "M5" ? 0.024 : 0.032}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $pin_depth] -force_to_die_boundary
    }
}

# south end of the spine: index stream west of the clock, vertex port,
# reset and scan east of it
set margin 2.0
place_edge [ports_matching {idx_*}] 0 [expr {$column_west + $margin}] [expr {$middle - 1.0}]
place_edge [ports_matching {vtx_* rst_n scan_*}] 0 [expr {$middle + 1.0}] [expr {$column_east - $margin}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -pin_size [list 0.024 $pin_depth] -force_to_die_boundary

# north edge above the central column: AXI and completion
place_edge [ports_matching {axi_* done_*}] $die_height [expr {$column_west + $margin}] [expr {$column_east - $margin}]

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$bterm getName] has no place"
    }
}

save_stage 4_pins.odb
