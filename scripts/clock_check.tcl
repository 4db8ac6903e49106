source scripts/timing_session.tcl

# targets of the specification, in ps
set insertion_limit 600
set skew_limit 100
set tap_spread_limit 15

set report $reports/clock_${mode}_$corner.txt
set handle [open $report w]
session_heading $handle "clock tree"
set failures {}
if {[llength $unannotated]} {
    lappend failures "[llength $unannotated] loaded drivers without parasitics"
}

# clock-path slew limit as loaded
set slew_limit ""
foreach line [constraint_lines {set_max_transition*-clock_path*}] {
    if {[regexp {([0-9.]+) \[get_clocks} $line -> value]} {
        set slew_limit [expr {$slew_limit eq "" ? $value : min($slew_limit, $value)}]
    }
}
if {$slew_limit eq ""} {
    lappend failures "the constraints set no clock-path transition limit"
}

# register arrivals, midway between early and late
# Macros are left out of the flop figures and clock gates are no sinks.
# With scan_en held at 1, OpenSTA passes no edge through a clock gate, so
# in mode shift the gated flops have no arrival and are judged in mode func.
lassign [flop_arrivals] registers found
set arrivals {}
dict for {pin times} $found {
    dict lappend arrivals [lane_of [get_full_name $pin]] [sta::time_sta_ui [dict get $times $corner]]
}
set timed [dict size $found]
puts $handle "\nflops: [llength $registers], with a clock arrival: $timed"
if {$timed < [llength $registers]} {
    set missing [expr {[llength $registers] - $timed}]
    if {$mode eq "func"} {
        lappend failures "$missing flops without a clock arrival"
    } else {
        puts $handle "note: $missing flops behind clock gates have no arrival in mode shift, judged in mode func"
    }
}

# insertion and skew over both levels
proc figures {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $low $mean $high]
}

set all [concat {*}[dict values $arrivals]]
if {[llength $all]} {
    lassign [figures $all] low mean high
    set skew [expr {$high - $low}]
    puts $handle [format "insertion %.1f to %.1f ps (limit %d), skew %.1f ps (limit %d), midway between early and late arrival" \
        $low $high $insertion_limit $skew $skew_limit]
    if {$high > $insertion_limit} {
        lappend failures [format "insertion %.1f ps" $high]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "skew %.1f ps" $skew]
    }
} else {
    lappend failures "no flop has a clock arrival"
}

# lane taps
# The tap is the lane's clk pin, a hierarchical pin without a timing node,
# so its arrival is read at the leaf pins that it feeds.
set taps {}
foreach lane $lanes {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $lane/clk] -filter "direction == input"]
    set names {}
    set times {}
    foreach pin $loads {
        lappend names [string range [get_full_name $pin] [string length $lane/] end]
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $rising clk $corner]} {
            lappend times [sta::time_sta_ui [dict get $rising clk $corner]]
        }
    }
    if {![llength $times]} {
        lappend failures "no clock arrival behind $lane/clk"
        continue
    }
    dict set taps $lane [lindex [figures $times] 1]
}
if {$level eq "pce_lane"} {
    puts $handle "taps: the lane alone has no taps to compare, the spread is judged on the flat top"
} elseif {[dict size $taps] == [llength $lanes]} {
    set spread [expr {[tcl::mathfunc::max {*}[dict values $taps]] - [tcl::mathfunc::min {*}[dict values $taps]]}]
    puts $handle [format "taps: spread %.1f ps (limit %d), each read as the mean arrival at %s" \
        $spread $tap_spread_limit [join $names {, }]]
    if {$spread > $tap_spread_limit} {
        lappend failures [format "tap spread %.1f ps" $spread]
    }
}

# the spine branch starts at the output of its branch buffer
if {$level eq "pce_top"} {
    set branch [get_pins -quiet clk_spine/Y]
    set rising {}
    if {[llength $branch]} {
        set rising [::clock_arrival::at_vertex [lindex [$branch vertices] 0] rise]
    }
    if {[dict exists $rising clk $corner]} {
        set spine_tap [sta::time_sta_ui [dict get $rising clk $corner]]
    } else {
        lappend failures "no clock arrival at the spine branch buffer clk_spine/Y"
    }
}

