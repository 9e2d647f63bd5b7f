# ------------------------------------------------------------------------------
# place.tcl    electrical repair and detailed placement of pvce
# ------------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

load_stage $build/global_place.odb
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER)

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# One tie cell per load, next to it
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO

# Routed wires run longer than the estimate, so no net is left longer than
# MAX_WIRE_UM without a repeater.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT) \
    -max_wire_length $::env(MAX_WIRE_UM)

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# conb_1 next to some cells breaks npc.2, so it keeps one site free each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
foreach clock {core_clk host_clk media_clk apb_clk} {
    report_checks -path_delay max -path_group $clock -scenes slow -group_path_count 5 \
        -format end > $reports/place_setup_$clock.txt
    report_checks -path_delay max -path_group $clock -scenes slow \
        -fields {slew capacitance fanout} >> $reports/place_setup_$clock.txt
}
report_checks -path_delay max -path_group asynchronous -scenes slow > $reports/place_recovery.txt
file delete $reports/place_crossings.txt
foreach {from to} {host_clk core_clk core_clk host_clk media_clk core_clk core_clk media_clk apb_clk core_clk core_clk apb_clk} {
    report_checks -path_delay max -from [get_clocks $from] -to [get_clocks $to] -scenes slow \
        -format end >> $reports/place_crossings.txt
}
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage place
write_def $build/place.def
