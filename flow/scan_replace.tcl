# ------------------------------------------------------------------------------
# scan_replace.tcl    scan flops in place of the registers
# ------------------------------------------------------------------------------

# Every register but the region release registers becomes its scan twin. The
# region registers stay off the chains, so that a shifted 0 never clears a
# region. Scan enable joins each new flop at once; the chains are stitched
# after global placement.
set block [ord::get_db_block]
set db    [ord::get_db]

set swaps {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__(df[xrs]tp_[124])$} [[$inst getMaster] getName] -> kind]
        && ![string match *region_q* [$inst getName]]} {
        lappend swaps $inst $kind
    }
}

set scan_en [$block findNet scan_en]
foreach {inst kind} $swaps {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__s$kind] $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_en
}
puts "scan_replace: [expr {[llength $swaps] / 2}] registers now scan flops"
