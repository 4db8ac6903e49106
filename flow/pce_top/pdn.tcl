source flow/load.tcl
open_stage 5_taps.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M5 and M6 serve the spine and the strip. M7 runs upright over everything,
# so that it crosses the horizontal M6 supply pins of the lanes, which M8
# would only run beside. M8 and M9 carry the supply over the die.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the kit's deck wants V6 cuts 45 nm apart and V8 cuts wider than pdngen
# packs them by default.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes, reached from M7
define_pdn_grid -name lanes -macro -cells pce_lane -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# staging RAMs, M4 bars crossed by M5
define_pdn_grid -name rams -macro -cells fakeram7_64x256 -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid rams -layers {M4 M5}

# the lanes are covered on M5 and M6 while the grid is built, so that the
# spine and strip straps stop at their edges. Their abstract shows no M6
# routing yet, and the top would otherwise lay straps across them.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set covers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
        continue
    }
    set box [$inst getBBox]
    foreach layer {M5 M6} {
        lappend covers [odb::dbObstruction_create $block [$tech findLayer $layer] \
            [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

pdngen

foreach cover $covers {
    odb::dbObstruction_destroy $cover
}

# the platform gives M8 and M9 no resistance, which stops the grid
# analysis. These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# every instance on the grid
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "pdn: $net is not connected throughout"
    }
}

save_stage 6_pdn.odb
