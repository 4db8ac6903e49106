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
# limit at SS; the default spacing left 20 pins over it. Leaf clusters of
# at most 12 sinks within 30 um replace the automatic choice, which hung up
# to 26 flops on one leaf buffer.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$primary \
    -buf_list [list BUFx4_ASAP7_75t_$primary BUFx8_ASAP7_75t_$primary BUFx12_ASAP7_75t_$primary] \
    -distance_between_buffers 30 -sink_clustering_enable -sink_clustering_size 12 \
    -sink_clustering_max_diameter 30 -balance_levels -repair_clock_nets -dont_use_dummy_load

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

# upright runs between the M7 supply straps
# The trunk and the branches run upright on M7 over their buffers. Where a
# buffer stands under an M7 supply strap, the strap takes the tracks over
# its pins, and the router took the west branch down to M5 for 112 um. So
# each upright run is moved off the straps, found by query in the grid,
# keeping 0.5 um to either side for the via stacks.
set m7_straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
                lappend m7_straps [list [$wire xMin] [$wire xMax]]
            }
        }
    }
}
if {![llength $m7_straps]} {
    error "cts: no M7 supply strap found"
}
set m7_straps [lsort -unique $m7_straps]
set strap_clearance [expr {round(0.5 * $dbu)}]

# the left edge of a cell of the given width, moved from x in the given
# direction (1 east, -1 west) until the cell and its clearance are off
# every strap
proc clear_of_straps {x width direction} {
    global m7_straps strap_clearance
    set moved 1
    while {$moved} {
        set moved 0
        foreach strap $m7_straps {
            lassign $strap left right
            if {$x - $strap_clearance < $right && $x + $width + $strap_clearance > $left} {
                if {$direction > 0} {
                    set x [expr {$right + $strap_clearance}]
                } else {
                    set x [expr {$left - $strap_clearance - $width}]
                }
                set moved 1
            }
        }
    }
    return $x
}

set root_width [[$db findMaster BUFx12f_ASAP7_75t_$primary] getWidth]
set root_x [clear_of_straps [expr {([$die xMin] + [$die xMax]) / 2 - $root_width / 2}] $root_width 1]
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

# one row for both branch buffers
# The branch buffers were left at the root's height, between two rows, and
# the legalizer put them in neighbouring rows with opposite orientations.
# Their input pins were then 0.27 um apart, no M6 track reached both over
# its pins, and the detailed router joined the bar's three M6 tracks with
# M5 jogs in the spine. So both stand in the row nearest the root, in its
# orientation, on a site clear of the straps and of fixed cells (the
# endcaps at the halo's edge), and are fixed before legalization.
set fixed_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        lappend fixed_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc branch_site {x y direction} {
    global block tree_buffer fixed_cells
    set width [$tree_buffer getWidth]
    set height [$tree_buffer getHeight]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x || [$box xMax] < $x + $width || [$box yMax] - [$box yMin] != $height} {
            continue
        }
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    if {![llength $best]} {
        error "cts: no row under the branch buffer at x [expr {$x / 1000.0}] um"
    }
    set row [lindex $best 1]
    set box [$row getBBox]
    set row_y [$box yMin]
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set steps [expr {($x - $origin_x) / double($site)}]
    set x [expr {$origin_x + $site * int($direction > 0 ? ceil($steps) : floor($steps))}]
    set moved 1
    while {$moved} {
        set moved 0
        set clear [clear_of_straps $x $width $direction]
        if {$clear != $x} {
            set steps [expr {($clear - $origin_x) / double($site)}]
            set x [expr {$origin_x + $site * int($direction > 0 ? ceil($steps) : floor($steps))}]
            set moved 1
        }
        foreach cell $fixed_cells {
            lassign $cell left bottom right top
            if {$bottom < $row_y + $height && $top > $row_y && $left < $x + $width && $right > $x} {
                set x [expr {$x + $direction * $site}]
                set moved 1
                break
            }
        }
        if {$x < [$box xMin] || $x + $width > [$box xMax]} {
            error "cts: no free site for a branch buffer in row [$row getName]"
        }
    }
    return [list $x $row_y [$row getOrient]]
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
# the root stack stands north of the bar
# With the root buffer in the row above the branch buffers' and the spine
# branch buffer in the row below, the trunk landed on M6 at the root
# buffer's input on the track under the bar's, and the root's output
# crossed the bar's row to the spine branch. The bar stepped up a track
# round them with two M5 jogs (third release 1.1 build). So the whole root
# stack, the spine branch, root and H-tree buffers and the delay buffers
# above them, stands from 1.5 um above the tap pins' middle, at least three
# rows clear of the branch buffers' row; the trunk passes the bar on M7 and
# lands on M6 at the root, and the bar's only way down at the spine is the
# via stack at the pin of the buffer that drives it.
set stack_y [expr {$root_y + round(1.5 * $dbu)}]
set root_net [clock_buffer clk_root $root_x [expr {$stack_y + $dbu}] $net]
set spine_net [clock_buffer clk_spine $root_x $stack_y $root_net]
foreach iterm $tree_roots {
    $iterm connect $spine_net
}

