set ::clock_tree_built 1
source flow/load.tcl
open_stage 13_fill.odb

foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "final: $net is not connected throughout"
    }
}

save_stage 14_final.odb
write_def $results/14_final.def
write_verilog $results/14_final.v

extract_routed $reports/14_final.spef
