set ::clock_tree_built 1
source flow/load.tcl
open_stage 12_route.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [get_ports scan_en]
set record $reports/12_eco.txt

# setup and hold at every endpoint, and slew and capacitance at every pin,
# in both modes at both corners.
# worst_slack_scene reads the arrival alone once the SDC of another mode
# has been sourced (-4373 ps for +5742 in shift), so slack is taken from
# the path ends.
proc endpoint_slacks {side corner} {
    set worst [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $worst]} {
        error "eco: no $side path at $corner"
    }
    set wns [tcl::mathfunc::min {*}[lmap path $worst {$path slack}]]

    # the path ends of one search are freed by the next
    set failing [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    set count 0
    foreach path $failing {
        set slack [$path slack]
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr count
        }
    }
    return [list [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] $count]
}

proc limit_violations {check corner} {
    # with_output_to_variable runs its body in its own scope and drops any
    # error, so the report is captured directly
    sta::redirect_string_begin
    set code [catch {report_check_types $check -violators -no_line_splits -scenes $corner} message]
    set report [sta::redirect_string_end]
    if {$code} {
        error "eco: report_check_types $check failed: $message"
    }
    set count 0
    foreach line [split $report \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^(max slew|max capacitance|Pin|-+)} $line]} {
            continue
        }
        if {[regexp {^\S+( \S+)? +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ \(VIOLATED\)$} $line]} {
            incr count
            continue
        }
        error "eco: unparsed line in report_check_types $check: $line"
    }
    return $count
}

# clock-tree slew
# report_check_types leaves out the SDC's clock-path transition limit, so
# the input pins of every clock net are read against it here. The drivers
# of the nets over it are returned with their worst pin's slew.
set clock_slew_limit ""
set handle [open constraints/$design.sdc r]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $line -> value]} {
        set clock_slew_limit $value
    }
}
close $handle
if {$clock_slew_limit eq ""} {
    error "eco: constraints/$design.sdc sets no clock-path transition limit"
}

proc clock_slew_drivers {corner} {
    global clock_slew_limit
    set scene [list [sta::find_scene $corner]]
    set drivers {}
    foreach db_net [sta::find_all_clk_nets] {
        set net [sta::find_net [$db_net getName]]
        if {$net eq "NULL" || $net eq ""} {
            error "eco: clock net [$db_net getName] not found in the timing graph"
        }
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input" || ![llength [get_cells -quiet -of_objects $pin]]} {
                continue
            }
            foreach transition {rise fall} {
                set worst [expr {max($worst, [[lindex [$pin vertices] 0] slew_scenes_string $transition $scene max 0 3])}]
            }
        }
        if {$worst <= $clock_slew_limit} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            foreach cell [get_cells -quiet -of_objects $driver] {
                dict set drivers [get_full_name $cell] $worst
            }
        }
    }
    return $drivers
}

proc violations {} {
    global corners
    set figures {}
    foreach mode {func shift} {
        read_constraints $mode
        foreach corner $corners {
            dict set figures "$mode $corner" [concat [endpoint_slacks max $corner] [endpoint_slacks min $corner]]
        }

        # the case on scan_en hides the slew of its own tree, which sign-off
        # counts in both modes, so limits are read with scan_en free.
        unset_case_analysis [get_ports scan_en]
        foreach corner $corners {
            lassign [dict get $figures "$mode $corner"] setup_wns setup_tns setup_count hold_wns hold_tns hold_count
            dict set figures "$mode $corner" [list $setup_wns $setup_tns $setup_count $hold_wns $hold_count \
                [limit_violations -max_slew $corner] \
                [limit_violations -max_capacitance $corner] \
                [dict size [clock_slew_drivers $corner]]]
        }
    }
    read_constraints func
    return $figures
}

proc failing {figures} {
    dict for {key values} $figures {
        lassign $values setup_wns setup_tns setup_count hold_wns hold_count slews caps clock_slews
        if {$setup_count || $hold_count || $slews || $caps || $clock_slews} {
            return 1
        }
    }
    return 0
}

proc figure_lines {figures} {
    set lines {}
    dict for {key values} $figures {
        lassign $key mode corner
        lassign $values setup_wns setup_tns setup_count hold_wns hold_count slews caps clock_slews
        lappend lines [format "%-6s %-7s %9.1f %10.1f %6d %9.1f %6d %6d %6d %8d" \
            $mode $corner $setup_wns $setup_tns $setup_count $hold_wns $hold_count $slews $caps $clock_slews]
    }
    return $lines
}

proc figure_table {title figures} {
    set lines [list $title "mode   corner  setup_wns  setup_tns  count  hold_wns  count   slew    cap  clkslew"]
    return [concat $lines [figure_lines $figures]]
}

