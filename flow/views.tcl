source flow/load.tcl
set view $::env(VIEW)

# each timing view is written in a session with its own corner alone. With
# several corners loaded, the fast view takes the slow clock-to-output.
if {$view eq "lef"} {
    read_views slow
} else {
    read_views $view
}
read_db $results/14_final.odb

if {$view eq "lef"} {
    # the reserved M6 bands are left out of the abstract, so that the top
    # can route over the lane there.
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $results/$design.lef

    set ::clock_tree_built 1
    read_constraints func
    write_sdc -no_timestamp $results/$design.sdc
    exit
}

# the views are written from the SDC without the port driver, which
# write_timing_model would add to every arc of the clock pin, and without
# the derates, which the top applies to the whole model.
set ::clock_tree_built 1
set ::timing_model_views 1
read_constraints func
unset_timing_derate
read_spef $results/$design.spef
write_timing_model -scene $view -library_name ${design}_$view -cell_name $design $results/${design}_$view.lib
