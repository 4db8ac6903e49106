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
# 60% of the period (566 ps) and the lane keeps 347 ps. The results are not
# registered on the spine side: an empty result FIFO passes them straight to
# the prefix sum's selection and compaction, which the latency of 17 cycles
# needs. The top therefore takes 700 ps on res_valid, res_token, res_keep,
# res_untested and res_index, and the lane 213 ps, which covers its edge
# register's clock-to-output and the output buffer (192 ps at SS in the
# first routed lane). In shift every port takes 40% of the period.
set budget [dict get {func 566 shift 4000} $mode]
set result_budget [dict get {func 700 shift 4000} $mode]
set results [matching ports {res_valid res_token res_keep res_untested res_index*}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -max $result_budget $results
set_output_delay {*}$outside -min 0 [all_outputs]
