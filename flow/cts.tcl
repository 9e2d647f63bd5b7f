# ------------------------------------------------------------------------------
# cts.tcl    clock trees and timing repair of pvce
# ------------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

load_stage $build/place.odb
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock met3-$::env(MAX_SIGNAL_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Every clock is built by hand, leaves first, so that each sink sees the same
# number of stages and each stage drives at most the load of its budget in
# the specification's clock section. The tree builder is not used.
source [file dirname [info script]]/clock_tree.tcl
foreach clock {core_clk media_clk host_clk apb_clk} {
    build_clock_tree $clock
}
tree_diodes
detailed_placement
check_placement -verbose
global_connect

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
tree_report cts

# The balance is made on the global route of the trees' nets alone, on met3
# and met4. On the placement estimate it chose weak cells whose delay then
# grew most with the routed wire (cts-4: spread 0.44 ns on the estimate,
# 0.61 ns routed globally).
set tree_nets [dict create]
foreach net [clock_tree_nets] {
    dict set tree_nets [$net getName] 1
}
set others {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $tree_nets [$net getName]]} {
        $net setSpecial
        lappend others $net
    }
}
set_routing_layers -signal met3-$::env(MAX_SIGNAL_LAYER) -clock met3-$::env(MAX_SIGNAL_LAYER)
global_route -congestion_iterations 50
foreach net $others {
    $net clearSpecial
}
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock met3-$::env(MAX_SIGNAL_LAYER)
estimate_parasitics -global_routing
tree_report routed

foreach clock {core_clk media_clk host_clk} {
    tree_balance $clock global_routing
}
estimate_parasitics -global_routing
tree_report balanced_routed
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
tree_report balanced

# ------------------------------------------------------------------------------
# Repair against the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, so the constraints were
# read again above with the tree in place. The gates' copies spread the
# enable nets, so slew and load are repaired first.
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT) \
    -max_wire_length $::env(MAX_WIRE_UM)
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -repair_tns 100 -setup_margin 0.0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent 5

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_clock_skew -digits 3 > $reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
foreach corner {slow fast} {
    foreach clock {core_clk host_clk media_clk apb_clk} {
        report_checks -path_delay max -path_group $clock -scenes $corner -format end \
            -group_path_count 5 > $reports/cts_setup_${clock}_$corner.txt
        report_checks -path_delay min -path_group $clock -scenes $corner -format end \
            -group_path_count 5 > $reports/cts_hold_${clock}_$corner.txt
    }
}
source [file dirname [info script]]/figures.tcl
stage_figures cts

save_stage cts
