set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
        continue
    }
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin for $name"
    }
    # SDFH has two more pins than DFFHQN, which swapMaster refuses, so a new
    # instance takes the name and the nets of the old one.
    set register [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $register]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    # until the chains are stitched after placement, SI is held by the
    # flop's own output, which costs no cell and no tie net of thousands of
    # loads.
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr remaining
    }
}
if {$remaining} {
    error "scan_swap: $remaining flops have no scan twin"
}
utl::report "scan_swap: $swapped flops swapped to SDFH"
