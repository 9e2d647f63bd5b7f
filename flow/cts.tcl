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
# Trunks
# ------------------------------------------------------------------------------

# Each clock pin sits on the north edge above its logic. A hand-built trunk
# takes each clock to taps at the centres of its sinks (SRAM clock pins
# among them), so that the tree builder only grows local trees. core_clk
# enters at the head of the ptr0 to ptr1 channel. Its 16 taps make two levels
# of quarters below the root, so every tap sits at the same depth.
source [file dirname [info script]]/clock_trunk.tcl
set tap_nets {}
#                         clock      taps  gate taps
foreach {clock taps gate_taps} {
                          core_clk   12    4
                          media_clk  3     1
                          host_clk   1     1
                          apb_clk    1     1
} {
    lappend tap_nets {*}[build_trunk $clock $taps $gate_taps]
}

# The tree builder grows a tree behind a clock gate only when its net is
# listed. Names are passed as one string, since a Tcl list would brace the
# escaped ones.
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend tap_nets [$gated getName]
        }
    }
}

# ------------------------------------------------------------------------------
# Local trees
# ------------------------------------------------------------------------------

# Leaf clusters of at most 24 sinks within 60 um keep the clock pin slew
# under 150 ps at the typical corner, which clusters of 30 within 120 um
# broke on 115 pins (176 ps).
estimate_parasitics -placement
unset_dont_use sky130_fd_sc_hd__clkbuf_16
clock_tree_synthesis \
    -clk_nets [join $tap_nets " "] \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 60 \
    -repair_clock_nets
set_dont_use $::env(DONT_USE_CELLS)
global_connect

# ------------------------------------------------------------------------------
# Repair against the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, so the constraints are read
# again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

estimate_parasitics -placement
report_clock_skew -digits 3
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