set htree_net [clock_buffer clk_htree $root_x [expr {$stack_y + 2 * $dbu}] $root_net]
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
    # the tap buffers stand just outside the lanes' placement halo, so that
    # the tap nets are no more than the via stacks at both ends
    set lane_box [[[lindex $column 0 0] getInst] getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    if {$side eq "west"} {
        set branch_x [clear_of_straps [expr {[$lane_box xMax] + $halo}] [$tree_buffer getWidth] 1]
    } else {
        set branch_x [clear_of_straps [expr {[$lane_box xMin] - $halo - [$tree_buffer getWidth]}] [$tree_buffer getWidth] -1]
    }
    set direction [expr {$side eq "west" ? 1 : -1}]
    lassign [branch_site $branch_x $root_y $direction] branch_x branch_y orient
    utl::report [format "cts: %s branch at (%.3f %.3f) um, %s" $side [expr {$branch_x / double($dbu)}] \
        [expr {$branch_y / double($dbu)}] $orient]
    set branch_net [clock_buffer clk_htree_$side $branch_x $branch_y $htree_net]
    set branch [$block findInst clk_htree_$side]
    $branch setOrient $orient
    $branch setLocation $branch_x $branch_y
    $branch setPlacementStatus FIRM
    foreach tap $column {
        lassign $tap iterm x y
        set lane [[$iterm getInst] getName]
        set tap_net [clock_buffer clk_tap_$lane $branch_x $y $branch_net]
        $iterm connect $tap_net
        lappend tap_buffers clk_tap_$lane
    }
}

set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# spine tree slew
# the builder leaves some branch nets over the SDC's 60 ps at SS, and the
# routed wires add about a fifth. Drivers of tree pins over 45 ps on the
# placement estimate are upsized. A BUFx16f that still misses drives a net
# too long for any size, so its loads are split in two halves, each with a
# buffer of its own.
# A gated branch whose flops sit in two groups far apart had its last
# buffers left between the groups, 96 um from their loads. Buffers at the
# halves' centres then left that wire on the driver's net, and each pass
# split the same driver again, five BUFx8 in series ahead of its flops. So
# a new buffer goes on the line from the driver to its half, where the
# wire on either side of it is equal, and a driver is split once, as is
# no buffer that a split added. What is still over after that is reported.
set slew_target 45.0
set larger [dict create]
foreach {small big} {BUFx2 BUFx4 BUFx4 BUFx8 BUFx8 BUFx12 BUFx12 BUFx16f ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5} {
    dict set larger ${small}_ASAP7_75t_$primary ${big}_ASAP7_75t_$primary
}
set slow_scene [list [sta::find_scene slow]]

proc worst_slew {pin} {
    global slow_scene
    set slew 0.0
    foreach transition {rise fall} {
        set slew [expr {max($slew, [[lindex [$pin vertices] 0] slew_scenes_string $transition $slow_scene max 0 3])}]
    }
    return $slew
}

proc tree_sinks {} {
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    return [concat [all_registers -clock_pins] [get_pins -quiet clkbuf_*/A] [get_pins -quiet delaybuf_*/A] \
        [get_pins -quiet -of_objects $gates -filter "lib_pin_name == CLK"]]
}

