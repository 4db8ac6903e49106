source scripts/timing_session.tcl

if {$level ne "pce_top"} {
    error "port budgets are read from the flat top, not from $level"
}

# lane port groups, with the direction seen from the lane
set port_groups {
    "index to lane"          in  {tri_valid tri_token tri_untested tri_cull* tri_front_cw tri_index*}
    "vertex write broadcast" in  {vw_*}
    "results"                out {res_valid res_token res_keep res_untested res_index*}
    "credits to spine"       out {tri_credit}
    "credits to lane"        in  {res_credit}
    "scan"                   in  {scan_en scan_in*}
    "scan"                   out {scan_out*}
    "reset"                  in  {rst_n}
}

# budgets of the lane's constraints (constraints/pce_lane.sdc), ps
# The lane's input and output delays are the spine's share, and the lane
# keeps the rest of the period after setup uncertainty. An empty budget is a
# path whose setup the lane does not time in that mode.
set period [dict get {func 943.0 shift 10000.0} $mode]
set setup_uncertainty 30.0
set hold_uncertainty 8.0
# every output holds its value this long beyond the hold uncertainty
set output_hold 16.0
# the lane's constraints let an input change this much before the mean
# arrival, the spread of the spine registers' clock at this corner
set hold_spread [dict get {slow 30.0 fast 21.0} $corner]
proc spine_budget {group direction mode} {
    switch -- "$group,$direction,$mode" {
        "results,out,func" { return 753.0 }
        "scan,out,func" { return 600.0 }
        "scan,in,func" { return "" }
        "scan,out,shift" - "scan,in,shift" { return 4400.0 }
    }
    return [dict get {func 566.0 shift 4000.0} $mode]
}
set spine_budget 566.0
set lane_budget 347.0

