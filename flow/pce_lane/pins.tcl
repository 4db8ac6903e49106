source flow/load.tcl
source flow/pce_lane/m6_plan.tcl
open_stage 3_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set core [$block getCoreArea]
set middle [expr {$die_height / 2}]
set bottom [expr {$middle - $die_height * $pin_span_fraction / 2}]
set top [expr {$middle + $die_height * $pin_span_fraction / 2}]

# M4 slots, every third track out from the clock
set slots {}
set step [dict get $pin_pitch M4]
for {set y [expr {$middle + $step}]} {$y <= $top} {set y [expr {$y + $step}]} {
    lappend slots [list $y M4] [list [expr {2 * $middle - $y}] M4]
}

# M6 slots, every second track clear of the bands and the supply straps
set keep_out {}
foreach band [m6_bands $die_height] {
    lappend keep_out $band
}
foreach strap [m6_straps [expr {[$core yMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]] {
    lappend keep_out [list [expr {[lindex $strap 1] - 0.1}] [expr {[lindex $strap 2] + 0.1}]]
}
set step [dict get $pin_pitch M6]
for {set y [expr {0.016 + $step * ceil(($bottom - 0.016) / $step)}]} {$y <= $top} {set y [expr {$y + $step}]} {
    set clear 1
    foreach range $keep_out {
        if {$y + 0.032 > [lindex $range 0] && $y - 0.032 < [lindex $range 1]} {
            set clear 0
        }
    }
    if {$clear} {
        lappend slots [list $y M6]
    }
}
set slots [lsort -real -index 0 $slots]

# signal pins, grouped in the order of the settings
set ports {}
foreach pattern $pin_order {
    set group {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && $name ni $ports && $name ne "clk"
            && [$bterm getSigType] ni {POWER GROUND}} {
            lappend group $name
        }
    }
    lappend ports {*}[lsort -dictionary $group]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $ports && [$bterm getName] ne "clk" && [$bterm getSigType] ni {POWER GROUND}} {
        error "pins: [$bterm getName] is in no group of pin_order"
    }
}
if {[llength $ports] > [llength $slots]} {
    error "pins: [llength $ports] pins for [llength $slots] slots"
}

# spread the pins evenly over the slots
set count [llength $ports]
foreach name $ports index [lsearch -all $ports *] {
    lassign [lindex $slots [expr {int($index * [llength $slots] / $count)}]] y layer
    set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size [list $pin_depth $width] -force_to_die_boundary
}

# the clock pin is at the exact middle of the edge, so that the four lane
# taps of the top clock tree are symmetric about its root.
place_pin -pin_name clk -layer M4 -location [list 0 $middle] -pin_size [list $pin_depth 0.024] -force_to_die_boundary
utl::report [format "pins: %d signal pins in %d slots, clk at y %.3f" $count [llength $slots] $middle]

save_stage 4_pins.odb
