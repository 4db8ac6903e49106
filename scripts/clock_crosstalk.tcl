source scripts/timing_session.tcl

if {$level ne "pce_top" || $top_parasitics eq "none"} {
    error "the clock crosstalk bound is read from the routed flat top"
}
set work [setting CROSSTALK_WORK $reports/clock_crosstalk]
file mkdir $work
set report $reports/clock_crosstalk_${mode}_$corner.txt
set handle [open $report w]
fconfigure $handle -buffering line
session_heading $handle "clock crosstalk"
set failures {}
if {[llength $unannotated]} {
    end_session $handle $report [list "[llength $unannotated] loaded drivers without parasitics"]
}

# the tool's own count of drivers without parasitics, which must not change
# when a scaled copy is read over the loaded parasitics
proc annotation_counts {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated} $text -> whole partial]} {
        error "no counts in report_parasitic_annotation"
    }
    return [list $whole $partial]
}
set loaded_counts [annotation_counts]

proc read_parasitics {top lane args} {
    global lanes loaded_counts handle
    set started [clock seconds]
    read_spef {*}$args $top
    foreach instance $lanes {
        read_spef {*}$args -path $instance $lane
    }
    set counts [annotation_counts]
    if {$counts ne $loaded_counts} {
        error "drivers without parasitics (whole, partial) $counts after reading $top and $lane, $loaded_counts as loaded"
    }
    puts $handle "read $top and $lane[expr {[llength $args] ? " with $args" : ""}] in [expr {[clock seconds] - $started}] s"
}

proc point {pin} {
    if {[$pin is_top_level_port]} {
        return port:[get_full_name $pin]
    }
    return [get_full_name $pin]
}

# pins and nets of the clock tree
# Walked from the clock port along wires and through buffers and clock
# gates down to register and macro clock pins. The bound takes every clock
# net as rising with the clock, so an inverter in the tree fails the check.
set register_clocks {}
foreach pin [all_registers -clock_pins] {
    dict set register_clocks [get_full_name $pin] 1
}
set source [sta::get_port_pin [get_ports clk]]
set parent [dict create [get_full_name $source] -]
set tree [list $source]
set clock_nets [list clk]
foreach lane $lanes {
    lappend clock_nets $lane/clk
}
set queue [list $source]
set inverters {}
set reached 0
for {set index 0} {$index < [llength $queue]} {incr index} {
    set pin [lindex $queue $index]
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        set to [$edge to_pin]
        set name [get_full_name $to]
        if {[$edge role] ni {wire combinational} || [dict exists $parent $name]} {
            continue
        }
        dict set parent $name [get_full_name $pin]
        lappend tree $to
        if {[$to is_top_level_port]} {
            continue
        }
        set cell [[$to instance] liberty_cell]
        if {[dict exists $register_clocks $name]} {
            incr reached
            continue
        }
        if {[$cell name] in $kit_macros} {
            continue
        }
        if {[$edge role] eq "combinational"} {
            lappend clock_nets [get_full_name [get_nets -of_objects $to]]
            if {[$cell is_inverter]} {
                lappend inverters [get_full_name [$to instance]]
            }
        }
        lappend queue $to
    }
    $edges finish
}
puts $handle "clock tree: [llength $tree] pins, [llength $clock_nets] nets, $reached of [dict size $register_clocks] register clock pins reached"
if {$reached != [dict size $register_clocks]} {
    lappend failures "the walk from clk reaches $reached of [dict size $register_clocks] register clock pins"
}
if {[llength $inverters]} {
    lappend failures "[llength $inverters] inverters in the clock tree, first [lindex $inverters 0]"
}
set out [open $work/clock_nets_$corner.txt w]
puts $out [join $clock_nets \n]
close $out

# early and late rise arrival at every pin of the tree, and the taps
# The tap is read as the clock check reads it, midway between early and
# late at the leaf pins behind each lane's clk.
proc write_tree {phase} {
    global tree parent corner work lanes handle
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set key [list clk $corner rise]
    set out [open $work/tree_${phase}_$corner.txt w]
    foreach pin $tree {
        set vertex [lindex [$pin vertices] 0]
        set name [get_full_name $pin]
        set line [list $name [dict get $parent $name]]
        foreach side {min max} {
            set times [::clock_arrival::edges $vertex rise $side]
            lappend line [expr {[dict exists $times $key] ? [format %.2f [sta::time_sta_ui [dict get $times $key]]] : "-"}]
        }
        puts $out [join $line " "]
    }
    set taps {}
    foreach lane $lanes {
        set times {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/clk] -filter "direction == input"] {
            set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {[dict exists $rising clk $corner]} {
                lappend times [sta::time_sta_ui [dict get $rising clk $corner]]
            }
        }
        if {![llength $times]} {
            error "no clock arrival behind $lane/clk"
        }
        set tap [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
        puts $out "tap $lane $tap"
        lappend taps $tap
    }
    close $out
    puts $handle "taps $phase: [join $taps { }] ps"
}

