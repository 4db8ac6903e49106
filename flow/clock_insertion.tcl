source flow/load.tcl
read_views
read_db $results/14_final.odb
set ::clock_tree_built 1
read_constraints func
read_spef $results/$design.spef

# register clock arrival from the clock pin, per corner
set arrivals {}
# flops only, as the top's tree reads its own side. The register files'
# read clocks arrive 20 to 40 ps after the lane's latest flop and raised
# the middle of the range that the top matches by 20 ps.
dict for {clock pins} [::clock_arrival::latencies [concat $kit_macros $blocks]] {
    dict for {pin corners} $pins {
        dict for {corner seconds} $corners {
            dict lappend arrivals $corner [expr {$seconds * 1e12}]
        }
    }
}
set handle [open $reports/clock_insertion.txt w]
puts $handle "corner registers min_ps mean_ps max_ps"
dict for {corner values} $arrivals {
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
    puts $handle [format "%s %d %.1f %.1f %.1f" $corner [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
close $handle
