# ------------------------------------------------------------------------------
# finish.tcl    fill and final database, DEF and netlist of pvce
# ------------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/figures.tcl

load_stage $build/eco_patch.odb

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fill only, since decap cells added after routing can break spacing
# to the wires over them.
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_def $build/final.def

# The netlist leaves out the cells without logic.
set physical [concat $fill_cells $::env(TAP_CELL) $::env(ENDCAP_CELL)]
write_verilog -remove_cells $physical $build/final.v

extract_corners final
stage_figures final
