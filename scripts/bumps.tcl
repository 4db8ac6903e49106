# Writes the bump feed points of the top's supply for the sign-off IR check.
#
# The bump array has a column over every pair of M9 supply straps (21.6 um
# apart) and a row every 17.28 um. The rails alternate along each column and
# from one column to the next, so that each rail has one bump in every
# 21.6 x 34.56 um of the die (about 27.7 um to its nearest bump of the same
# rail) and no two bumps stand closer than 17.28 um. A bump is a pad of
# 12 um across; it lands on the M9 strap of its own rail under it, so its
# feed points are the strap under the pad: a point every 0.8 um along the
# strap over the pad's 12 um, which sign-off grows to squares of the strap's
# width.
source flow/platform.tcl
read_db build/pce_top/6_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_pitch 17.28
set pad 12.0
set point_step 0.8
set output signoff/pce_top.bumps.toml

# M9 straps of each rail, as {x low high}
set straps {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set list {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend list [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
        }
    }
    if {![llength $list]} {
        error "bumps: $net_name has no M9 strap"
    }
    dict set straps $net_name [lsort -real -index 0 $list]
}
if {[llength [dict get $straps VDD]] != [llength [dict get $straps VSS]]} {
    error "bumps: VDD and VSS have different numbers of M9 straps"
}

# rows over the straps' common span, centred on it
set low [tcl::mathfunc::max {*}[lmap strap [concat [dict get $straps VDD] [dict get $straps VSS]] {lindex $strap 1}]]
set high [tcl::mathfunc::min {*}[lmap strap [concat [dict get $straps VDD] [dict get $straps VSS]] {lindex $strap 2}]]
set rows [expr {int(floor(($high - $low - $pad) / $row_pitch)) + 1}]
set first_row [expr {$low + ($high - $low - ($rows - 1) * $row_pitch) / 2.0}]

set points {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set column 0} {$column < [llength [dict get $straps VDD]]} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        lassign [lindex [dict get $straps $net_name] $column] x strap_low strap_high
        set y [expr {$first_row + $row * $row_pitch}]
        if {$y - $pad / 2 < $strap_low || $y + $pad / 2 > $strap_high} {
            error "bumps: the pad at $x $y overhangs its strap"
        }
        for {set step 0} {$step * $point_step <= $pad + 1e-9} {incr step} {
            dict lappend points $net_name [format {["M9", %.3f, %.3f]} $x [expr {$y - $pad / 2 + $step * $point_step}]]
        }
        dict incr bumps $net_name
    }
}

set handle [open $output w]
puts $handle "# bump feed points of the top, written by scripts/bumps.tcl from the"
puts $handle "# power grid of build/pce_top/6_pdn.odb; do not edit. Each run of points"
puts $handle "# is the M9 strap under one bump's 12 um pad."
puts $handle "\[power\]"
foreach net_name {VDD VSS} {
    puts $handle "sources.$net_name = \[\n    [join [dict get $points $net_name] ",\n    "],\n\]"
    puts "bumps: $net_name [llength [dict get $straps $net_name]] straps, [dict get $bumps $net_name] bumps, [llength [dict get $points $net_name]] points"
}
close $handle
