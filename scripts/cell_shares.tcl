set design [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "pce_lane"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$design/14_final.odb"}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/$design/reports"}]
set logs [expr {[info exists ::env(LOGS)] ? $::env(LOGS) : "build/$design/logs"}]
set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source flow/platform.tcl
source flow/$design/settings.tcl
source scripts/outline.tcl

# targets of the specification
set slvt_limit 0.35
set hold_limit 0.10

if {![file exists $database]} {
    puts "FAIL missing $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $reports
set report $reports/cell_shares.txt
set handle [open $report w]
set failures {}
puts $handle "cell shares, $design, $database"

# standard cells
# Fillers and decaps (CORE SPACER), well taps and macros or hardened
# blocks are no logic and are left out of every count.
set cells 0
set area 0.0
set slvt 0
set flavours {}
set left_out {}
set hold_cells 0
set hold_area 0.0
set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP CORE_ENDCAP}} {
        dict incr left_out [expr {[$master isBlock] ? "BLOCK" : $type}]
        continue
    }
    incr cells
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
        set flavour none
    }
    dict incr flavours $flavour
    if {$flavour eq "SL"} {
        incr slvt
    }

    # hold buffers keep the name that repair_timing -hold gives them
    if {[string match hold* [$inst getName]]} {
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                if {[$mterm getIoType] eq "INPUT"} {
                    incr inputs
                } elseif {[$mterm getIoType] eq "OUTPUT"} {
                    incr outputs
                }
            }
        }
        if {![regexp {^hold[0-9]+$} [$inst getName]] || ![regexp {^(BUF|HB)} [$master getName]] || $inputs != 1 || $outputs != 1} {
            lappend failures "[$inst getName] ([$master getName]) is named as a hold buffer but is none"
        }
        incr hold_cells
        set hold_area [expr {$hold_area + $cell_area}]
        dict incr hold_masters [$master getName]
    }
}
if {!$cells} {
    puts "FAIL no standard cells in $database"
    exit 1
}
set left [list]
dict for {type count} $left_out {
    lappend left "$count $type"
}
puts $handle "standard cells: $cells, [format %.1f $area] um2; left out: [join $left {, }]"
puts $handle "flavours: [join [dict keys $flavours] {, }] ([join [dict values $flavours] {, }] cells)"

# SLVT share
set slvt_share [expr {double($slvt) / $cells}]
puts $handle [format "SLVT share %.2f%% (%d cells), limit %.0f%%" [expr {100 * $slvt_share}] $slvt [expr {100 * $slvt_limit}]]
if {$slvt_share > $slvt_limit} {
    lappend failures [format "SLVT share %.2f%%" [expr {100 * $slvt_share}]]
}

# hold buffers
set hold_share [expr {$hold_area / $area}]
set masters {}
dict for {name count} $hold_masters {
    lappend masters "$count $name"
}
puts $handle [format "hold buffers: %d cells, %.1f um2, %.2f%% of standard-cell area, limit under %.0f%%" \
    $hold_cells $hold_area [expr {100 * $hold_share}] [expr {100 * $hold_limit}]]
puts $handle "hold buffer cells: [join $masters {, }]"
if {$hold_share >= $hold_limit} {
    lappend failures [format "hold buffers %.2f%% of standard-cell area" [expr {100 * $hold_share}]]
}
# the flow's logs give repair_timing's own count for comparison only: in
# one lane run it reported 65 and 13 hold buffers (RSZ-0032) where the
# database held 3,844 hold* cells, each a buffer or delay cell.
set inserted 0
set counted {}
foreach log [lsort [glob -nocomplain $logs/*.log]] {
    set log_handle [open $log]
    foreach line [split [read $log_handle] \n] {
        if {[regexp {RSZ-0032\] Inserted ([0-9]+) hold buffers} $line -> count]} {
            incr inserted $count
            lappend counted "[file tail $log] $count"
        }
    }
    close $log_handle
}
puts $handle "hold buffers reported by repair_timing: $inserted ([join $counted {, }])"

# outline of the lane
if {$design eq "pce_lane"} {
    lassign [outline_figures $block] aspect utilization
    set die [$block getDieArea]
    puts $handle [format "outline: die %.3f x %.3f um, core aspect %.3f (settings %.2f), utilization %.3f (%.2f to %.2f)" \
        [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect $aspect_ratio \
        $utilization $core_utilization $max_utilization]
    lappend failures {*}[outline_misses $aspect $utilization]
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
foreach failure $failures {
    puts $handle "fail: $failure"
}
puts $handle "cell_shares: $verdict"
close $handle

set handle [open $report]
puts -nonewline [read $handle]
close $handle
exit [expr {$verdict eq "PASS" ? 0 : 1}]
