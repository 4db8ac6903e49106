yosys -import

source flow/platform.tcl
source flow/$::env(DESIGN)/settings.tcl
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

# cell and macro views
set libs [corner_libs SS]
foreach lib $libs {
    read_liberty -lib -overwrite $lib
}
# every macro of the project is known at both levels, since the RTL of a
# black-boxed lane still names its register files.
foreach macro $kit_macros {
    read_liberty -lib -overwrite $macro_lib_dir/$macro.lib
}

# rtl
set slang_args [list --top $design --ignore-assertions]
foreach module $blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# generic synthesis
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# registers keep their RTL names, which equivalence checks rely on.
splitnets
yosys rename -wire t:*DFF*

# flops
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $synthesis_dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap {*}$lib_args {*}$dont_use_args
opt

# logic, mapped for delay
set constraints $results/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$lib_args {*}$dont_use_args \
    -constr $constraints -D $clock_period

# every cell to the first flavour
# ABC takes SLVT wherever it can, since the flavours have equal areas, and
# fails on this kit when it is given the LVT cells alone. Mapped cells are
# therefore set back to LVT here, and placement repair picks SLVT again
# where a path needs it.
tee -q -o $results/abc_stat.txt stat
set handle [open $results/abc_stat.txt]
set mapped [read $handle]
close $handle
foreach {line type base} [regexp -all -inline -line {\s(([A-Za-z0-9]+_ASAP7_75t_)[A-Z]+)$} $mapped] {
    if {$type ne "$base$primary"} {
        chtype -map $type $base$primary
    }
}

splitnets
opt_clean -purge

# a black-boxed block keeps the parameters of its RTL, which the netlist
# readers of the later stages refuse.
foreach block $blocks {
    tee -q -o $results/$block.cells dump t:$block
    set handle [open $results/$block.cells]
    set cells [read $handle]
    close $handle
    foreach {match name} [regexp -all -inline {parameter (?:signed )?\\(\w+)} $cells] {
        setparam -unset $name t:$block
    }
}

hilomap -singleton -hicell $tie_high H -locell $tie_low L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y

# checks and reports
tee -q -o $reports/synth_check.txt check -mapped
set handle [open $reports/synth_check.txt]
set check [read $handle]
close $handle
if {![string match "*Found and reported 0 problems*" $check]} {
    error "synthesis check found problems, see $reports/synth_check.txt"
}
set macro_args {}
foreach macro $macro_masters {
    lappend macro_args -liberty $macro_lib_dir/$macro.lib
}
tee -q -o $reports/synth_stat.txt stat {*}$lib_args {*}$macro_args

set handle [open $reports/synth_stat.txt]
set stat [read $handle]
close $handle
set total 0
set logic 0
foreach {line count type} [regexp -all -inline -line {^\s+(\d+)\s+[\d.E+]+\s+(\w+)$} $stat] {
    if {$type eq "cells"} {
        continue
    }
    incr total $count
    if {![regexp {^(BUF|TIE|HB)} $type] && $type ni $macro_masters && $type ni $blocks} {
        incr logic $count
    }
}
regexp {Chip area for module '\\\w+': ([\d.]+)} $stat -> area
set handle [open $reports/synth_cells.txt w]
puts $handle "cells $total"
puts $handle "logic_cells $logic"
puts $handle "area_um2 $area"
close $handle

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
