# The chains are stitched by location before the clock tree exists, so most
# links join flops on different leaves of the tree. Before hold repair such
# a link read -25 to +45 ps of hold slack (median 4 ps), and a link
# between flops on one clock net 15 ps or more (median 18 ps), so nearly
# every link between leaves took a hold buffer. Once the tree is built,
# each chain is reordered so that the flops of one clock net follow each
# other in their stitched order. A chain keeps its flops and its first and
# last flop, which the chain table of the stitching step gives.
set block [ord::get_db_block]
set chain_count [llength [get_ports scan_in*]]
if {[info exists scan_chains]} {
    set chain_count $scan_chains
}
set report [open $reports/scan_order.txt w]
puts $report "chain flops clock_nets across_before across_after wire_before_um wire_after_um"

# links between flops on different clock nets, and their length
proc link_figures {chain} {
    set across 0
    set wire 0
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
            incr across
        }
        lassign [$from getLocation] x0 y0
        lassign [$to getLocation] x1 y1
        incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return [list $across $wire]
}

set dbu [$block getDbUnitsPerMicron]
for {set k 0} {$k < $chain_count} {incr k} {

    # chain as stitched
    set head [[[$block findInst scan_in_buffer_$k] findITerm Y] getNet]
    set chain {}
    set net $head
    while {1} {
        set next {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend next [$iterm getInst]
            }
        }
        if {![llength $next]} {
            break
        }
        if {[llength $next] > 1} {
            error "scan_order: [$net getName] feeds [llength $next] scan inputs"
        }
        set flop [lindex $next 0]
        if {$flop in $chain} {
            error "scan_order: chain $k loops at [$flop getName]"
        }
        lappend chain $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {[llength $chain] < 3} {
        error "scan_order: chain $k holds [llength $chain] flops"
    }
    set port_driver [[[$block findBTerm scan_out\[$k\]] getNet] getFirstOutput]
    set port_input [[$port_driver getInst] findITerm A]
    if {[$port_input getNet] ne $net} {
        error "scan_order: chain $k does not end at the buffer of scan_out\[$k\]"
    }

    # order by clock net
    # the nets of the first and last flop go to the ends, and lsort keeps
    # the stitched order within a net
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set rank [dict create [[$first findITerm CLK] getNet] -1]
    set last_clock [[$last findITerm CLK] getNet]
    if {![dict exists $rank $last_clock]} {
        dict set rank $last_clock [llength $chain]
    }
    set keyed {}
    set index 0
    foreach flop [lrange $chain 1 end-1] {
        set clock [[$flop findITerm CLK] getNet]
        if {![dict exists $rank $clock]} {
            dict set rank $clock $index
        }
        lappend keyed [list [dict get $rank $clock] $flop]
        incr index
    }
    set ordered [list $first]
    foreach item [lsort -integer -index 0 $keyed] {
        lappend ordered [lindex $item 1]
    }
    lappend ordered $last

    # stitching
    set previous $head
    foreach flop $ordered {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    $port_input disconnect
    $port_input connect $previous

    lassign [link_figures $chain] across_before wire_before
    lassign [link_figures $ordered] across_after wire_after
    puts $report [format "%d %d %d %d %d %.0f %.0f" $k [llength $chain] [dict size $rank] \
        $across_before $across_after [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}]]
}
close $report
utl::report "scan_order: $chain_count chains reordered by clock net"
