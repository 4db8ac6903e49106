source flow/load.tcl
set mode $::env(MODE)
open_stage 8_detail.odb $mode
estimate_parasitics -placement

# timing at SS
set report $reports/timing_$mode.txt
set handle [open $report w]
puts $handle "mode $mode, corner slow, placement parasitics"
set scene [sta::find_scene slow]
foreach side {max min} name {setup hold} {
    puts $handle [format "%s_wns_ps %.1f" $name [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    puts $handle [format "%s_tns_ps %.1f" $name [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
set fast [sta::find_scene fast]
puts $handle [format "hold_wns_fast_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
puts $handle [format "hold_tns_fast_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
close $handle
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -scenes slow -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

if {$mode ne "func"} {
    exit
}

# cells and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {cells 0 logic 0 buffers 0 ties 0 taps 0 flops 0 slvt 0 macros 0}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    if {[regexp {^(BUF|HB)} $name]} {
        dict incr counts buffers
    } elseif {[string match TIE* $name]} {
        dict incr counts ties
    } else {
        dict incr counts logic
    }
    if {[string match SDF* $name] || [string match DFF* $name]} {
        dict incr counts flops
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts slvt
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set handle [open $reports/summary.txt w]
dict for {key value} $counts {
    puts $handle "$key $value"
}
puts $handle [format "slvt_share %.3f" [expr {double([dict get $counts slvt]) / [dict get $counts cells]}]]
puts $handle [format "area_um2 %.1f" $area]
puts $handle [format "die_um %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $handle [format "utilization %.3f" [expr {$area / ([$core dx] / double($dbu)) / ([$core dy] / double($dbu))}]]
close $handle
report_design_area >> $reports/summary.txt

# placed layout for the picture
write_def $results/8_detail.def
