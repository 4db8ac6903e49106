proc stage_report {stage} {
    global reports
    set handle [open $reports/$stage.txt w]
    set scan_enable [get_ports scan_en]

    # slack in mode func at the loaded corners
    set_case_analysis 0 $scan_enable
    foreach corner [sta::scenes] {
        set scene [sta::find_scene $corner]
        foreach side {max min} name {setup hold} {
            puts $handle [format "%s_%s_wns_ps %.1f" $corner $name [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
            puts $handle [format "%s_%s_tns_ps %.1f" $corner $name [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }

    # hold of the scan links, which the case on scan_en hides
    unset_case_analysis $scan_enable
    foreach corner [sta::scenes] {
        set scene [sta::find_scene $corner]
        puts $handle [format "%s_hold_scan_free_wns_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    set_case_analysis 0 $scan_enable

    # clock arrival at the registers
    set arrivals {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            dict for {corner seconds} $corners {
                dict lappend arrivals $corner [expr {$seconds * 1e12}]
            }
        }
    }
    dict for {corner values} $arrivals {
        set late [tcl::mathfunc::max {*}$values]
        set early [tcl::mathfunc::min {*}$values]
        puts $handle [format "%s_insertion_ps %.1f" $corner $late]
        puts $handle [format "%s_skew_ps %.1f" $corner [expr {$late - $early}]]
    }

    # clock pin slew, worst over the loaded corners
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts $handle [format "clock_pin_slew_ps %.1f %s" $worst $worst_pin]

    # cells
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set buffers 0
    set hold_buffers 0
    set hold_area 0.0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$master isFiller]} {
            continue
        }
        incr cells
        if {[regexp {^(BUF|HB)} [$master getName]]} {
            incr buffers
        }
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set area [expr {$area + $cell_area}]
        if {[string match hold* [$inst getName]]} {
            incr hold_buffers
            set hold_area [expr {$hold_area + $cell_area}]
        }
    }
    puts $handle "cells $cells"
    puts $handle "buffers $buffers"
    puts $handle [format "cell_area_um2 %.1f" $area]
    puts $handle "hold_buffers $hold_buffers"
    puts $handle [format "hold_buffer_area_pct %.1f" [expr {100 * $hold_area / $area}]]
    close $handle

    set handle [open $reports/$stage.txt r]
    puts [read $handle]
    close $handle
}
