source flow/platform.tcl
source flow/pce_top/settings.tcl

set lef [expr {[info exists ::env(TOP_LEF)] ? $::env(TOP_LEF) : "build/pce_top/pce_top.lef"}]
set checks {technology abstract master pins supply shapes edges chip boxes transform obstructions overlap axi}
set done {}
set failures 0

proc report {check passed detail} {
    global done failures
    lappend done $check
    if {$passed} {
        puts "place_twice: $check: ok ($detail)"
    } else {
        incr failures
        puts "place_twice: $check: FAIL ($detail)"
    }
}

proc finish {} {
    global checks done failures
    foreach check $checks {
        if {$check ni $done} {
            report $check 0 "not run"
        }
    }
    if {$failures} {
        puts "place_twice: FAIL, $failures failures"
        exit 1
    }
    puts "place_twice: PASS"
    exit 0
}

# a shape of the master in the frame of a placed copy
proc placed {rect orient box} {
    lassign $rect x0 y0 x1 y1
    set left [$box xMin]
    set right [$box xMax]
    set bottom [$box yMin]
    set top [$box yMax]
    switch $orient {
        R0 {return [list [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]]}
        MY {return [list [expr {$right - $x1}] [expr {$bottom + $y0}] [expr {$right - $x0}] [expr {$bottom + $y1}]]}
        MX {return [list [expr {$left + $x0}] [expr {$top - $y1}] [expr {$left + $x1}] [expr {$top - $y0}]]}
        R180 {return [list [expr {$right - $x1}] [expr {$top - $y1}] [expr {$right - $x0}] [expr {$top - $y0}]]}
    }
    error "place_twice: orientation $orient is not handled"
}

proc inside {rect box} {
    lassign $rect x0 y0 x1 y1
    expr {$x0 >= [$box xMin] && $y0 >= [$box yMin] && $x1 <= [$box xMax] && $y1 <= [$box yMax]}
}

proc overlapping {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc first {items} {
    expr {[llength $items] ? ", first [lindex $items 0]" : ""}
}

proc layer_name {layer} {
    expr {$layer eq "NULL" ? "via" : [$layer getName]}
}

# views
if {![file readable $tech_lef] || [catch {read_lef $tech_lef} message]} {
    report technology 0 "cannot read $tech_lef"
    finish
}
set db [ord::get_db]
set tech [$db getTech]
if {[$tech findLayer M9] eq "NULL"} {
    report technology 0 "$tech_lef has no M9"
    finish
}
report technology 1 "[$tech getLayerCount] layers"

if {![file readable $lef] || [catch {read_lef $lef} message]} {
    report abstract 0 "cannot read $lef"
    finish
}
report abstract 1 $lef

# macro
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster pce_top]
if {$master eq "NULL"} {
    report master 0 "no macro pce_top in $lef"
    finish
}
set width [$master getWidth]
set height [$master getHeight]
report master [expr {[$master getType] eq "BLOCK" && $width > 0 && $height > 0}] \
    "class [$master getType], [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um"

set missing {}
foreach pattern {clk rst_n idx_* vtx_* axi_* scan_*} {
    if {![llength [lsearch -all -glob [lmap mterm [$master getMTerms] {$mterm getName}] $pattern]]} {
        lappend missing $pattern
    }
}
report pins [expr {![llength $missing]}] \
    [expr {[llength $missing] ? "missing $missing" : "clk rst_n idx_* vtx_* axi_* scan_* present"}]

set problems {}
set straps {}
foreach {name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend problems "no $name"
        continue
    }
    if {[$mterm getSigType] ne $type} {
        lappend problems "$name is [$mterm getSigType]"
    }
    set count 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[layer_name [$box getTechLayer]] eq "M9"} {
                incr count
            }
        }
    }
    if {!$count} {
        lappend problems "$name has no M9 shape"
    }
    lappend straps "$name $count"
}
report supply [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems ", "] : "M9 shapes [join $straps ", "]"}]

# signal pins and their edges
# the rule is the pin table of the integration notes, section "Placement".
# Every signal pin must match a group, and every shape must touch its edge
# and stay within the pin depth of it.
set depth [expr {round($pin_depth * $dbu)}]
set south {clk rst_n idx_* vtx_* scan_*}
set north {axi_* done_*}
puts "place_twice: rule: south $south, north $north, within $pin_depth um of the edge"
set bare {}
set astray {}
set signals 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signals
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $shapes]} {
        lappend bare $name
        continue
    }
    set edge none
    foreach pattern $south {
        if {[string match $pattern $name]} {
            set edge south
        }
    }
    foreach pattern $north {
        if {[string match $pattern $name]} {
            set edge north
        }
    }
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        if {($edge eq "south" && ($y0 != 0 || $y1 > $depth))
                || ($edge eq "north" && ($y1 != $height || $y0 < $height - $depth))
                || $edge eq "none"} {
            lappend astray $name
            break
        }
    }
}
report shapes [expr {![llength $bare]}] \
    [expr {[llength $bare] ? "[llength $bare] without a shape, first [lindex $bare 0]" : "$signals signal pins"}]