# arrival and insertion table, ps
set rows {}
foreach group [concat $lanes spine] {
    if {![dict exists $arrivals $group]} {
        continue
    }
    set values [dict get $arrivals $group]
    set tap [expr {[dict exists $taps $group] ? [format %.1f [dict get $taps $group]] : "-"}]
    if {$group eq "spine" && [info exists spine_tap]} {
        set tap [format %.1f $spine_tap]
    }
    lassign [figures $values] low mean high
    lappend rows [format "%-9s  %-6s  %6s  %6d  %6.1f  %6.1f  %6.1f" \
        [expr {$level eq "pce_lane" ? "pce_lane" : $group}] $corner $tap [llength $values] $low $mean $high]
}
set rule "=========  ======  ======  ======  ======  ======  ======"
puts $handle "\nclock arrival and insertion, ps\n"
puts $handle $rule
puts $handle [format "%-9s  %-6s  %6s  %6s  %6s  %6s  %6s" branch corner tap flops min mean max]
puts $handle $rule
puts $handle [join $rows \n]
puts $handle $rule
set table [open $reports/clock_table_${mode}_$corner.txt w]
puts $table [join $rows \n]
close $table

# pins of the tree
# Walked from the clock port along wires and through buffers, inverters
# and clock gates, down to register and macro clock pins, whatever the
# case analysis of the mode.
proc edges_of {pin} {
    set found {}
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        lappend found [$edge role] [$edge to_pin]
    }
    $edges finish
    return $found
}

set register_clocks {}
foreach pin $registers {
    dict set register_clocks [get_full_name $pin] 1
}
set source [sta::get_port_pin [get_ports clk]]
set tree [dict create [get_full_name $source] [list $source port]]
set queue [list $source]
while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach {role to} [edges_of $pin] {
        set name [get_full_name $to]
        if {$role ni {wire combinational} || [dict exists $tree $name]} {
            continue
        }
        set cell [[$to instance] liberty_cell]
        if {[$cell is_buffer]} {
            set kind buffer
        } elseif {[$cell is_inverter]} {
            set kind inverter
        } elseif {[$cell name] in $kit_macros} {
            set kind "macro clock"
        } elseif {[dict exists $register_clocks $name]} {
            set kind "register clock"
        } else {
            set kind "clock gate"
        }
        dict set tree $name [list $to $kind]
        if {$kind ni {"macro clock" "register clock"}} {
            lappend queue $to
        }
    }
}
set reached 0
dict for {name entry} $tree {
    if {[lindex $entry 1] eq "register clock"} {
        incr reached
    }
}
if {$reached != [llength $registers]} {
    lappend failures "the walk from clk reaches $reached of [llength $registers] flops"
}

# slew at every pin of the tree, against the limit
set scene [list [sta::find_scene $corner]]
set worst {}
set over {}
dict for {name entry} $tree {
    lassign $entry pin kind
    set slew 0.0
    foreach transition {rise fall} {
        set slew [expr {max($slew, [[lindex [$pin vertices] 0] slew_scenes_string $transition $scene max 0 3])}]
    }
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew $name]
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
        lappend over [list $slew $name $kind]
    }
}
puts $handle "\nclock-path slew at [dict size $tree] pins, limit [expr {$slew_limit eq "" ? "none" : "$slew_limit ps"}]"
foreach kind {port buffer inverter "clock gate" "register clock" "macro clock"} {
    set count 0
    dict for {name entry} $tree {
        if {[lindex $entry 1] eq $kind} {
            incr count
        }
    }
    if {$count} {
        lassign [dict get $worst $kind] slew name
        puts $handle [format "  %-15s %6d pins, worst %6.1f ps at %s" $kind $count $slew $name]
    }
}
set over [lsort -real -decreasing -index 0 $over]
foreach entry [lrange $over 0 19] {
    puts $handle [format "  over: %6.1f ps at %s (%s)" {*}$entry]
}
if {[llength $over]} {
    lappend failures [format "%d clock-tree pins over %s ps, worst %.1f ps" [llength $over] $slew_limit [lindex $over 0 0]]
}

puts $handle ""
end_session $handle $report $failures
