source /opt/signoff/sdc.tcl

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "pce_top.sdc: unknown mode $mode"
}

# every object that a constraint names must exist, so that a renamed port
# or cell stops the flow instead of leaving a path untimed.
proc matching {kind pattern} {
    set objects [get_$kind -quiet $pattern]
    if {![llength $objects]} {
        error "pce_top.sdc: no $kind matches $pattern"
    }
    return $objects
}

# clk
set period [dict get {func 943 shift 10000} $mode]
create_clock -name clk -period $period [matching ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# the tree is built to the clock-pin slew limit at the slow corner, and
# the flow's own clock check reads every pin of the tree against it.
set_max_transition -clock_path 60 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the staging RAMs have only a typical view, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [matching lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [matching lib_cells */fakeram7_64x256]

# scan enable
# scan_en is static within a mode, low for capture and high for shift.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [matching ports scan_en]

# slew limit
# the lanes' views carry no slew limit on their inputs, so the cells' own
# 320 ps is set on every pin. Without it a scan input reached lane 1 over
# 200 um of unbuffered wire at 376 ps and slowed the lane's first cell.
set_max_transition 320 [current_design]

# port load and drive
set_load 10 [all_outputs]
if {![info exists ::timing_model_views] || !$::timing_model_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

set other [expr {0.4 * $period}]

proc port_budget {patterns budget} {
    set outside [at_mean_arrival clk]
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    foreach pattern $patterns {
        matching ports $pattern
    }
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# index stream
port_budget idx_* [dict get [list func 510 shift $other] $mode]

# vertex port
port_budget vtx_* [dict get [list func 380 shift $other] $mode]

# AXI write master
port_budget axi_* [dict get [list func 470 shift $other] $mode]

# reset, scan and completion
port_budget {rst_n scan_* done_*} $other

# scan inputs in func
# scan_in reaches only the SI pins of the spine's scan flops and the lanes'
# scan_in pins, behind which the lane's constraints check the same. A scan
# flop captures D while SE is low, which scan_en holds in func, so scan_in
# is never captured in that mode and its setup is not timed there; hold
# stays timed, and shift times both. Any other endpoint stops the session.
proc scan_in_ends {ports} {
    set ends {}
    set nets {}
    foreach port $ports {
        lappend nets {*}[get_nets -quiet [get_full_name $port]]
    }
    while {[llength $nets]} {
        set next {}
        foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
            set pin_name [get_full_name $pin]
            set ref_name [get_property [get_cells -of_objects $pin] ref_name]
            if {[regexp {^(BUF|HB)} $ref_name]} {
                lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
            } elseif {[string match */SI $pin_name] && [string match SDFH* $ref_name]} {
                lappend ends $pin
            } elseif {$ref_name eq "pce_lane" && [regexp {/scan_in\[\d+\]$} $pin_name]} {
                lappend ends $pin
            } else {
                error "pce_top.sdc: scan_in reaches $pin_name of $ref_name, not a scan flop's SI pin or a lane's scan_in"
            }
        }
        set nets $next
    }
    return $ends
}
set scan_inputs [matching ports scan_in*]
set scan_in_ends [scan_in_ends $scan_inputs]
if {$mode eq "func" && [llength $scan_in_ends]
    && !([info exists ::timing_model_views] && $::timing_model_views)} {
    # false path: scan_in is captured only in shift (reason above)
    set_false_path -setup -from $scan_inputs
}
