source flow/load.tcl
open_stage 6_pdn.odb

# constraints before placement
# the lanes tie their scan outputs until the chains are stitched, so at the
# top these are the only endpoints allowed without a path.
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
set unexplained {}
foreach line [split $setup_report \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match Warning* $name] && ![string match scan_out* $name]} {
        lappend unexplained $name
    }
}
if {[llength $unexplained]} {
    puts $setup_report
    error "global_place: [llength $unexplained] unconstrained or unclocked endpoints"
}

# macros before placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "global_place: [$inst getName] is not fixed inside the core"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            error "global_place: [$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# scan enable for electrical repair
# scan_en is held by case analysis in mode func, and the repair commands
# leave a constant net alone. The case is lifted until the electrical repair
# is done, so that the SE net of every flop gets its port buffer and tree.
unset_case_analysis [get_ports scan_en]

# tie cells, one a load
foreach {cell pin} [list $tie_low L $tie_high H] {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$pin
}

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$primary

# placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# repair
estimate_parasitics -placement
if {[info exists max_fanout]} {
    set_max_fanout $max_fanout [current_design]
}
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns $repair_tns -verbose
report_worst_slack -max
report_tns

save_stage 7_place.odb
