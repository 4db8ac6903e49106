source flow/load.tcl
source flow/stage_report.tcl
open_stage 9_scan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# lane and staging RAM clock pins
# both leave the net before the spine's tree is built. The lanes get the
# H-tree below, and the RAMs go on the register tree once it is built.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set lane_clocks {}
set ram_clocks {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in $blocks} {
        lappend lane_clocks $iterm
    } elseif {[$master isBlock]} {
        lappend ram_clocks $iterm
    }
}
if {[llength $lane_clocks] != 4} {
    error "cts: expected 4 lane clock pins, found [llength $lane_clocks]"
}
foreach iterm [concat $lane_clocks $ram_clocks] {
    $iterm disconnect
}

# spine tree
# buffers every 30 um keep the long spine branches under the clock slew
# limit at SS; the default spacing left 20 pins over it.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$primary \
    -buf_list [list BUFx4_ASAP7_75t_$primary BUFx8_ASAP7_75t_$primary BUFx12_ASAP7_75t_$primary] \
    -distance_between_buffers 30 -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# staging RAMs on the register tree
source flow/macro_clocks.tcl
hang_macro_clocks $ram_clocks

# the wire buffers between the pin and the tree's root go, since the trunk
# takes their place
set wire_buffers {}
set net $clock_net
while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match wire* [[[lindex $loads 0] getInst] getName]]} {
        break
    }
    set inst [[lindex $loads 0] getInst]
    lappend wire_buffers $inst
    set net [[$inst findITerm Y] getNet]
}
set tree_roots [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
foreach inst $wire_buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne $net} {
        odb::dbNet_destroy $output
    }
}
foreach iterm $tree_roots {
    $iterm disconnect
}
if {[llength $wire_buffers] && $net ne $clock_net} {
    odb::dbNet_destroy $net
}
utl::report "cts: [llength $wire_buffers] wire buffers before the tree's root removed"

# trunk and H-tree
# the trunk climbs the spine from the clock pin to the root, midway between
# the stacked lanes. From the root a bar runs east and west to the lanes'
# pin edges, and a branch runs north and south to a tap buffer beside each
# lane's clk pin. The tree's own root buffer moves onto the spine branch.
set tree_buffer [$db findMaster BUFx12f_ASAP7_75t_$primary]
set taps {}
set tap_ys {}
foreach iterm $lane_clocks {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend taps [list $iterm $x $y]
    lappend tap_ys $y
}
set die [$block getDieArea]
set root_x [expr {([$die xMin] + [$die xMax]) / 2}]
set root_y [expr {round(([tcl::mathfunc::min {*}$tap_ys] + [tcl::mathfunc::max {*}$tap_ys]) / 2.0)}]
set port_box [$clock_port getBBox]

