# the routed lane with its worst setup path and one scan-enable driver
# weakened, so that the eco stage has setup and slew to repair. The wires
# of the weakened cells' nets are removed, because a smaller cell's pins no
# longer meet them and extraction then writes nets without connections.
source flow/load.tcl
read_views
read_db $results/12_route.odb
read_constraints func
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

proc weakest {inst} {
    global db
    set master [$inst getMaster]
    if {![regexp {^(.+?)(x[p0-9]+f?)_ASAP7_75t_(L|SL)$} [$master getName] -> base drive flavour]} {
        return ""
    }
    set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
    set choice ""
    foreach candidate [get_lib_cells */${base}x*_ASAP7_75t_L] {
        set other [$db findMaster [get_name $candidate]]
        if {$other eq "NULL" || [lsort [lmap term [$other getMTerms] {$term getName}]] ne $pins} {
            continue
        }
        if {$choice eq "" || [$other getWidth] < [$choice getWidth]} {
            set choice $other
        }
    }
    if {$choice eq "" || [$choice getWidth] > [$master getWidth] || $choice eq $master} {
        return ""
    }
    return $choice
}

# worst setup path
set path [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1] 0]
set weakened {}
foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [$inst getName] in $weakened || [string match *DFF* [[$inst getMaster] getName]]} {
        continue
    }
    set master [weakest $inst]
    if {$master ne ""} {
        $inst swapMaster $master
        lappend weakened [$inst getName]
    }
}

# driver of the largest scan-enable net
set largest ""
foreach net [$block getNets] {
    set enables [llength [lsearch -all [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}] SE]]
    if {$enables > 0 && ($largest eq "" || $enables > [lindex $largest 1])} {
        set largest [list $net $enables]
    }
}
foreach iterm [[lindex $largest 0] getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set master [weakest $driver]
        if {$master ne ""} {
            $driver swapMaster $master
            lappend weakened [$driver getName]
        }
    }
}

set unrouted 0
foreach name $weakened {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
}

utl::report "weakened [llength $weakened] cells: $weakened; $unrouted nets unrouted"
write_db $results/12_route.odb.weak