# master, location and connections of every instance
proc instance_snapshot {block} {
    set snapshot {}
    foreach inst [$block getInsts] {
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $connections]
    }
    return $snapshot
}

proc microns {location} {
    global dbu
    lassign $location x y
    return [format "(%.3f, %.3f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# judge on routed parasitics
# the route stage's own SPEF is read rather than extracting here, since
# extract_parasitics drops the router's patches from the database, and a
# layout saved after it lost seven M2 patches in the GDS.
if {![file readable $reports/12_route.spef]} {
    error "eco: no $reports/12_route.spef from the route stage"
}
foreach corner $corners {
    read_spef -corner $corner $reports/12_route.spef
}
set before [violations]
puts [join [figure_table "before" $before] \n]

# pass-through
if {![failing $before]} {
    # file copy keeps the source's date, which would leave the copy older
    # than its stamp
    file copy -force $results/12_route.odb $results/12_eco.odb
    file mtime $results/12_eco.odb [clock seconds]
    set handle [open $record w]
    puts $handle "eco $design: no violation in any mode or corner, 12_route.odb copied to 12_eco.odb unchanged"
    puts $handle ""
    puts $handle [join [figure_table "before, routed parasitics" $before] \n]
    puts $handle ""
    puts $handle "cells added 0, resized 0, rewired 0, removed 0"
    puts $handle "reroute not run"
    close $handle
    utl::report "eco: nothing to repair, 12_route.odb copied unchanged"
    exit
}

set original [instance_snapshot $block]

# flavour swaps
# Where only setup or slew fail, cells on the failing paths and the drivers
# of the failing pins are swapped from L to SL. The two flavours share every
# shape but the implant layer, so the routed wires stay as they are and no
# reroute follows. Clock cells and held cells are left alone, except a
# clock gate that is itself the failing endpoint and the driver of a clock
# net over the clock-path limit.
source flow/flavour_swaps.tcl

proc only_setup_and_slew {figures} {
    dict for {key values} $figures {
        lassign $values setup_wns setup_tns setup_count hold_wns hold_count slews caps
        if {$hold_count || $caps} {
            return 0
        }
    }
    return 1
}

# paths within this margin are swapped too (ps), since sign-off's slack can
# differ from the flow's by a few ps
set swap_margin 5
set db [ord::get_db]
set swapped {}
if {[only_setup_and_slew $before]} {
    for {set round 1} {$round <= 10} {incr round} {
        set count 0
        read_constraints func
        incr count [swap_path_cells $swap_margin]
        unset_case_analysis $scan_enable
        foreach corner $corners {
            sta::redirect_string_begin
            report_check_types -max_slew -violators -no_line_splits -scenes $corner
            set report [sta::redirect_string_end]
            foreach line [split $report \n] {
                if {[regexp {^(\S+) .*\(VIOLATED\)$} [string trim $line] -> pin_name]} {
                    foreach cell [get_cells -quiet -of_objects [get_pins -quiet $pin_name]] {
                        incr count [swap_instance $cell]
                    }
                }
            }
            # the drivers of clock nets over the clock-path limit, held
            # tree cells too. Their subtrees then arrive a few ps early,
            # which the judgement below reads.
            dict for {name slew} [clock_slew_drivers $corner] {
                if {[swap_instance [sta::find_instance $name] 1]} {
                    incr count
                    utl::report [format "eco: clock driver %s to SL, %.1f ps at its loads" $name $slew]
                }
            }
        }
        set_case_analysis 0 $scan_enable
        utl::report "eco: flavour round $round, $count cells swapped to SL"
        if {!$count} {
            break
        }
    }
    set swap_figures [violations]
    puts [join [figure_table "after flavour swaps" $swap_figures] \n]

    # clock gates whose enables still miss setup are swapped themselves, for
    # their shorter setup time. The gated branch then arrives a few ps
    # early, which cost hold elsewhere on one layout, so the gates go back
    # to L if hold then fails.
    if {[failing $swap_figures]} {
        set gates {}
        read_constraints func
        foreach corner $corners {
            foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
                foreach cell [get_cells -quiet -of_objects [get_property $path endpoint]] {
                    if {[string match ICG* [get_property $cell ref_name]] && [swap_instance $cell 1]} {
                        lappend gates $cell
                    }
                }
            }
        }
        if {[llength $gates]} {
            set gate_figures [violations]
            puts [join [figure_table "after [llength $gates] clock gates swapped" $gate_figures] \n]
            set hold_misses 0
            dict for {key values} $gate_figures {
                incr hold_misses [lindex $values 4]
            }
            if {$hold_misses} {
                foreach cell $gates {
                    set inst [sta::sta_to_db_inst $cell]
                    set held [$inst isDoNotTouch]
                    $inst setDoNotTouch 0
                    replace_cell $cell [lindex [get_lib_cells */[lindex [dict get $swapped [$inst getName]] 0]] 0]
                    $inst setDoNotTouch $held
                    dict unset swapped [$inst getName]
                }
                utl::report "eco: [llength $gates] clock gates back to L, since hold failed"
            } else {
                set swap_figures $gate_figures
            }
        }
    }

    if {![failing $swap_figures]} {
        save_stage 12_eco.odb
        set handle [open $record w]
        puts $handle "eco $design: [dict size $swapped] cells swapped from L to SL on the routed wires of 12_route.odb, no reroute"
        puts $handle ""
        puts $handle [join [figure_table "before, routed parasitics" $before] \n]
        puts $handle ""
        puts $handle [join [figure_table "after, routed parasitics" $swap_figures] \n]
        puts $handle ""
        puts $handle "changed cells"
        dict for {name masters} $swapped {
            lassign $masters was now
            puts $handle "resized $name $now from $was at [microns [[$block findInst $name] getLocation]]"
        }
        close $handle
        exit
    }
    utl::report "eco: flavour swaps left violations"
}

# setup misses alone
# The repair below only resizes and buffers, as the repair at global route
# did, and then routes the whole layout again. A setup miss that survives
# the flavour swaps has already withstood that repair, so the swapped
# layout is kept without a reroute and the miss is recorded.
if {[info exists swap_figures] && [only_setup_and_slew $swap_figures]} {
    set setup_only 1
    dict for {key values} $swap_figures {
        if {[lindex $values 5] || [lindex $values 7]} {
            set setup_only 0
        }
    }
    if {$setup_only} {
        save_stage 12_eco.odb
        set handle [open $record w]
        puts $handle "eco $design: [dict size $swapped] cells swapped from L to SL on the routed wires of 12_route.odb, no reroute"
        puts $handle "violations remain after the eco: setup only, left to the record"
        puts $handle ""
        puts $handle [join [figure_table "before, routed parasitics" $before] \n]
        puts $handle ""
        puts $handle [join [figure_table "after, routed parasitics" $swap_figures] \n]
        puts $handle ""
        read_constraints func
        puts $handle "failing endpoints at the slow corner"
        foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
            puts $handle [format "  %8.1f ps  %s -> %s" [sta::time_sta_ui [$path slack]] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        puts $handle ""
        puts $handle "changed cells"
        dict for {name masters} $swapped {
            lassign $masters was now
            puts $handle "resized $name $now from $was at [microns [[$block findInst $name] getLocation]]"
        }
        close $handle
        utl::report "eco: setup misses remain, swapped layout kept without a reroute"
        exit
    }
}
utl::report "eco: repairing and rerouting"

# repair
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
source flow/clock_layers.tcl
release_clock_layers
global_route -start_incremental

# scan_en is left free for slew and hold, so that its tree and the scan
# links are repaired with the functional paths, and held low for setup,
# where its paths are constant in both modes' sign-off.
unset_case_analysis $scan_enable
repair_design
set_case_analysis 0 $scan_enable
# removing buffers needs a route tree of each net, which the saved guides
# of a routed database don't give (RSZ-0074 on a 62-pin net)
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal

# a few ps of hold margin cover the wires that the reroute moves around the
# repaired nets. HB delay cells are let in as at the tree.
set eco_hold_margin 5
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_$primary]
unset_dont_use $delay_cells
# the buffer cap stops the repair with RSZ-0060 as an error, even where
# every endpoint is already met, so the cap is noted and the judgement
# after the reroute decides
unset_case_analysis $scan_enable
set hold_capped 0
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2} message]} {
    if {![string match *RSZ-0060* $message]} {
        error $message
    }
    set hold_capped 1
    utl::report "eco: hold repair stopped at its buffer cap (RSZ-0060)"
}
set_case_analysis 0 $scan_enable
set_dont_use $delay_cells

