# Writes the bump feed points of the top's supply for the sign-off IR check:
# one point a bump, on the M9 strap of its net under it. Bumps of each rail
# sit on every strap of that rail and every 34.56 um along it, which keeps
# a rail's bumps within the 35 um pitch of the plan.
source flow/platform.tcl
read_db build/pce_top/6_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch 34.56
set output signoff/pce_top.bumps.toml

set handle [open $output w]
puts $handle "# bump feed points of the top, written by scripts/bumps.tcl from the"
puts $handle "# power grid of build/pce_top/6_pdn.odb; do not edit"
puts $handle "\[power\]"
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
        }
    }
    if {![llength $straps]} {
        error "bumps: $net_name has no M9 strap"
    }
    set points {}
    foreach strap [lsort -real -index 0 $straps] {
        lassign $strap x low high
        for {set y [expr {$low + $pitch / 2}]} {$y < $high} {set y [expr {$y + $pitch}]} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
    }
    puts $handle "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
    puts "bumps: $net_name [llength $straps] straps, [llength $points] points"
}
close $handle
