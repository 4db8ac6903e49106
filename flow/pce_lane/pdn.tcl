source flow/load.tcl
source flow/pce_lane/m6_plan.tcl
open_stage 5_taps.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# reserved M6 bands
set m6 [[[ord::get_db] getTech] findLayer M6]
foreach band [m6_bands $die_height] {
    lassign $band low high
    odb::dbObstruction_create $block $m6 [$die xMin] [expr {round($low * $dbu)}] [$die xMax] [expr {round($high * $dbu)}]
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the M6 straps are the supply pins of the lane. The top reaches them with
# vertical M7 straps.
set straps [m6_straps $core_bottom $core_top]
set first [lindex $straps 0]
set m6_offset [expr {([lindex $first 1] + [lindex $first 2]) / 2 - $core_bottom}]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_band_pitch -offset $m6_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register files
# their supply pins are M4 bars across the full width. Each macro draws
# 3.6 mA, which the core's narrow M5 straps carried with 1% of drop, so the
# macros get wide M5 straps of their own, tied to the M4 bars and to the
# core's M6 straps above.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -spacing $macro_m5_width \
    -pitch [expr {4 * $macro_m5_width}] -offset [expr {$macro_m5_width / 2}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# register file supply bars
# the register files have an empty GDS, so the M4 landing of each V4 via
# on their 96 nm supply bars would stand alone and break the rule against M4
# heights of an even multiple of the minimum width. The bars are drawn as
# grid shapes of their own, so that every landing lies inside one long bar.
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
        lappend macros $inst
    }
}
foreach inst $macros {
    foreach net {VDD VSS} {
        set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
        foreach shape [[$inst findITerm $net] getGeometries] {
            lassign $shape layer box
            if {$layer eq $m4} {
                odb::dbSBox_create $wire $m4 [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
        }
    }
}

# register file straps across the halo
# the macro grid stops at the macro edge, and the middle macro row ends
# 0.3 um short of a VSS strap on M6 at both ends, which left its M5 straps
# fed from two M6 straps in 28 um. Every macro strap is carried on to the
# nearest M6 strap of its net that lies inside the halo.
set strap_width [expr {round($macro_m5_width * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set v5 {}
foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6"} {
        set bounds [$via getBBox]
        if {[$bounds getDX] == $strap_width} {
            set v5 $via
        }
    }
}
if {$v5 eq ""} {
    error "pdn: no V5 via array of the macro strap width"
}
set extended 0
foreach inst $macros {
    set outline [$inst getBBox]
    foreach net {VDD VSS} {
        set rows {}
        foreach strap $straps {
            lassign $strap strap_net low high
            set low [expr {round($low * $dbu)}]
            set high [expr {round($high * $dbu)}]
            if {$strap_net eq $net && $high > [$outline yMin] - $halo && $low < [$outline yMax] + $halo
                && ($high < [$outline yMin] || $low > [$outline yMax])} {
                lappend rows [list $low $high]
            }
        }
        if {$rows eq ""} {
            continue
        }
        set ends {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box getDX] != $strap_width
                    || [$box xMin] < [$outline xMin] - $strap_width || [$box xMax] > [$outline xMax] + $strap_width
                    || [$box yMin] < [$outline yMin] || [$box yMax] > [$outline yMax]} {
                    continue
                }
                foreach row $rows {
                    lassign $row low high
                    set via_y [expr {($low + $high) / 2}]
                    if {$high < [$box yMin]} {
                        lappend ends [list $swire [$box xMin] $low [$box xMax] [expr {[$box yMin] + $strap_width}] $via_y]
                    } else {
                        lappend ends [list $swire [$box xMin] [expr {[$box yMax] - $strap_width}] [$box xMax] $high $via_y]
                    }
                }
            }
        }
        foreach end $ends {
            lassign $end swire x0 y0 x1 y1 via_y
            odb::dbSBox_create $swire $m5 $x0 $y0 $x1 $y1 STRIPE
            odb::dbSBox_create $swire $v5 [expr {($x0 + $x1) / 2}] $via_y STRIPE
            incr extended
        }
    }
}
utl::report "pdn: $extended macro straps carried to an M6 strap past the macro edge"

# straps against the plan
set found {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $m6 && ![$box isVia]} {
                lappend found [list $net [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
}
foreach strap $straps {
    lassign $strap net low high
    set match 0
    foreach shape $found {
        if {[lindex $shape 0] eq $net && abs([lindex $shape 1] - $low) < 0.002 && abs([lindex $shape 2] - $high) < 0.002} {
            set match 1
        }
    }
    if {!$match} {
        error "pdn: no $net strap on M6 at [format %.3f $low]"
    }
}
foreach shape $found {
    foreach band [m6_bands $die_height] {
        if {[lindex $shape 2] > [lindex $band 0] && [lindex $shape 1] < [lindex $band 1]} {
            error "pdn: $shape lies in the reserved band $band"
        }
    }
}
utl::report "pdn: [llength $found] M6 straps, all outside the reserved bands"

# every instance on the grid
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "pdn: $net is not connected throughout"
    }
}

save_stage 6_pdn.odb
