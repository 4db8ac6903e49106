source flow/load.tcl
open_stage 2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# register files
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend macros [$inst getName]
    }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 6} {
    error "macros: expected 6 fakeregfile_64x64, found [llength $macros]"
}
set inst [$block findInst [lindex $macros 0]]
set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]

# columns
# the outer column is flush with the east edge of the core. Its pins face
# the back of the inner column across the channel.
set outer_x [expr {$core_ux - $width}]
set inner_x [expr {$outer_x - $macro_channel - $width}]
set outer_x [expr {floor($outer_x / $site_width) * $site_width}]
set inner_x [expr {floor($inner_x / $site_width) * $site_width}]

# rows
# the lowest and highest rows are flush with the core edges, so that no
# short rows are left there. Macro origins sit on the 48 nm M4 grid, which
# puts their pins on tracks.
set row_y [list $core_ly [expr {($core_ly + $core_uy - $height) / 2}] [expr {$core_uy - $height}]]
set row_y [lmap y $row_y {expr {round($y / 0.048) * 0.048}}]
if {[lindex $row_y 0] < $core_ly} {
    lset row_y 0 [expr {[lindex $row_y 0] + 0.048}]
}
if {[lindex $row_y 2] + $height > $core_uy} {
    lset row_y 2 [expr {[lindex $row_y 2] - 0.048}]
}

# each row holds one corner copy, even bank inner and odd bank outer
foreach name $macros index {0 1 2 3 4 5} {
    set x [expr {$index % 2 ? $outer_x : $inner_x}]
    set y [lindex $row_y [expr {$index / 2}]]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    set box [[$block findInst $name] getBBox]
    puts [format "macro %s at %.3f %.3f R0" $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

save_stage 3_macros.odb
