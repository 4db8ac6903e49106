# the top's routed database with the libraries it needs
proc read_top {database} {
    global tech_lef cell_lefs macro_lef_dir
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $macro_lef_dir/fakeram7_64x256.lef
    read_lef build/pce_lane/pce_lane.lef
    read_db $database
}

# wire segments of a routed net, as {layer x0 y0 x1 y1}, vias as points
proc wire_segments {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set points {}
    set layer ""
    set last ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
                set layer [[$decoder getLayer] getName]
                set last ""
            } \
            $odb::dbWireDecoder_JUNCTION {
                set layer [[$decoder getLayer] getName]
                set junction [$decoder getJunctionValue]
                set last [expr {[dict exists $points $junction] ? [dict get $points $junction] : ""}]
            } \
            $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
                lassign [$decoder getPoint] x y
                if {$last ne ""} {
                    lassign $last previous_x previous_y
                    if {$previous_x != $x || $previous_y != $y} {
                        lappend segments [list $layer $previous_x $previous_y $x $y]
                    }
                }
                set last [list $x $y]
                dict set points [$decoder getJunctionId] $last
            } \
            $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
                set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                set bottom [[$via getBottomLayer] getName]
                set top [[$via getTopLayer] getName]
                if {$last ne ""} {
                    lassign $last x y
                    lappend segments [list "$bottom-$top" $x $y $x $y]
                }
                set layer [[$decoder getLayer] getName]
                if {$last ne ""} {
                    dict set points [$decoder getJunctionId] $last
                }
            } \
            $odb::dbWireDecoder_RECT {
                # a patch, read as a point at its anchor
                if {$last ne ""} {
                    lassign $last x y
                    lappend segments [list $layer $x $y $x $y]
                }
            }
    }
    return $segments
}

# shapes of a net, from its wires once routed, else from its route guides
proc net_shapes {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [list wire [wire_segments $wire]]
    }
    set shapes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend shapes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [list guide $shapes]
}

# trunk and H-tree nets, as flow/pce_top/cts.tcl names them
proc tree_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[regexp {^clknet_clk_(trunk_\d+|root|htree.*|tap_.*|delay_\d+)$} [$net getName]]} {
            lappend nets $net
        }
    }
    return $nets
}