set split_master [$db findMaster BUFx8_ASAP7_75t_$primary]
set split_count 0
set split_drivers {}
proc split_loads {inst} {
    global block split_master split_count
    set net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            set box [$iterm getBBox]
            lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {[llength $loads] < 2} {
        return 0
    }
    lassign [$inst getLocation] driver_x driver_y
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
        set centre_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group])}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group])}]
        # reach of the half around its centre, and the driver's distance
        set reach 0.0
        foreach load $group {
            set reach [expr {max($reach, abs([lindex $load 1] - $centre_x) + abs([lindex $load 2] - $centre_y))}]
        }
        set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
        set along [expr {$distance > $reach ? ($distance + $reach) / (2.0 * $distance) : 1.0}]
        set x [expr {round($driver_x + $along * ($centre_x - $driver_x))}]
        set y [expr {round($driver_y + $along * ($centre_y - $driver_y))}]
        set name clkbuf_split_$split_count
        incr split_count
        set buffer [odb::dbInst_create $block $split_master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block clknet_$name]
        $branch setSigType CLOCK
        foreach load $group {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
    }
    return 1
}

set left_over {}
for {set pass 0} {$pass < 6} {incr pass} {
    set drivers {}
    set driver_insts {}
    foreach pin [tree_sinks] {
        if {[worst_slew $pin] <= $slew_target} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} {
            continue
        }
        set cell [get_full_name [$driver instance]]
        if {![string match clk_* $cell]} {
            dict set drivers $cell [get_name [[$driver instance] liberty_cell]]
            dict set driver_insts $cell [sta::sta_to_db_inst [$driver instance]]
        }
    }
    set resized 0
    set split 0
    set left_over {}
    dict for {cell master} $drivers {
        if {[dict exists $larger $master]} {
            replace_cell $cell [dict get $larger $master]
            incr resized
        } elseif {[string match BUF* $master] && $cell ni $split_drivers && ![string match clkbuf_split_* $cell] \
            && [split_loads [dict get $driver_insts $cell]]} {
            lappend split_drivers $cell
            incr split
        } else {
            lappend left_over $cell
        }
    }
    utl::report "cts: slew pass $pass, [dict size $drivers] drivers over $slew_target ps, $resized upsized, $split split"
    if {!$resized && !$split} {
        break
    }
    estimate_parasitics -placement
}
foreach cell $left_over {
    utl::warn CTS 900 "cts: $cell drives tree pins over $slew_target ps after the slew passes"
}
utl::report "cts: $split_count split buffers on [llength $split_drivers] drivers"

# spine skew
# gated and free branches end at different depths. The early ones are held
# back by a buffer at the input of the highest tree cell (buffer or clock
# gate) whose whole subtree is early: its earliest flop more than
# trim_window ahead of the latest spine flop at SS, and its latest flop
# still a buffer's delay short of it. Holding back a clock gate rather than
# the leaves below it keeps its enable check as it was. Up to six passes,
# one buffer a cell each.
set trim_window 45.0
set trim_step 15.0
set trim_master [$db findMaster BUFx2_ASAP7_75t_$primary]
set skipped [concat $kit_macros $blocks]
set trim_count 0

proc cell_input {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
    }
    return $input
}

proc cell_output {inst} {
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
    }
    return $output
}

# earliest and latest flop below a tree cell, from the flops' arrivals
proc subtree_range {inst} {
    global flop_times subtree
    set key [$inst getName]
    if {[dict exists $subtree $key]} {
        return [dict get $subtree $key]
    }
    set low ""
    set high ""
    set output [cell_output $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            if {[dict exists $flop_times $iterm]} {
                set range [list [dict get $flop_times $iterm] [dict get $flop_times $iterm]]
            } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set range [subtree_range [$iterm getInst]]
            } else {
                continue
            }
            lassign $range first last
            if {$first eq ""} {
                continue
            }
            set low [expr {$low eq "" ? $first : min($low, $first)}]
            set high [expr {$high eq "" ? $last : max($high, $last)}]
        }
    }
    dict set subtree $key [list $low $high]
    return [list $low $high]
}

