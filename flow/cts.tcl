source flow/load.tcl
source flow/stage_report.tcl
open_stage 9_scan.odb

set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# register file clocks
# left to themselves, the macros' clock pins get a tree of their own with a
# large offset from the flops. They are taken off the net here and put on
# the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clocks $iterm
    }
}
foreach iterm $macro_clocks {
    $iterm disconnect
}

# tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$primary \
    -buf_list [list BUFx4_ASAP7_75t_$primary BUFx8_ASAP7_75t_$primary BUFx12_ASAP7_75t_$primary] \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# register files on the tree
source flow/macro_clocks.tcl
hang_macro_clocks $macro_clocks

# scan order by clock net
source flow/scan_order.tcl

# constraints against the built tree
set ::clock_tree_built 1
read_constraints func

# repair
# setup is repaired in mode func with scan_en held low, so that the
# scan-enable fanout, which is timed in mode shift at 100 MHz, does not crowd
# out the functional endpoints. Slew, capacitance and hold are repaired with
# scan_en free, so that the scan links get their hold buffers with the
# functional paths.
estimate_parasitics -placement
set_dont_use $dont_use
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns $repair_tns

# hold
# the kit's HB delay cells, barred with the other fractional drives, are let
# in for this step only. Most hold buffers sit on the scan links, and an HB
# cell gives more delay for its area than BUFx2.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_$primary]
unset_dont_use $delay_cells
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_report 10_cts

save_stage 10_cts.odb