proc clock_buffer {name x y input} {
    global block tree_buffer
    set buffer [odb::dbInst_create $block $tree_buffer $name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $net
}

set trunk_step [expr {50 * $dbu}]
set net $clock_net
set y [expr {[$port_box yMax] + 2 * $dbu}]
set index 0
while {$y < $root_y - $trunk_step / 2} {
    set net [clock_buffer clk_trunk_$index $root_x $y $net]
    set y [expr {$y + $trunk_step}]
    incr index
}
set root_net [clock_buffer clk_root $root_x $root_y $net]
set spine_net [clock_buffer clk_spine $root_x [expr {$root_y - $dbu}] $root_net]
foreach iterm $tree_roots {
    $iterm connect $spine_net
}

set htree_net [clock_buffer clk_htree $root_x [expr {$root_y + $dbu}] $root_net]
set tap_buffers {}
foreach side {west east} {
    set column {}
    foreach tap $taps {
        lassign $tap iterm x y
        if {($side eq "west") == ($x < $root_x)} {
            lappend column $tap
        }
    }
    if {[llength $column] != 2} {
        error "cts: expected two lanes on the $side side"
    }
    set branch_x [expr {[lindex $column 0 1] + ($side eq "west" ? 4 : -4) * $dbu}]
    set branch_net [clock_buffer clk_htree_$side $branch_x $root_y $htree_net]
    foreach tap $column {
        lassign $tap iterm x y
        set lane [[$iterm getInst] getName]
        set tap_net [clock_buffer clk_tap_$lane $branch_x $y $branch_net]
        $iterm connect $tap_net
        lappend tap_buffers clk_tap_$lane
    }
}

# latency match
# a lane's flops sit behind the H-tree and the lane's own tree, whose mean
# insertion the lane's build measured. Buffers at the root delay whichever
# side is early, the spine branch or the whole H-tree, until the two means
# are within half a buffer.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

set lane_insertion {}
set handle [open build/pce_lane/reports/clock_insertion.txt]
foreach line [split [read $handle] \n] {
    if {[regexp {^(slow|fast) \d+ [\d.]+ ([\d.]+) [\d.]+$} $line -> corner mean]} {
        dict set lane_insertion $corner $mean
    }
}
close $handle
if {![dict exists $lane_insertion slow] || ![dict exists $lane_insertion fast]} {
    error "cts: build/pce_lane/reports/clock_insertion.txt gives no mean insertion"
}

proc mean_arrivals {} {
    global taps
    set spine {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            dict for {corner seconds} $corners {
                dict lappend spine $corner [expr {$seconds * 1e12}]
            }
        }
    }
    set lanes {}
    foreach tap $taps {
        set pin [get_pins [[[lindex $tap 0] getInst] getName]/clk]
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            dict for {corner seconds} $corners {
                dict lappend lanes $corner [expr {$seconds * 1e12}]
            }
        }
    }
    set means {}
    foreach corner {slow fast} {
        set values [dict get $spine $corner]
        dict set means spine $corner [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
        set values [dict get $lanes $corner]
        dict set means tap $corner [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set means tap_spread $corner [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    }
    return $means
}

proc lane_lead {means} {
    global lane_insertion
    return [expr {[dict get $means tap slow] + [dict get $lane_insertion slow] - [dict get $means spine slow]}]
}

set step 0
set previous ""
set delay_count 0
while {1} {
    set means [mean_arrivals]
    set lead [lane_lead $means]
    utl::report [format "cts: spine %.1f ps, taps %.1f ps (spread %.1f), lanes %.1f ps later than the spine at SS" \
        [dict get $means spine slow] [dict get $means tap slow] [dict get $means tap_spread slow] $lead]
    if {$previous ne "" && abs($lead) >= abs($previous)} {
        error "cts: latency match diverges"
    }
    if {$step > 0 && abs($lead) <= $step / 2.0} {
        break
    }
    if {$step == 0 && abs($lead) < 5.0} {
        break
    }
    # one more delay buffer at the root, on the early side
    if {$lead > 0} {
        set early_net $spine_net
        set early_loads [$spine_net getITerms]
    } else {
        set early_net $htree_net
        set early_loads [$htree_net getITerms]
    }
    set loads {}
    foreach iterm $early_loads {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    set count $delay_count
    incr delay_count
    set delayed [clock_buffer clk_delay_$count $root_x [expr {$root_y + ($count + 2) * $dbu}] $early_net]
    foreach iterm $loads {
        $iterm connect $delayed
    }
    if {$lead > 0} {
        set spine_net $delayed
    } else {
        set htree_net $delayed
    }
    estimate_parasitics -placement
    set after [lane_lead [mean_arrivals]]
    set step [expr {abs($lead - $after)}]
    set previous $lead
}

# the trunk and H-tree stay as built
set tree_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_(trunk|root|spine|htree|tap|delay)} [$inst getName]]} {
        lappend tree_buffers [$inst getName]
    }
}
# supply pins first, since global_connect passes over dont_touch cells
global_connect
detailed_placement
foreach name $tree_buffers {
    [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $tree_buffers]

set means [mean_arrivals]
set handle [open $reports/10_htree.txt w]
foreach corner {slow fast} {
    puts $handle [format "%s_spine_mean_ps %.1f" $corner [dict get $means spine $corner]]
    puts $handle [format "%s_tap_mean_ps %.1f" $corner [dict get $means tap $corner]]
    puts $handle [format "%s_tap_spread_ps %.1f" $corner [dict get $means tap_spread $corner]]
    puts $handle [format "%s_lane_lead_ps %.1f" $corner \
        [expr {[dict get $means tap $corner] + [dict get $lane_insertion $corner] - [dict get $means spine $corner]}]]
}
puts $handle "tree_buffers [llength $tree_buffers]"
close $handle

# scan enable tree
source flow/pce_top/scan_enable.tcl
build_scan_enable_tree

# repair
# setup is repaired in mode func with scan_en held low, so that the
# scan-enable fanout, which is timed in mode shift at 100 MHz, does not crowd
# out the functional endpoints. Slew, capacitance and hold are repaired with
# scan_en free, so that the scan links get their hold buffers with the
# functional paths.
estimate_parasitics -placement
set_dont_use $dont_use
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns $repair_tns

# hold
# the kit's HB delay cells, barred with the other fractional drives, are let
# in for this step only. Most hold buffers sit on the scan links, and an HB
# cell gives more delay for its area than BUFx2.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_$primary]
unset_dont_use $delay_cells
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_report 10_cts

save_stage 10_cts.odb
