# ------------------------------------------------------------------------------
# global_place.tcl    timing-driven global placement of pvce
# ------------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

load_stage $build/pdn.odb
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER)

# Ports get their own buffers, as sign-off expects a cell at each switching
# port. The flow reads the scan pins free of case analysis, so they get theirs too.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Chains follow the placement.
source [file dirname [info script]]/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
