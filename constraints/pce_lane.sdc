source /opt/signoff/sdc.tcl

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "pce_lane.sdc: unknown mode $mode"
}

# every object that a constraint names must exist, so that a renamed port
# or cell stops the flow instead of leaving a path untimed.
proc matching {kind pattern} {
    set objects [get_$kind -quiet $pattern]
    if {![llength $objects]} {
        error "pce_lane.sdc: no $kind matches $pattern"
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

# the register files have only a typical view, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [matching lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [matching lib_cells */fakeregfile_64x64]

# scan enable
# scan_en is static within a mode, low for capture and high for shift.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [matching ports scan_en]

# port load and drive
set_load 10 [all_outputs]
# timing views are written without the driver, which write_timing_model
# would otherwise add to every arc of the clock pin.
if {![info exists ::timing_model_views] || !$::timing_model_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# spine interface
# every lane input is registered at the lane's edge, and every spine-bound
# output leaves a register at the lane's edge. Of the 913 ps left after
# setup uncertainty, the spine side of an input path spends a clock-to-output
# and up to 200 um of buffered wire, about 300 ps at SS, so the top takes
# 60% of the period (566 ps) and the lane keeps 347 ps.
#
# The results are not registered on the spine side: an empty result FIFO
# passes them straight to the prefix sum's selection and compaction, which
# the latency of 17 cycles needs, and the FIFO entries' clock gates take
# their enables about 130 ps before the flops' clock. The top therefore
# takes 753 ps on res_valid, res_token, res_keep, res_untested and
# res_index, and the lane 160 ps. Flat, the lane side needed 155 ps at SS
# (clock-to-output, inverter, output buffer and the clock spread below)
# and the spine side 749 ps, and the 9 ps left over are shared equally.
#
# The scan ports' spine side holds the top scan port's own 40% of the
# period as well as the spine's wire to the lane. scan_out takes 600 ps in
# func (the lane 313 ps); in shift both scan_in and scan_out take 4,400 ps
# and the lane 5,570 ps. Every other port takes 40% of the period in shift.
#
# Hold: inputs may change at the mean clock arrival. Every output holds its
# value at least 16 ps beyond the hold uncertainty after it, which the edge
# register's clock-to-output gives; the spine's clock gates and flops are
# clocked up to about 13 ps after the lanes' mean.
#
# clock spread
# The budgets count from the mean clock arrival, midway between early and
# late. The lane times an output against a reference pin read on the same
# side as the launch, so it sees none of the spread of the clock ahead of
# its flops, while the top's clock reaches them that much late or early.
# Outputs therefore take the spread on top of the spine's share, and
# inputs' hold takes it for the spine's registers. It is half the
# early-to-late range at the lanes' flops in flat timing, 29.5 ps at SS on
# the shorter spine tree, taken as 30 ps. At FF the 21 ps of the longer
# tree are kept (17.0 ps on the shorter one), since there it sets only hold.
# The flow's sessions, which hold both corners, take the slow figure for
# setup and the fast one for hold.
set budget [dict get {func 566 shift 4000} $mode]
set result_budget [dict get {func 753 shift 4000} $mode]
set scan_budget [dict get {func 600 shift 4400} $mode]
set scan_in_budget [dict get {func 566 shift 4400} $mode]
set output_hold 16
set spread [dict create slow {30 30} typical {30 21} fast {21 21}]
if {[info exists ::env(SIGNOFF_ROLE)] && [dict exists $spread $::env(SIGNOFF_ROLE)]} {
    lassign [dict get $spread $::env(SIGNOFF_ROLE)] setup_spread hold_spread
} else {
    lassign {30 21} setup_spread hold_spread
}
set results [matching ports {res_valid res_token res_keep res_untested res_index*}]
set scan_inputs [matching ports scan_in*]
set scan_outputs [matching ports scan_out*]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -max $scan_in_budget $scan_inputs
set_input_delay {*}$outside -min -$hold_spread [all_inputs -no_clocks]
set_output_delay {*}$outside -max [expr {$budget + $setup_spread}] [all_outputs]
set_output_delay {*}$outside -max [expr {$result_budget + $setup_spread}] $results
set_output_delay {*}$outside -max [expr {$scan_budget + $setup_spread}] $scan_outputs
set_output_delay {*}$outside -min [expr {-$output_hold - $hold_spread}] [all_outputs]

# scan inputs in func
# scan_in reaches only the SI pins of scan flops, and a scan flop captures
# D while its SE pin is low, which scan_en holds in func by the case
# analysis above. A value on scan_in is therefore never captured in func,
# and its setup is not timed in that mode; hold stays timed, and shift
# times both. The fanout is checked here, so that any other endpoint stops
# the session. Before scan is stitched scan_in has no fanout and no path.
# The timing views are written with every arc, since the top times them in
# both modes with its own case analysis.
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
            } else {
                error "pce_lane.sdc: scan_in reaches $pin_name of $ref_name, not the SI pin of a scan flop"
            }
        }
        set nets $next
    }
    return $ends
}
set scan_in_ends [scan_in_ends $scan_inputs]
if {$mode eq "func" && [llength $scan_in_ends]
    && !([info exists ::timing_model_views] && $::timing_model_views)} {
    # false path: scan_in is captured only in shift (reason above)
    set_false_path -setup -from $scan_inputs
}
