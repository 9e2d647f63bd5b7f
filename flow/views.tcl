# ------------------------------------------------------------------------------
# views.tcl    hand-off views of the routed pvce
# ------------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set views $build/views
file mkdir $views

# VIEW_STEP abstract writes the LEF, netlist and SDC. VIEW_STEP timing writes
# the SPEF and Liberty of VIEW_CORNER, with only that corner loaded, so that
# no view takes another corner's delays.
set step $::env(VIEW_STEP)

# ------------------------------------------------------------------------------
# Abstract, netlist and constraints
# ------------------------------------------------------------------------------

if {$step eq "abstract"} {
    load_stage $build/final.odb
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # The abstract's obstructions cover the bounding box, which would close
    # the notch that holds the PHY. Each is cut to the L of the die.
    set width   $::env(DIE_WIDTH)
    set height  $::env(DIE_HEIGHT)
    set notch_x [expr {$width - $::env(NOTCH_WIDTH)}]
    set notch_y $::env(NOTCH_HEIGHT)
    set handle [open $views/$design.lef]
    set text [read $handle]
    close $handle
    set box "RECT  0 0 $width $height ;"
    set cut "RECT  0 0 $notch_x $height ;\n     RECT  $notch_x $notch_y $width $height ;"
    set count [regsub -all [string map {. \\.} $box] $text $cut text]
    if {$count == 0} {
        error "views: no full-die obstruction found in $design.lef"
    }
    set handle [open $views/$design.lef w]
    puts -nonewline $handle $text
    close $handle
    puts "views: $count obstructions cut to the L"
    write_verilog -remove_cells [list sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 \
        sky130_fd_sc_hd__fill_1 $::env(TAP_CELL) $::env(ENDCAP_CELL)] $views/$design.v
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    write_sdc -no_timestamp $views/$design.sdc
}

# ------------------------------------------------------------------------------
# Parasitics and timing model of one corner
# ------------------------------------------------------------------------------

if {$step eq "timing"} {
    set corner $::env(VIEW_CORNER)
    set bound [dict get {slow max fast min} $corner]
    set lib   [dict get [list slow $::env(SLOW_LIB) fast $::env(FAST_LIB)] $corner]

    define_corners $corner
    read_liberty -corner $corner $lib
    foreach macro $::env(SRAM_MACROS) {
        read_liberty -corner $corner $build/lib/${macro}.lib
    }
    read_db $build/final.odb

    # The model would count the clock ports' driving cell into every arc, so
    # the constraints are read here without it.
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {
        foreach port [lindex $args end] {
            if {[get_full_name $port] in {core_clk host_clk media_clk apb_clk}} {
                puts "views: no driving cell on the clock ports"
                return
            }
        }
        sdc_set_driving_cell {*}$args
    }
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)

    define_process_corner -ext_model_index 0 rcx
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$bound.calibre
    write_spef $views/${design}_$corner.spef
    read_spef -corner $corner $views/${design}_$corner.spef

    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
}
