# flavour swaps from L to SL
# The two flavours share every shape but the implant layer, so a swap
# moves no pin and needs no reroute. The ECO stage swaps on the routed
# wires, and a level whose settings ask for it (groute_flavour_swaps) swaps
# after the setup repair of global routing too. Clock cells and held cells
# are left alone, except where the caller names a clock gate or a clock
# net's driver. The swapped cells are kept in the dictionary swapped, with
# their masters before and after.

proc faster_master {inst} {
    global db
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
        return ""
    }
    set master [$db findMaster $faster]
    return [expr {$master eq "NULL" ? "" : $faster}]
}

proc swap_instance {cell {gate 0}} {
    global swapped
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {[dict exists $swapped $name] || ([$inst isDoNotTouch] && !$gate)} {
        return 0
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {!$gate && $output ne "" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        return 0
    }
    set faster [faster_master $inst]
    if {$faster eq ""} {
        return 0
    }
    dict set swapped $name [list [[$inst getMaster] getName] $faster]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $cell [lindex [get_lib_cells */$faster] 0]
    $inst setDoNotTouch $held
    return 1
}

# every cell that drives a pin of a setup path within the margin (ps) at
# any corner is swapped; returns the number swapped
proc swap_path_cells {margin} {
    global corners
    set count 0
    foreach corner $corners {
        foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                foreach cell [get_cells -quiet -of_objects $pin] {
                    incr count [swap_instance $cell]
                }
            }
        }
    }
    return $count
}

# swap_path_cells in rounds until a round swaps nothing, at most the given
# number of rounds; returns the number swapped
proc swap_setup_paths {margin rounds} {
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set count [swap_path_cells $margin]
        utl::report "flavour swaps: round $round, $count cells swapped to SL"
        incr total $count
        if {!$count} {
            break
        }
    }
    return $total
}
