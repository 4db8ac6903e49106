set ::clock_tree_built 1
source flow/load.tcl
source flow/stage_report.tcl
set corner $::env(CORNER)

# one corner a session, as sign-off reads it
# the port budgets count from the register nearest the mean clock arrival,
# which the SDC picks from the corners loaded and the parasitics present.
# With both corners and no SPEF yet, the routed top's input delays at FF
# referred to a register 7 ps later than sign-off's, and hold read +2.5 ps
# where sign-off read -1.3 ps. The SPEF is read again after the SDC,
# because the timer keeps each net's reduced model from before set_load.
read_views $corner
read_db $results/14_final.odb
read_spef $reports/14_final.spef
read_constraints func
read_spef $reports/14_final.spef
stage_report 14_final_$corner
