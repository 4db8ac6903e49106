set ::clock_tree_built 1
source flow/load.tcl
open_stage 12_eco.odb

# decoupling cells first, fillers in what is left
# a gap next to an SLVT cell takes an SLVT filler, so both flavours are given.
set fill_cells {}
foreach flavour $vt_flavours {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}
filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement -verbose

save_stage 13_fill.odb