proc hold_back {inst} {
    global block trim_master trim_count
    set input [cell_input $inst]
    set feed [$input getNet]
    $input disconnect
    set name clkbuf_trim_$trim_count
    incr trim_count
    set buffer [odb::dbInst_create $block $trim_master $name]
    set location [$inst getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $input connect $net
}

# cells to hold back, from the top of the tree down
proc early_cells {inst} {
    global latest trim_window trim_step
    lassign [subtree_range $inst] low high
    if {$low eq "" || $low >= $latest - $trim_window} {
        return {}
    }
    if {$high + $trim_step <= $latest && ![string match clk_* [$inst getName]]} {
        return [list $inst]
    }
    set found {}
    foreach iterm [[[cell_output $inst] getNet] getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm getIoType] eq "INPUT" && ([string match BUF* $master] || [string match ICG* $master])} {
            lappend found {*}[early_cells [$iterm getInst]]
        }
    }
    return $found
}

for {set pass 0} {$pass < 6} {incr pass} {
    set flop_times {}
    set subtree {}
    set latest 0.0
    dict for {clock pins} [::clock_arrival::latencies $skipped] {
        dict for {pin corners} $pins {
            set time [expr {[dict get $corners slow] * 1e12}]
            if {$time > $latest} {
                set latest $time
                set latest_pin [get_full_name $pin]
            }
            dict set flop_times [sta::sta_to_db_pin $pin] $time
        }
    }
    if {$pass == 0} {
        utl::report [format "cts: latest flop %s at %.1f ps at SS" $latest_pin $latest]
    }
    set held {}
    foreach iterm [$spine_net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend held {*}[early_cells [$iterm getInst]]
        }
    }
    foreach inst $held {
        hold_back $inst
    }
    utl::report [format "cts: trim pass %d, latest flop %.1f ps at SS, %d tree cells held back" $pass $latest [llength $held]]
    if {![llength $held]} {
        break
    }
    estimate_parasitics -placement
}

# latency match
# a lane's flops sit behind the H-tree and the lane's own tree, whose
# insertion the lane's build measured (flops only, like the spine's side).
# Buffers at the root delay whichever side is early, the spine branch or
# the whole H-tree, until the middle of the lanes' arrival range at SS is at
# or after the spine's, by less than one buffer. The lanes are never left
# early: the lane's output hold budget takes the spine's flops and gates as
# clocked at most 13 ps after the lanes' mean, and the results' hold at FF
# holds the thinnest share of the lane's budgets (3.8 ps in the third
# release 1.1 build). The rule it replaces, middles within half a buffer,
# stopped on a figure the tree's geometry crosses: with three buffers the
# lanes were 8.3 ps early in the third release 1.1 build, which took a
# fourth, and 7.6 ps early once the root stack moved clear of the bar,
# which stopped at three, half a buffer being 8.1 ps. The skew across both
# levels stays within one buffer's delay of its lowest.
set lane_insertion {}
set handle [open build/pce_lane/reports/clock_insertion.txt]
foreach line [split [read $handle] \n] {
    if {[regexp {^(slow|fast) \d+ ([\d.]+) ([\d.]+) ([\d.]+)$} $line -> corner low mean high]} {
        dict set lane_insertion $corner [list $low $mean $high]
    }
}
close $handle
if {![dict exists $lane_insertion slow] || ![dict exists $lane_insertion fast]} {
    error "cts: build/pce_lane/reports/clock_insertion.txt gives no insertion"
}

proc spread_figures {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high]
}

proc mean_arrivals {} {
    global taps skipped
    set spine {}
    dict for {clock pins} [::clock_arrival::latencies $skipped] {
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
        lassign [spread_figures [dict get $spine $corner]] low mean high
        dict set means spine $corner $mean
        dict set means spine_low $corner $low
        dict set means spine_high $corner $high
        lassign [spread_figures [dict get $lanes $corner]] low mean high
        dict set means tap $corner $mean
        dict set means tap_low $corner $low
        dict set means tap_high $corner $high
        dict set means tap_spread $corner [expr {$high - $low}]
    }
    return $means
}

proc lane_lead {means {corner slow}} {
    global lane_insertion
    lassign [dict get $lane_insertion $corner] low mean high
    set lane_middle [expr {[dict get $means tap $corner] + ($low + $high) / 2.0}]
    set spine_middle [expr {([dict get $means spine_low $corner] + [dict get $means spine_high $corner]) / 2.0}]
    return [expr {$lane_middle - $spine_middle}]
}

