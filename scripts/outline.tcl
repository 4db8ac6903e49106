# core aspect ratio (height over width) and the share of the core that
# standard cells and macros take. Fillers and decaps are left out, so that
# the final layout reads like the placed one.
proc outline_figures {block} {
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set aspect [expr {double([$core dy]) / [$core dx]}]
    return [list $aspect [expr {$used / ([$core dx] * double([$core dy]))}]]
}

# misses against the floorplan settings
proc outline_misses {aspect utilization} {
    global aspect_ratio core_utilization max_utilization
    set misses {}
    if {abs($aspect - $aspect_ratio) >= 0.03 * $aspect_ratio} {
        lappend misses [format "core aspect %.3f, settings %.3f" $aspect $aspect_ratio]
    }
    if {$utilization < $core_utilization || $utilization > $max_utilization} {
        lappend misses [format "utilization %.3f outside %.2f to %.2f" $utilization $core_utilization $max_utilization]
    }
    return $misses
}
