# reserved bands, {bottom top} in um
proc m6_bands {die_height} {
    global m6_band_pitch m6_band_width m6_band_offset
    set bands {}
    for {set y $m6_band_offset} {$y < $die_height} {set y [expr {$y + $m6_band_pitch}]} {
        lappend bands [list $y [expr {min($y + $m6_band_width, $die_height)}]]
    }
    return $bands
}

# supply straps, one VDD and VSS pair centred in each free gap, {net bottom top}
proc m6_straps {core_bottom core_top} {
    global m6_band_pitch m6_band_width m6_band_offset m6_strap_width m6_strap_spacing
    set half [expr {($m6_strap_spacing + $m6_strap_width) / 2}]
    set centre [expr {$m6_band_offset - ($m6_band_pitch - $m6_band_width) / 2}]
    set straps {}
    for {} {$centre < $core_top} {set centre [expr {$centre + $m6_band_pitch}]} {
        set vdd [expr {$centre - $half - $m6_strap_width / 2}]
        set vss [expr {$centre + $half - $m6_strap_width / 2}]
        if {$vdd < $core_bottom || $vss + $m6_strap_width > $core_top} {
            continue
        }
        lappend straps [list VDD $vdd [expr {$vdd + $m6_strap_width}]]
        lappend straps [list VSS $vss [expr {$vss + $m6_strap_width}]]
    }
    return $straps
}
