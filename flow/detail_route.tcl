set ::clock_tree_built 1
source flow/load.tcl
source flow/stage_report.tcl
open_stage 11_groute.odb

if {![grt::have_routes]} {
    error "detail_route: 11_groute.odb holds no global routes"
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

detailed_route -output_drc $reports/12_route_drc.rpt -droute_end_iter 64 -verbose 1
save_stage 12_route.odb

# drc count
set violations 0
set handle [open $reports/12_route_drc.rpt r]
foreach line [split [read $handle] \n] {
    if {[string match "violation type*" $line]} {
        incr violations
    }
}
close $handle

extract_routed $reports/12_route.spef
stage_report 12_route
set handle [open $reports/12_route.txt a]
puts $handle "drc_violations $violations"
close $handle
utl::report "detail_route: $violations violations"