# legalize new and resized cells only
set repaired [instance_snapshot $block]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $original $name]} {
        continue
    }
    if {[lindex [dict get $original $name] 0] eq [lindex [dict get $repaired $name] 0]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed cells and their nets
set final [instance_snapshot $block]
set changes {added {} resized {} rewired {} removed {}}
set touched {}
dict for {name entry} $final {
    if {![dict exists $original $name]} {
        dict lappend changes added $name
    } elseif {$entry ne [dict get $original $name]} {
        if {[lindex $entry 0] ne [lindex [dict get $original $name] 0]} {
            dict lappend changes resized $name
        } else {
            dict lappend changes rewired $name
        }
    } else {
        continue
    }
    foreach {pin net} [lindex $entry 3] {
        dict set touched $net 1
    }
    if {[dict exists $original $name]} {
        foreach {pin net} [lindex [dict get $original $name] 3] {
            dict set touched $net 1
        }
    }
}
dict for {name entry} $original {
    if {![dict exists $final $name]} {
        dict lappend changes removed $name
        foreach {pin net} [lindex $entry 3] {
            dict set touched $net 1
        }
    }
}

# reroute
proc destroy_wires {block names} {
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# every signal wire is removed, and the nets are routed again on their
# guides. With the wires of unchanged nets kept, detailed_route still ran
# track assignment for every net, on top of those wires: the weakened lane
# stood at 280,856 violations at 30% of its first iteration, against 1,272
# in its own first route.
set start [clock milliseconds]
set unrouted [destroy_wires $block [lmap net [$block getNets] {$net getName}]]
global_route -end_incremental -congestion_report_file $reports/12_eco_congestion.rpt
source flow/tree_guides.tcl
lift_tree_guides
restore_clock_layers
set global_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# a pin without an access point (DRT-1231) can stop the router on a net
# that was not changed. Its wires are destroyed as well and the route is
# run again.
set drc_report $reports/12_eco_drc.rpt
set attempts 0
set retried {}
while 1 {
    incr attempts
    # tee expands its command as a list, without substitution
    set code [catch {
        tee -variable route_log [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1]
    } message]
    if {!$code} {
        break
    }
    if {![string match *DRT-1231* $message] || $attempts > 2} {
        error "eco: detailed_route failed: $message"
    }
    set stuck {}
    foreach line [split $route_log \n] {
        if {![string match *DRT-1231* $line]} {
            continue
        }
        foreach word [regexp -all -inline {\S+} $line] {
            set word [string trim $word ".,:()"]
            if {[$block findNet $word] ne "NULL"} {
                lappend stuck $word
            } elseif {[regexp {^(.+)[/:]([^/:]+)$} $word -> inst_name pin_name]} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL"} {
                    set iterm [$inst findITerm $pin_name]
                    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                        lappend stuck [[$iterm getNet] getName]
                    }
                }
            }
        }
    }
    if {![llength $stuck]} {
        error "eco: DRT-1231 names no net that can be rerouted"
    }
    lappend retried {*}$stuck
    utl::report "eco: DRT-1231 on [llength $stuck] nets, destroying their wires and routing again"
    destroy_wires $block $stuck
}
set route_seconds [expr {([clock milliseconds] - $start) / 1000.0 - $global_seconds}]

