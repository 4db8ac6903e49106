proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

set session_start [clock seconds]
set ::env(FLOW_HOME) [setting FLOW_HOME /opt/orfs/flow]
source flow/platform.tcl
suppress_msg 1212 198

# pce_top is timed flat with its lanes, pce_lane alone
set level [setting LEVEL pce_top]
set mode [setting SIGNOFF_MODE func]
set corner [setting CORNER slow]
set reports [setting REPORTS build/$level/reports]
set lane_netlist [setting LANE_NETLIST build/pce_lane/14_final.v]
set lane_parasitics [setting LANE_SPEF build/pce_lane/pce_lane.spef]
set top_netlist [setting TOP_NETLIST build/pce_top/14_final.v]
set top_parasitics [setting TOP_SPEF build/pce_top/pce_top.spef]
if {$level ni {pce_top pce_lane}} {
    error "LEVEL must be pce_top or pce_lane, not $level"
}
set ::env(SIGNOFF_MODE) $mode

# TOP_SPEF=none times the placed top with its wires left out
set inputs [list $lane_netlist $lane_parasitics]
if {$level eq "pce_top"} {
    lappend inputs $top_netlist
    if {$top_parasitics ne "none"} {
        lappend inputs $top_parasitics
    }
}
foreach path $inputs {
    if {![file readable $path]} {
        error "missing input $path"
    }
}
file mkdir $reports

# libraries
# A session holds one corner. With several, read_spef -corner -path kept
# only the last copy of the lane read, and a read without -corner gave the
# fast corner the slow corner's reduced wires.
define_corners $corner
foreach lib [corner_libs [dict get $corner_names $corner]] {
    read_liberty $lib
}
foreach macro $kit_macros {
    read_liberty $macro_lib_dir/$macro.lib
}

# netlists
read_verilog $lane_netlist
if {$level eq "pce_top"} {
    read_verilog $top_netlist
}
link_design $level

# cells without a timing view
# The netlists carry fillers, decaps and taps, which have none. Any other
# cell without one would leave its paths untimed.
set untimed {}
foreach inst [get_cells -hierarchical *] {
    if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
        set name [[$inst cell] name]
        if {![regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
            dict incr untimed $name
        }
    }
}
if {[dict size $untimed]} {
    error "cells without a timing view: $untimed"
}

set lanes {}
if {$level eq "pce_top"} {
    foreach cell [get_cells -filter "ref_name == pce_lane" *] {
        lappend lanes [get_full_name $cell]
    }
    if {[llength $lanes] != 4} {
        error "pce_top holds [llength $lanes] lanes, expected 4"
    }
}

# the lane of a hierarchical name, or spine
proc lane_of {name} {
    foreach lane $::lanes {
        if {[string first $lane/ $name] == 0} {
            return $lane
        }
    }
    return spine
}

# parasitics
if {$level eq "pce_lane"} {
    read_spef $lane_parasitics
} else {
    if {$top_parasitics ne "none"} {
        read_spef $top_parasitics
    }
    foreach lane $lanes {
        read_spef -path $lane $lane_parasitics
    }
}

# Drivers with loads but no parasitics. Register file outputs that drive
# nothing are left out, since the extractor writes no net for them. A top
# read without parasitics leaves out its own nets and those that enter a
# lane through a port.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "parasitic annotation lists $name, which is neither pin nor port"
    }
    if {$net eq ""} {
        continue
    }
    if {$top_parasitics eq "none" && $level eq "pce_top"
        && ([lane_of $name] eq "spine" || [get_pins -quiet [get_full_name $net]] ne "")} {
        continue
    }
    set others 0
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_full_name $other] ne $name} {
            incr others
        }
    }
    if {$others} {
        lappend unannotated $name
    }
}

# constraints of the level, as for the built tree
set ::clock_tree_built 1
source constraints/$level.sdc
if {$level eq "pce_top"} {
    # the lane's own constraints give its typical-only register files 10%,
    # and they are not read in a flat session.
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
}

# flop clock pins, macros left out, and the arrival of clk at each
proc flop_arrivals {} {
    global kit_macros
    set flops {}
    foreach pin [all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] ni $kit_macros} {
            lappend flops $pin
        }
    }
    set found [::clock_arrival::latencies $kit_macros]
    return [list $flops [expr {[dict exists $found clk] ? [dict get $found clk] : {}}]]
}

# constraints as loaded, read back through write_sdc
proc constraint_lines {patterns} {
    global reports level mode corner
    set path $reports/loaded_${level}_${mode}_$corner.sdc
    write_sdc -no_timestamp $path
    set handle [open $path]
    set lines {}
    foreach line [split [read $handle] \n] {
        foreach pattern $patterns {
            if {[string match $pattern $line] && $line ni $lines} {
                lappend lines $line
                break
            }
        }
    }
    close $handle
    return $lines
}

# heading of a report
proc session_heading {handle title} {
    global level mode corner lanes lane_netlist lane_parasitics top_netlist top_parasitics unannotated
    puts $handle "$title, $level, mode $mode, corner $corner"
    if {$level eq "pce_top"} {
        puts $handle "netlists: $top_netlist, $lane_netlist (in [join $lanes {, }])"
        puts $handle "parasitics: top [expr {$top_parasitics eq "none" ? "none, wires of the top left out" : $top_parasitics}],\
            lanes $lane_parasitics"
    } else {
        puts $handle "netlist: $lane_netlist"
        puts $handle "parasitics: $lane_parasitics"
    }
    set shown [lrange $unannotated 0 9]
    puts $handle "loaded drivers without parasitics: [llength $unannotated] [join $shown { }][expr {[llength $unannotated] > 10 ? " ..." : ""}]"
    foreach line [constraint_lines {set_propagated_clock* set_timing_derate* set_clock_uncertainty* set_max_transition* set_case_analysis* set_false_path*}] {
        puts $handle "constraint: $line"
    }
}

# failures and verdict into the report and onto the terminal, then the
# session's exit status
proc end_session {handle report failures} {
    global session_start
    set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
    foreach failure $failures {
        puts $handle "fail: $failure"
    }
    puts $handle "session time [expr {[clock seconds] - $session_start}] s"
    puts $handle "[file rootname [file tail $report]]: $verdict"
    close $handle
    foreach failure $failures {
        puts "fail: $failure"
    }
    puts "[file rootname [file tail $report]]: $verdict, report $report"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}