# mean clock arrival at each lane's flops, ps
lassign [flop_arrivals] flops found
set lane_arrivals {}
dict for {pin times} $found {
    set lane [lane_of [get_full_name $pin]]
    if {$lane ne "spine"} {
        dict lappend lane_arrivals $lane [sta::time_sta_ui [dict get $times $corner]]
    }
}
set mean_arrival {}
foreach lane $lanes {
    if {![dict exists $lane_arrivals $lane]} {
        error "no flop of $lane has a clock arrival"
    }
    set values [dict get $lane_arrivals $lane]
    dict set mean_arrival $lane [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# worst paths through a lane's pins, one for each endpoint: flat slack and
# the arrival at the lane's port buffer, ps
# A hierarchical pin is no point of a path, so an input is read at the
# first pin inside the lane and an output at the last one.
proc through_pins {lane pins direction side} {
    set found {}
    foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        set arrival ""
        foreach point [get_property $end points] {
            set inside [expr {[lane_of [get_full_name [get_property $point pin]]] eq $lane}]
            if {$direction eq "in" && $inside} {
                set arrival [get_property $point arrival]
                break
            }
            if {$direction eq "out"} {
                if {$inside} {
                    set arrival [get_property $point arrival]
                } elseif {$arrival ne ""} {
                    break
                }
            }
        }
        if {$arrival eq ""} {
            error "a path through the $direction pins of $lane has no point inside it"
        }
        lappend found [list [ps [$end slack]] $arrival]
    }
    return $found
}

# Each flat path is split at the lane pin. The spine's share is the time
# from the lane's mean clock arrival to the data at the pin for an input,
# and the lane's share the same time for an output; the other side keeps
# the rest of the flat slack, so the two shares add up to it.
proc split_slack {direction check slack offset} {
    global spine_budget lane_budget hold_uncertainty
    if {$check eq "setup" && $spine_budget eq ""} {
        return [list "" ""]
    }
    if {$check eq "setup"} {
        if {$direction eq "in"} {
            set spine [expr {$spine_budget - $offset}]
            return [list $spine [expr {$slack - $spine}]]
        }
        set lane [expr {$lane_budget - $offset}]
        return [list [expr {$slack - $lane}] $lane]
    }
    if {$direction eq "in"} {
        set spine [expr {$offset + $::hold_spread}]
        return [list $spine [expr {$slack - $spine}]]
    }
    set lane [expr {$offset - $hold_uncertainty - $::output_hold}]
    return [list [expr {$slack - $lane}] $lane]
}

set report $reports/port_budgets_${mode}_$corner.txt
set handle [open $report w]
session_heading $handle "lane port budgets"
puts $handle [format "period %.0f ps; setup uncertainty %.0f ps; outputs hold %.0f ps beyond the hold uncertainty" $period $setup_uncertainty $output_hold]
dict for {lane value} $mean_arrival {
    puts $handle [format "mean clock arrival at the flops of %s: %.1f ps" $lane $value]
}

set rows {}
set failures {}
foreach {group direction patterns} $port_groups {
    set started [clock seconds]

    set spine_budget [spine_budget $group $direction $mode]
    set lane_budget [expr {$spine_budget eq "" ? "" : $period - $setup_uncertainty - $spine_budget}]
    set pins {}
    foreach lane $lanes {
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $lane/$pattern] {
                if {[get_property $pin direction] eq [dict get {in input out output} $direction]} {
                    lappend pins $pin
                }
            }
        }
    }
    if {![llength $pins]} {
        lappend failures "$group ($direction): no lane pin matches $patterns"
        continue
    }
    set worst {}
    set paths 0
    foreach lane $lanes {
        set lane_pins {}
        foreach pin $pins {
            if {[lane_of [get_full_name $pin]] eq $lane} {
                lappend lane_pins $pin
            }
        }
        foreach check {setup hold} side {max min} {
            foreach path [through_pins $lane $lane_pins $direction $side] {
                lassign $path slack arrival
                incr paths
                set offset [expr {$arrival - [dict get $mean_arrival $lane]}]
                lassign [split_slack $direction $check $slack $offset] spine inside
                foreach key [list $check,flat $check,spine $check,lane] value [list $slack $spine $inside] {
                    if {$value eq ""} {
                        continue
                    }
                    if {![dict exists $worst $key] || $value < [lindex [dict get $worst $key] 0]} {
                        dict set worst $key [list $value $lane]
                    }
                }
            }
        }
    }
    set cells {}
    foreach key {setup,spine setup,lane setup,flat hold,spine hold,lane hold,flat} {
        if {[dict exists $worst $key]} {
            lappend cells [format %.1f [lindex [dict get $worst $key] 0]]
        } elseif {$spine_budget eq "" && $key in {setup,spine setup,lane}} {
            lappend cells "false"
        } else {
            lappend cells "none"
        }
    }
    lappend rows [list $group $direction [llength $pins] $spine_budget $lane_budget {*}$cells]
    # each side must keep its share: a negative share is a budget overrun
    foreach key {setup,spine setup,lane hold,spine hold,lane} {
        if {[dict exists $worst $key] && [lindex [dict get $worst $key] 0] < 0} {
            lappend failures [format "%s (%s): %s share %.1f ps in %s" $group $direction $key {*}[dict get $worst $key]]
        }
    }
    puts $handle [format "\n%s (%s), %d pins, %d paths (%d s)" \
        $group $direction [llength $pins] $paths [expr {[clock seconds] - $started}]]
    dict for {key value} $worst {
        puts $handle [format "  %-12s %8.1f ps  %s" $key {*}$value]
    }
    flush $handle
}

# table rows for the hand-off documents
set table $reports/port_budgets_${mode}_$corner.rst
set rst [open $table w]
foreach row $rows {
    lassign $row group direction count spine_budget lane_budget setup_spine setup_lane setup_flat hold_spine hold_lane hold_flat
    foreach name {spine_budget lane_budget} {
        set $name [expr {[set $name] eq "" ? "false" : [format %.0f [set $name]]}]
    }
    set line [format "%-22s  %-6s  %-6s  %-6s  %5d  %6s  %6s  %8s  %8s  %8s  %8s  %8s  %8s" \
        $group $direction $mode $corner $count $spine_budget $lane_budget \
        $setup_spine $setup_lane $setup_flat $hold_spine $hold_lane $hold_flat]
    puts $rst $line
    puts $handle $line
}
close $rst

end_session $handle $report $failures
