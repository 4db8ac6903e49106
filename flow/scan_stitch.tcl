source flow/load.tcl
open_stage 8_detail.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count [llength [get_ports scan_in*]]
if {$chain_count == 0 || $chain_count != [llength [get_ports scan_out*]]} {
    error "scan_stitch: scan_in and scan_out do not pair up"
}

# a level with blocks stitches only its own chains, on the lowest ports
if {[info exists scan_chains]} {
    if {$scan_chains > $chain_count} {
        error "scan_stitch: $scan_chains chains for $chain_count ports"
    }
    set chain_count $scan_chains
}

# scan flops by location
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flops [lsort -real -index 2 $flops]
set total [llength $flops]
if {$total < 2 * $chain_count} {
    error "scan_stitch: only $total scan flops"
}

# order within a strip
# a chain starts and ends at the west edge, where its ports are: it runs
# east through the lower half of its strip and back west through the upper
# half, in columns that alternate up and down.
set column_width [expr {round(4.0 * $dbu)}]
proc column_order {group direction} {
    global column_width
    set columns {}
    foreach flop $group {
        dict lappend columns [expr {[lindex $flop 1] / $column_width}] $flop
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$direction eq "west"} {
        set keys [lreverse $keys]
    }
    set ordered {}
    set upward [expr {$direction eq "east"}]
    foreach key $keys {
        set column [lsort -real -index 2 [dict get $columns $key]]
        if {!$upward} {
            set column [lreverse $column]
        }
        lappend ordered {*}$column
        set upward [expr {!$upward}]
    }
    return $ordered
}

# balanced chains, one horizontal strip each from the south
set chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
    set length [expr {$total / $chain_count + ($k < $total % $chain_count)}]
    set strip [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set lower [column_order [lrange $strip 0 [expr {$half - 1}]] east]
    set upper [column_order [lrange $strip $half end] west]
    lappend chains [concat $lower $upper]
}

# stitching
# SDFH stores the selected input and drives only QN, so every link of a
# chain inverts. A bit shifted into scan_in[k] leaves scan_out[k] after as
# many clocks as the chain has flops, inverted when that count is odd, and
# the flops along the chain hold it in alternating polarity.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_$primary]
set report [open $reports/scan_chains.txt w]
puts $report "chain flops wire_um first last"
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]

    # input buffer at the port
    set port [$block findBTerm scan_in\[$k\]]
    set port_net [$port getNet]
    set pin_box [$port getBBox]
    set core [$block getCoreArea]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$k]
    set x [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - [$buffer_master getWidth]))}]
    set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [$buffer_master getHeight]))}]
    $buffer setLocation $x [expr {$y - $y % [$buffer_master getHeight]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block scan_in_buffered_$k]
    [$buffer findITerm Y] connect $previous
    set previous_location [list [$pin_box xMin] [$pin_box yMin]]

    set wire 0
    foreach flop $chain {
        lassign $flop inst x y
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set wire [expr {$wire + abs($x - [lindex $previous_location 0]) + abs($y - [lindex $previous_location 1])}]
        set previous [[$inst findITerm QN] getNet]
        set previous_location [list $x $y]
    }

    # the output buffer was held low by a tie cell until now
    set port [$block findBTerm scan_out\[$k\]]
    set driver [[$port getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        set driver_name "no buffer"
    } else {
        set driver_name [[$driver getMTerm] getName]
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan_stitch: scan_out\[$k\] is not driven by a port buffer ($driver_name)"
    }
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$tie_net getITerms]] == 0} {
            odb::dbNet_destroy $tie_net
        }
    }
    set pin_box [$port getBBox]
    set wire [expr {$wire + abs([$pin_box xMin] - [lindex $previous_location 0]) + abs([$pin_box yMin] - [lindex $previous_location 1])}]

    puts $report [format "%d %d %.0f %s %s" $k [llength $chain] [expr {double($wire) / $dbu}] \
        [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
}
close $report
utl::report "scan_stitch: $total flops in $chain_count chains"

set_dont_use $dont_use
detailed_placement
check_placement -verbose

save_stage 9_scan.odb
