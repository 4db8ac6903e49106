set ::clock_tree_built 1
source flow/load.tcl
source flow/stage_report.tcl
open_stage 10_cts.odb

set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# the reserved M6 bands are obstructions in the database, so the router
# counts a third fewer M6 tracks without a further adjustment.
global_route -congestion_iterations 50 -congestion_report_file $reports/11_congestion.rpt -verbose

# repair on routed wires
# ASAP7 has no antenna rules, so no antenna repair follows.
# as after the tree, setup is repaired with scan_en held low, and slew,
# capacitance and hold with it free. Slew is repaired to 80% of the limit,
# since routed wires carried about a quarter more capacitance than the
# global routes, which took eight long BUFx2 nets of the top from 313 to
# 376 ps.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/11_congestion_repair_design.rpt

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns $repair_tns
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/11_congestion_repair_timing.rpt

check_placement -verbose
estimate_parasitics -global_routing
stage_report 11_groute

save_stage 11_groute.odb
