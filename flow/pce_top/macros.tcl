source flow/load.tcl
open_stage 2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc size_of {name} {
    global dbu
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# lanes
# lanes 0 and 1 sit east of the spine in R0, lanes 2 and 3 west of it in
# MY, so that every lane faces the spine with its pin edge. The lanes are
# placed on the 48 nm grid, which keeps their M4 pins on tracks.
set lanes [instances_of pce_lane]
if {[llength $lanes] != 4} {
    error "macros: expected 4 pce_lane, found [llength $lanes]"
}
lassign [size_of [lindex $lanes 0]] lane_width lane_height
set west_x $core_lx
set east_x [expr {$core_lx + $lane_width + $spine_width}]
set south_y [expr {0.192 * ceil($core_ly / 0.192 - 1e-9)}]
set north_y [expr {0.192 * ceil(($south_y + $lane_height + $lane_channel) / 0.192 - 1e-9)}]
if {$north_y - $south_y - $lane_height > 12.0} {
    error "macros: channel between stacked lanes exceeds 12 um"
}
foreach name $lanes index {0 1 2 3} {
    set x [expr {$index < 2 ? $east_x : $west_x}]
    set y [expr {$index % 2 ? $north_y : $south_y}]
    set orientation [expr {$index < 2 ? "R0" : "MY"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set box [[$block findInst $name] getBBox]
    puts [format "lane %s at %.3f %.3f %s" $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orientation]
}

# staging RAMs
# two rows of two across the strip. The west pair is mirrored so that all
# pin edges face the central column above the spine.
set rams [instances_of fakeram7_64x256]
if {[llength $rams] != 4} {
    error "macros: expected 4 fakeram7_64x256, found [llength $rams]"
}
lassign [size_of [lindex $rams 0]] ram_width ram_height
set column_west [expr {$core_lx + $lane_width}]
set column_east [expr {$column_west + $spine_width}]
set strip_y [expr {$north_y + $lane_height + $lane_channel + $macro_halo}]
set row_y [list $strip_y [expr {$strip_y + $ram_height + $staging_gap}]]
set row_y [lmap y $row_y {expr {0.048 * ceil($y / 0.048)}}]
foreach name $rams index {0 1 2 3} {
    set east [expr {$index % 2}]
    set x [expr {$east ? $column_east + $macro_halo : $column_west - $macro_halo - $ram_width}]
    set x [expr {$site_width * round($x / $site_width)}]
    set y [lindex $row_y [expr {$index / 2}]]
    set orientation [expr {$east ? "R0" : "MY"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set box [[$block findInst $name] getBBox]
    puts [format "ram %s at %.3f %.3f %s" $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orientation]
}
if {[lindex $row_y 1] + $ram_height > $core_uy} {
    error "macros: staging strip leaves the core"
}

save_stage 3_macros.odb
