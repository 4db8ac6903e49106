source flow/load.tcl

read_views
read_verilog $results/1_synth.v
link_design $design
read_constraints func

# outline from the lanes
# two stacks of two lanes flank the spine, with a plain channel between the
# lanes of a stack. The staging strip lies across the die north of them.
set db [ord::get_db]
set lane [$db findMaster pce_lane]
set ram [$db findMaster fakeram7_64x256]
set dbu [[$db getTech] getDbUnitsPerMicron]
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]
set ram_height [expr {[$ram getHeight] / double($dbu)}]

set core_width [expr {2 * $lane_width + $spine_width}]
set strip_height [expr {2 * $ram_height + $staging_gap + 2 * $macro_halo + $lane_channel}]
set core_height [expr {2 * $lane_height + $lane_channel + $strip_height + 0.384}]
set core_width [expr {$site_width * ceil($core_width / $site_width - 1e-9)}]
set core_height [expr {$row_height * ceil($core_height / $row_height - 1e-9)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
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
