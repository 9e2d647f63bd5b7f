# ------------------------------------------------------------------------------
# common.tcl    libraries, corners and parasitics for every stage
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)

set build $::env(BUILD_DIR)
set design $::env(DESIGN)

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach macro $::env(SRAM_MACROS) {
        read_lef $::env(BUILD_DIR)/lib/${macro}.lef
    }
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The SRAMs have a typical view only, which serves both corners.
proc read_timing {} {
    define_corners slow fast
    read_liberty -corner slow $::env(SLOW_LIB)
    read_liberty -corner fast $::env(FAST_LIB)
    foreach macro $::env(SRAM_MACROS) {
        read_liberty -corner slow $::env(BUILD_DIR)/lib/${macro}.lib
        read_liberty -corner fast $::env(BUILD_DIR)/lib/${macro}.lib
    }
}

# ------------------------------------------------------------------------------
# Parasitics estimate
# ------------------------------------------------------------------------------

# Per-layer values of the sky130hd platform, correlated against extraction.
proc set_parasitics {} {
    #                    layer  capacitance pF/um   resistance kohm/um
    foreach {layer cap res} {
        li1   1.499e-04   7.176e-02
        met1  1.72375e-04 8.929e-04
        met2  1.36233e-04 8.929e-04
        met3  2.14962e-04 1.567e-04
        met4  1.48128e-04 1.567e-04
        met5  1.54087e-04 1.781e-05
    } {
        set_layer_rc -layer $layer -capacitance $cap -resistance $res
    }
    foreach {via res} {mcon 9.249146e-3 via 4.5e-3 via2 3.368786e-3 via3 0.376635e-3 via4 0.00580e-3} {
        set_layer_rc -via $via -resistance $res
    }
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock  -layers {met3 met4}
}

# The flow reads the functional constraints with the scan pins left free.
set ::sdc_scan_free 1

proc load_stage {odb} {
    read_timing
    read_db $odb
    read_sdc $::env(FLOW_SDC)
    set_parasitics
}

proc save_stage {name} {
    write_db $::env(BUILD_DIR)/${name}.odb
}
