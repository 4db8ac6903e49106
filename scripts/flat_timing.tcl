source scripts/timing_session.tcl

set report $reports/flat_timing_${mode}_$corner.txt
set handle [open $report w]
session_heading $handle [expr {$level eq "pce_top" ? "flat timing" : "timing"}]
set failures {}
if {[llength $unannotated]} {
    lappend failures "[llength $unannotated] loaded drivers without parasitics"
}

# flops without a clock
# With scan_en held at 1, OpenSTA passes no edge through a clock gate, so
# in mode shift the gated flops are timed in mode func only. Their scan
# links have the same clocks and data paths there.
lassign [flop_arrivals] flops found
set unclocked [expr {[llength $flops] - [dict size $found]}]
puts $handle "flops: [llength $flops], without a clock arrival: $unclocked"
if {$unclocked && $mode eq "func"} {
    lappend failures "$unclocked flops without a clock"
}

# registers and macros on each side of the lane boundary
set spine {}
set inside {}
# clock gates are endpoints too, since their enables are timed against the
# clock like a register's data
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ fakere*"]
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set seen {}
foreach cell [concat [all_registers -cells] $macros $gates] {
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    if {[lane_of $name] eq "spine"} {
        lappend spine $cell
    } else {
        lappend inside $cell
    }
}
if {$level eq "pce_top"} {
    puts $handle "registers and macros: [llength $spine] in the spine, [llength $inside] in the lanes"
}

set groups [list "all paths" {}]
if {$level eq "pce_top"} {
    lappend groups "spine to lanes" [list -from $spine -to $inside]
    lappend groups "lanes to spine" [list -from $inside -to $spine]
    lappend groups "inside lanes" [list -from $inside -to $inside]
}

# worst paths of each group and side
set summary {}
foreach side {max min} check {setup hold} {
    dict for {group filter} $groups {
        set started [clock seconds]
        set ends [find_timing_paths {*}$filter -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
        set ends [lrange $ends 0 2]
        if {![llength $ends]} {
            lappend failures "$check $group: no path"
            puts $handle "\n$check, $group: no path found"
            continue
        }
        set worst [ps [[lindex $ends 0] slack]]
        lappend summary [format "%-6s %-6s %-16s %8s ps" $corner $check $group $worst]
        if {$worst < 0} {
            lappend failures "$check $group $worst ps"
        }
        puts $handle "\n$check, $group: worst slack $worst ps ([expr {[clock seconds] - $started}] s)"
        foreach end $ends {
            puts $handle [format "  %8s  %s -> %s" [ps [$end slack]] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
            puts $handle [format "            arrival %s, required %s, capture clock %s, clock skew %s" \
                [ps [$end data_arrival_time]] [ps [$end data_required_time]] \
                [ps [$end target_clk_delay]] [ps [$end clk_skew]]]
        }
    }
}

puts $handle "\nworst slack, ps"
puts $handle [join $summary \n]
puts [join $summary \n]
end_session $handle $report $failures
