source flow/load.tcl
open_stage 7_place.odb

set_dont_use $dont_use
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 8_detail.odb
