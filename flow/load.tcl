source flow/platform.tcl
source flow/$::env(DESIGN)/settings.tcl
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(NUM_CORES)

proc read_views {{selected ""}} {
    global corners corner_names macro_masters blocks macro_lib_dir tech_lef cell_lefs macro_lef_dir platform_dir
    source $platform_dir/liberty_suppressions.tcl
    if {$selected eq ""} {
        set selected $corners
    }
    define_corners {*}$selected
    foreach corner $selected {
        foreach lib [corner_libs [dict get $corner_names $corner]] {
            read_liberty -corner $corner $lib
        }
        foreach macro [concat $macro_masters $blocks] {
            read_liberty -corner $corner [macro_lib $macro $corner]
        }
    }
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach macro [concat $macro_masters $blocks] {
        read_lef [macro_lef $macro]
    }
}

# views of a hardened level come from its own build
proc macro_lib {macro corner} {
    global macro_lib_dir blocks
    if {$macro in $blocks} {
        return build/$macro/${macro}_$corner.lib
    }
    return $macro_lib_dir/$macro.lib
}

proc macro_lef {macro} {
    global macro_lef_dir blocks
    if {$macro in $blocks} {
        return build/$macro/$macro.lef
    }
    return $macro_lef_dir/$macro.lef
}

proc read_constraints {mode} {
    global design platform_dir
    set ::env(SIGNOFF_MODE) $mode
    source constraints/$design.sdc
    source $platform_dir/setRC.tcl
    # the platform estimates clock wires at 51 ohm/um, where M5 has 19
    set_wire_rc -clock -layer M5
}

proc open_stage {database {mode func}} {
    global results
    read_views
    read_db $results/$database
    read_constraints $mode
}

proc save_stage {database} {
    global results
    write_db $results/$database
}

# routed parasitics; the kit has one set of rules, so every corner reads
# the same values. They are read back for each loaded corner: after
# extract_parasitics alone, a stage report read setup +161 ps at SS and hold
# -24.8 ps at FF, where sta on the written SPEF read +55.8 and +2.4 ps.
proc extract_routed {{spef ""}} {
    global platform_dir cut_ohms corners
    set tech [ord::get_db_tech]
    dict for {layer ohms} $cut_ohms {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    if {$spef ne ""} {
        write_spef $spef
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    }
}