# switching windows of the listed nets, read at each driver
# A line holds the low and high arrival and the transition time of the rise
# and of the fall, "-" for a transition that never arrives. A net that can't
# be found or has no driver is written as "unknown" and switches at any time.
proc net_of {name} {
    foreach pattern [list [string map {[ \\[ ] \\]} $name] $name] {
        foreach net [get_nets -quiet $pattern] {
            if {[string map {\\ {}} [get_full_name $net]] eq $name} {
                return $net
            }
        }
        foreach port [get_ports -quiet $pattern] {
            if {[get_full_name $port] eq $name} {
                return [get_nets -of_objects [sta::get_port_pin $port]]
            }
        }
    }
    return ""
}

proc driver_of {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[$pin is_hierarchical]} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            return $pin
        }
        lappend loads $pin
    }
    set port [get_ports -quiet [get_full_name $net]]
    if {$port ne "" && [get_property $port direction] eq "input"} {
        return [sta::get_port_pin $port]
    }
    foreach pin $loads {
        set edges [[lindex [$pin vertices] 0] in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "wire"} {
                set driver [$edge from_pin]
                $edges finish
                return $driver
            }
        }
        $edges finish
    }
    return ""
}

proc write_windows {phase} {
    global corner work handle
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set scene [list [sta::find_scene $corner]]
    set input [open $work/window_nets_$corner.txt]
    set names [split [string trim [read $input]] \n]
    close $input
    set out [open $work/windows_${phase}_$corner.txt w]
    puts $out "# corner $corner period [sta::time_sta_ui [[sta::find_clock clk] period]]"
    set unknown 0
    foreach name $names {
        set net [net_of $name]
        set pin [expr {$net eq "" ? "" : [driver_of $net]}]
        if {$pin eq ""} {
            puts $out "$name unknown"
            incr unknown
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set line [list $name]
        foreach edge {rise fall} {
            set low ""
            set high ""
            foreach side {min max} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set time [sta::time_sta_ui [[$paths next] arrival]]
                    if {abs($time) > 1e9} {
                        continue
                    }
                    if {$side eq "min" && ($low eq "" || $time < $low)} {
                        set low $time
                    }
                    if {$side eq "max" && ($high eq "" || $time > $high)} {
                        set high $time
                    }
                }
                $paths finish
            }
            if {$low eq "" || $high eq ""} {
                lappend line - - -
            } else {
                lappend line [format %.1f $low] [format %.1f $high] [$vertex slew_scenes_string $edge $scene max 0 1]
            }
        }
        puts $out [join $line " "]
    }
    close $out
    puts $handle "windows $phase: [llength $names] nets, $unknown without a driver"
}

# nominal worst paths, and every endpoint near failing
# Only the worst path of each endpoint is kept, so a path from another
# startpoint with less slack margin but a larger clock shift goes unseen.
set limits {setup 150 hold 100}
set most 200000
set out [open $work/paths_$corner.txt w]
foreach side {max min} check {setup hold} {
    set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
        error "no $check path"
    }
    puts $out "worst $check [ps [$worst slack]] [point [get_property $worst startpoint]] [point [get_property $worst endpoint]]"
    puts $handle "nominal $check: [ps [$worst slack]] ps [point [get_property $worst startpoint]] -> [point [get_property $worst endpoint]]"
    set ends [find_timing_paths -path_delay $side -group_path_count $most -endpoint_path_count 1 \
        -slack_max [dict get $limits $check] -sort_by_slack]
    if {[llength $ends] >= $most} {
        lappend failures "$check: $most endpoints or more within [dict get $limits $check] ps, the list is cut"
    }
    foreach end $ends {
        puts $out [format "path %s %.2f %s %s" $check [sta::time_sta_ui [$end slack]] \
            [point [get_property $end startpoint]] [point [get_property $end endpoint]]]
    }
    puts $handle "$check: [llength $ends] endpoints within [dict get $limits $check] ps"
}
close $out
write_tree nominal

# windows with every coupling grounded at 0 (earliest) and at 2 (latest)
# read_spef -coupling_reduction_factor acts as on or off here, so 0 drops
# the coupling and the factor 2 comes from a scaled copy.
exec python3 scripts/clock_crosstalk.py aggressors $work $corner $top_parasitics $lane_parasitics >@ stdout 2>@ stderr
read_parasitics $top_parasitics $lane_parasitics -coupling_reduction_factor 0
write_windows early
write_tree all0
read_parasitics $work/top_all2.spef $work/lane_all2.spef
write_windows late
write_tree all2

# clock nets scaled where the windows overlap, over nominal parasitics
exec python3 scripts/clock_crosstalk.py windowed $work $corner $top_parasitics $lane_parasitics >@ stdout 2>@ stderr
read_parasitics $top_parasitics $lane_parasitics
read_parasitics $work/top_late_$corner.spef $work/lane_late_$corner.spef
write_tree late
read_parasitics $work/top_early_$corner.spef $work/lane_early_$corner.spef
write_tree early

puts $handle ""
end_session $handle $report $failures