# flop skew over both levels, from the spine's flops and the lanes' range
proc level_skew {means corner} {
    global lane_insertion
    lassign [dict get $lane_insertion $corner] low mean high
    set first [expr {min([dict get $means spine_low $corner], [dict get $means tap_low $corner] + $low)}]
    set last [expr {max([dict get $means spine_high $corner], [dict get $means tap_high $corner] + $high)}]
    return [expr {$last - $first}]
}

set step 0.0
set delay_count 0
while {1} {
    set means [mean_arrivals]
    set lead [lane_lead $means]
    utl::report [format "cts: spine %.1f to %.1f ps, taps %.1f ps (spread %.1f), lane middle %.1f ps later than the spine's at SS" \
        [dict get $means spine_low slow] [dict get $means spine_high slow] [dict get $means tap slow] [dict get $means tap_spread slow] $lead]
    # lanes at or after the spine, by less than one buffer (or 5 ps before
    # any buffer has been measured)
    if {$lead >= 0 && $lead < ($step > 0 ? $step : 5.0)} {
        break
    }
    if {$delay_count >= 16} {
        error "cts: latency match takes more than 16 delay buffers"
    }
    # one more delay buffer at the root, on the early side
    if {$lead > 0} {
        set early_net $spine_net
    } else {
        set early_net $htree_net
    }
    set loads {}
    foreach iterm [$early_net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    set count $delay_count
    incr delay_count
    set delayed [clock_buffer clk_delay_$count $root_x [expr {$stack_y + ($count + 3) * $dbu}] $early_net]
    foreach iterm $loads {
        $iterm connect $delayed
    }
    estimate_parasitics -placement
    set after [lane_lead [mean_arrivals]]
    set step [expr {abs($lead - $after)}]
    if {$step < 1.0 || ($lead < 0) != ($after > $lead)} {
        error [format "cts: latency match diverges, lane middle %.1f ps before and %.1f ps after a delay buffer" $lead $after]
    }
    # a buffer on the spine branch that leaves the lanes early is taken out
    if {$lead > 0 && $after < 0} {
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $early_net
        }
        odb::dbInst_destroy [$block findInst clk_delay_$count]
        odb::dbNet_destroy $delayed
        incr delay_count -1
        estimate_parasitics -placement
        utl::report [format "cts: a spine delay buffer would leave the lane middle %.1f ps early, taken out" [expr {-$after}]]
        break
    }
    if {$lead > 0} {
        set spine_net $delayed
    } else {
        set htree_net $delayed
    }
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

# the spine tree stays as built too. Setup repair otherwise swapped a clock
# gate and four of its buffers to SLVT for the gate's enable check, which
# moved that branch's flops 36 ps early and undid the trimming above.
set spine_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
        continue
    }
    set output [cell_output $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        $inst setDoNotTouch 1
        incr spine_cells
    }
}
utl::report "cts: $spine_cells clock buffers and gates held as built"

set means [mean_arrivals]
set handle [open $reports/10_htree.txt w]
foreach corner {slow fast} {
    puts $handle [format "%s_spine_mean_ps %.1f" $corner [dict get $means spine $corner]]
    puts $handle [format "%s_spine_spread_ps %.1f" $corner [expr {[dict get $means spine_high $corner] - [dict get $means spine_low $corner]}]]
    puts $handle [format "%s_tap_mean_ps %.1f" $corner [dict get $means tap $corner]]
    puts $handle [format "%s_tap_spread_ps %.1f" $corner [dict get $means tap_spread $corner]]
    puts $handle [format "%s_lane_lead_ps %.1f" $corner [lane_lead $means $corner]]
    puts $handle [format "%s_level_skew_ps %.1f" $corner [level_skew $means $corner]]
}
puts $handle "trim_buffers $trim_count"
puts $handle "tree_buffers [llength $tree_buffers]"
close $handle

# scan chains by clock net
source flow/scan_order.tcl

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

# repair_design stops where it would buffer in front of a dont_touch pin,
# so the held tree cells are let go for it and held again for timing repair
set held_cells [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
repair_design
foreach inst $held_cells {
    $inst setDoNotTouch 1
}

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

# supply pins of the repair buffers
global_connect

save_stage 10_cts.odb
