set ::clock_tree_built 1
source flow/load.tcl
source flow/stage_report.tcl
open_stage 10_cts.odb

set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
source flow/clock_layers.tcl
release_clock_layers

# The released clock nets route without the double-spacing rule that the
# tree builder gives them. With it the router held overflow at the top
# around the result FIFOs' entry clocks for 50 passes at a time and then
# dropped the rule from one net a round (GRT-0273): 5 rounds and 28
# minutes in one run, more than 7 rounds in the next.
foreach net $::released_clock_nets {
    $net setNonDefaultRule NULL
}

# trunk and H-tree spacing
# A result net on the next M7 track of the east H-tree branch coupled 13 fF
# into it over 110 um, against under 1 fF on the west branch, and clocked
# lanes 0 and 1 11 ps after lanes 2 and 3 (clean sign-off run). The held
# nets therefore keep double spacing on the clock layers.
if {[info exists held_clock_nets]} {
    create_ndr -name clock_trunk -width {*1} -spacing [list M1:M5 *1 $min_clock_layer:$max_routing_layer *2]
    set spaced 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && [regexp $held_clock_nets [$net getName]]} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr spaced
        }
    }
    utl::report "global_route: $spaced trunk and H-tree nets with double spacing"
}

# the reserved M6 bands are obstructions in the database, so the router
# counts a third fewer M6 tracks without a further adjustment.
global_route -congestion_iterations 50 -congestion_report_file $reports/11_congestion.rpt -verbose

# repair on routed wires
# ASAP7 has no antenna rules, so no antenna repair follows.
# as after the tree, setup is repaired with scan_en held low, and slew,
# capacitance and hold with it free.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $groute_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/11_congestion_repair_design.rpt

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $groute_setup_margin -repair_tns $repair_tns
# flavour swaps after the repair, where the level's settings ask for them
if {[info exists groute_flavour_swaps] && $groute_flavour_swaps} {
    source flow/flavour_swaps.tcl
    set db [ord::get_db]
    set swapped {}
    set count [swap_setup_paths $groute_setup_margin $groute_flavour_swaps]
    utl::report "global_route: $count cells swapped from L to SL on setup paths within $groute_setup_margin ps"
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/11_congestion_repair_timing.rpt

check_placement -verbose
estimate_parasitics -global_routing
stage_report 11_groute

source flow/tree_guides.tcl
lift_tree_guides
restore_clock_layers
save_stage 11_groute.odb