report edges [expr {![llength $astray]}] \
    [expr {[llength $astray] ? "[llength $astray] off their edge, first [lrange $astray 0 2]" : "$signals signal pins"}]

# two copies side by side
# both copies are placed R0, as the integration notes ask, since the
# abstract declares no symmetry. A copy mirrored about y would keep its AXI
# pins north but swap the index and vertex ranges and move its bump pads off
# the array of the other copy.
set gap [expr {round(20.0 * $dbu)}]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip twice]
$block setDieArea [odb::new_Rect 0 0 [expr {2 * $width + $gap}] $height]
set instances {}
foreach name {u_engine0 u_engine1} x [list 0 [expr {$width + $gap}]] {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient R0
    $inst setLocation $x 0
    $inst setPlacementStatus FIRM
    lappend instances $inst
}
set placed_count [llength [$block getInsts]]
report chip [expr {$placed_count == 2 && [lsort -unique [lmap inst $instances {$inst getPlacementStatus}]] eq "FIRM"}] \
    "$placed_count instances, [join [lmap inst $instances {list [$inst getName] [$inst getOrient] [$inst getPlacementStatus]}] ", "]"

lassign $instances first second
set box_first [$first getBBox]
set box_second [$second getBBox]
set rect_first [list [$box_first xMin] [$box_first yMin] [$box_first xMax] [$box_first yMax]]
set rect_second [list [$box_second xMin] [$box_second yMin] [$box_second xMax] [$box_second yMax]]
report boxes [expr {![overlapping $rect_first $rect_second]}] "$rect_first and $rect_second dbu"

# placed shapes of each copy by layer, from the master's pins and
# obstructions, compared with the shapes the database gives each pin
set moved {}
set outside {}
set blocked {}
foreach inst $instances {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set layers {}
    foreach mterm [$master getMTerms] {
        set expected {}
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set rect [placed [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $orient $box]
                set layer [layer_name [$shape getTechLayer]]
                lappend expected [list $layer {*}$rect]
                dict lappend layers $layer $rect
                if {![inside $rect $box]} {
                    lappend outside "[$inst getName]/[$mterm getName]"
                }
            }
        }
        set actual {}
        foreach {layer rect} [join [[$inst findITerm [$mterm getName]] getGeometries]] {
            lappend actual [list [layer_name $layer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        if {[lsort $expected] ne [lsort $actual]} {
            lappend moved "[$inst getName]/[$mterm getName]"
        }
    }
    foreach shape [$master getObstructions] {
        set rect [placed [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $orient $box]
        dict lappend layers [layer_name [$shape getTechLayer]] $rect
        if {![inside $rect $box]} {
            lappend blocked "[$inst getName] [layer_name [$shape getTechLayer]] $rect"
        }
    }
    dict set shapes_of [$inst getName] $layers
}
report transform [expr {![llength $moved] && ![llength $outside]}] \
    "[llength $moved] pins placed apart from the master, [llength $outside] pin shapes outside their copy[first [concat $moved $outside]]"
report obstructions [expr {![llength $blocked]}] \
    "[llength [$master getObstructions]] a copy, [llength $blocked] outside their copy[first $blocked]"

# shapes of one copy against the other, layer by layer
# only the shapes in the common window of a layer's extents are compared
set clashes {}
set layers_first [dict get $shapes_of u_engine0]
set layers_second [dict get $shapes_of u_engine1]
foreach layer [dict keys $layers_first] {
    if {![dict exists $layers_second $layer]} {
        continue
    }
    set extents {}
    foreach layers [list $layers_first $layers_second] {
        set rects [dict get $layers $layer]
        lappend extents [list \
            [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 0}]] \
            [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 1}]] \
            [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 2}]] \
            [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 3}]]]
    }
    if {![overlapping {*}$extents]} {
        continue
    }
    lassign $extents extent_first extent_second
    set near_second {}
    foreach rect [dict get $layers_second $layer] {
        if {[overlapping $rect $extent_first]} {
            lappend near_second $rect
        }
    }
    foreach a [dict get $layers_first $layer] {
        if {![overlapping $a $extent_second]} {
            continue
        }
        foreach b $near_second {
            if {[overlapping $a $b]} {
                lappend clashes "$layer $a $b"
            }
        }
    }
}
report overlap [expr {![llength $clashes]}] \
    "[llength $clashes] shapes of u_engine0 over u_engine1[first $clashes]"

# the fabric port of both copies faces north
set facing {}
foreach inst $instances {
    set top [[$inst getBBox] yMax]
    foreach iterm [$inst getITerms] {
        if {![string match axi_* [[$iterm getMTerm] getName]]} {
            continue
        }
        foreach {layer rect} [join [$iterm getGeometries]] {
            if {[$rect yMax] != $top} {
                lappend facing "[$inst getName]/[[$iterm getMTerm] getName]"
                break
            }
        }
    }
}
report axi [expr {![llength $facing]}] \
    "[llength $facing] AXI pins off the north edge of their copy[first $facing]"

finish