set drc_violations 0
set handle [open $drc_report r]
foreach line [split [read $handle] \n] {
    if {[string match "violation type*" $line]} {
        incr drc_violations
    }
}
close $handle
if {$drc_violations} {
    error "eco: detailed_route left $drc_violations violations, see $drc_report"
}
save_stage 12_eco.odb

# judge again
extract_routed $reports/12_eco.spef
set after [violations]
puts [join [figure_table "after" $after] \n]

# record
set handle [open $record w]
puts $handle "eco $design: 12_route.odb repaired and rerouted to 12_eco.odb"
puts $handle [format "hold margin %d ps, setup margin 0 ps" $eco_hold_margin]
if {$hold_capped} {
    puts $handle "hold repair stopped at its cap of 2% buffers (RSZ-0060)"
}
puts $handle ""
puts $handle [join [figure_table "before, routed parasitics" $before] \n]
puts $handle ""
puts $handle [join [figure_table "after, routed parasitics" $after] \n]
puts $handle ""
puts $handle [format "cells added %d, resized %d, rewired %d, removed %d" \
    [llength [dict get $changes added]] [llength [dict get $changes resized]] \
    [llength [dict get $changes rewired]] [llength [dict get $changes removed]]]
puts $handle [format "reroute: %d nets changed, %d nets unrouted, global route %.1f s, detailed route %.1f s in %d runs, %d drc violations" \
    [dict size $touched] $unrouted $global_seconds $route_seconds $attempts $drc_violations]
if {[llength $retried]} {
    puts $handle "nets unrouted again after DRT-1231: [lsort -unique $retried]"
}
if {[failing $after]} {
    puts $handle "violations remain after the eco"
}
puts $handle ""
puts $handle "changed cells"
foreach kind {added resized rewired} {
    foreach name [lsort [dict get $changes $kind]] {
        lassign [dict get $final $name] master location
        set was ""
        if {$kind eq "resized"} {
            set was " from [lindex [dict get $original $name] 0]"
        }
        puts $handle "$kind $name $master$was at [microns $location]"
    }
}
foreach name [lsort [dict get $changes removed]] {
    lassign [dict get $original $name] master location
    puts $handle "removed $name $master at [microns $location]"
}
close $handle
