source flow/load.tcl

read_views
read_verilog $results/1_synth.v
link_design $design
read_constraints func

# outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set rows [expr {int(ceil(sqrt($core_area * $aspect_ratio) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]

# the die height puts its middle on an M4 track (offset 0.012, pitch 0.048),
# where the clock pin goes.
set die_width [expr {$core_width + 2 * $core_margin}]
set least [expr {$core_height + 2 * $core_margin}]
set die_height [expr {0.024 + 0.096 * ceil(($least - 0.024) / 0.096 - 1e-9)}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set handle [open $reports/floorplan.txt w]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "core_um %.3f %.3f" $core_width $core_height]
puts $handle [format "die_um %.3f %.3f" $die_width $die_height]
puts $handle [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_width / $core_height}]]
close $handle

# scan flops
source flow/scan_swap.tcl

save_stage 2_floorplan.odb
