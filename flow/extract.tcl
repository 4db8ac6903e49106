source flow/load.tcl
read_db $results/14_final.odb
extract_routed
write_spef $results/$design.spef
