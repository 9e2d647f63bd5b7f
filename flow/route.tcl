# ------------------------------------------------------------------------------
# route.tcl    global route of pvce
# ------------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/figures.tcl

set reports $build/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Only met1 to met4 carry signals, since met5 holds the straps. Thinned
# lower layers keep the detailed router out of the crowded pin rows.
# Clock nets are given met3 and met4, whose resistance is a sixth of met1's
# and met2's, as the tree's budget assumes.
proc routing_setup {} {
    set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
        -clock met3-$::env(MAX_SIGNAL_LAYER)
    #                                    layer  adjustment
    set_global_routing_layer_adjustment  met1   0.45
    set_global_routing_layer_adjustment  met2   0.35
    set_global_routing_layer_adjustment  met3   0.10
    set_global_routing_layer_adjustment  met4   0.10
}

load_stage $build/cts.odb
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
routing_setup

# The tree's non-default rules are taken off. The router otherwise drops
# them one net at a time in congested tiles, rerouting after each, which
# took 17 minutes against 3.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# The clock branch nets are routed alone first, on met3 and met4 only,
# and held as special nets while the rest is routed and repaired, so that
# no later pass moves them. With the clock layers set for all nets, the
# overflow and antenna passes of route-3 still moved parts of the trunk
# to met1 and met2 (2.2 kohm on the core_clk root net). The cells on the
# branch nets stay where they are meanwhile.
source [file dirname [info script]]/clock_tree.tcl
set block [ord::get_db_block]
set branches [clock_branch_nets]
set branch_names [dict create]
foreach net $branches {
    dict set branch_names [$net getName] 1
}
set others {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} &&
        ![dict exists $branch_names [$net getName]]} {
        lappend others $net
    }
}
set held {}
foreach net $branches {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
}
foreach net $others {
    $net setSpecial
}
set_routing_layers -signal met3-$::env(MAX_SIGNAL_LAYER) -clock met3-$::env(MAX_SIGNAL_LAYER)
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_clock_congestion.rpt -verbose
foreach net $others {
    $net clearSpecial
}
foreach net $branches {
    $net setSpecial
}
routing_setup
puts "route: [llength $branches] clock branch nets routed on met3 and met4 and held"

# Overflow stops the run here, so detailed routing never starts on it.
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose

# These figures leave out the held branch nets' wire.
estimate_parasitics -global_routing
stage_figures grt
report_check_types -max_slew -max_capacitance -violators -no_line_splits > $reports/grt_electrical_routed.txt

# Slew and load on the router's estimate
# The router detours the long nets around the macros, to about 2.2 times
# their half perimeter, which the placement estimate does not see. They
# are repaired here on the router's own parasitics, before any diode is
# in.

# SRAM outputs over their load
# The macros are fixed and their outputs cannot be sized, so each dout
# pin over its capacitance limit is given a buffer at the pin.
set sram_pins {}
set report [open $reports/grt_electrical_routed.txt]
set section ""
foreach line [split [read $report] \n] {
    if {[string match "max capacitance*" $line]} {
        set section capacitance
    } elseif {[string match "max *" $line]} {
        set section ""
    } elseif {$section eq "capacitance" &&
              [regexp {^\s*(\S+)/(\S+)\s.*\(VIOLATED\)} $line -> name term]} {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            lappend sram_pins [$inst findITerm $term]
        }
    }
}
close $report

# The buffers are made in the database, since insert_buffer stops the
# session in the legalizer here (signal 8 in pointOffMacro). Detailed
# placement then moves them off the macro.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set index 0
foreach iterm $sram_pins {
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $buffer_master grt_dout_buffer_$index]
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed [odb::dbNet_create $block grt_dout_net_$index]
    $iterm disconnect
    $iterm connect $feed
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    incr index
}
puts "route: [llength $sram_pins] SRAM outputs buffered at the pin"
detailed_placement
check_placement -verbose

# The routes after the first may end with some overflow, which the detailed
# router then clears, as in the ECO. The new buffers sit in the row above
# the macros' pins, and a few of those pins' gcells have no spare vertical
# met2 (one overflow at the ps pins on the RTL of 9e8a3cf). The first route
# above still stops on any overflow, so that the placement is judged there.
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $reports/grt_congestion_sram.rpt

# The router's estimate leaves the nets that changed before it marked
# as changed, and repair_design then stops with EST-0104. The placement
# estimate clears them first. The resizer routes its own changes
# incrementally during the repair.
foreach round {1} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT) \
        -max_wire_length $::env(MAX_WIRE_UM)
    detailed_placement
    check_placement -verbose
    global_route -congestion_iterations 50 -allow_congestion -verbose \
        -congestion_report_file $reports/grt_congestion_repair_$round.rpt
    estimate_parasitics -global_routing
    report_check_types -max_slew -max_capacitance -violators -no_line_splits > $reports/grt_electrical_repair_$round.txt
}
stage_figures repair

# Diodes for the long nets, the SRAM inputs among them
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose

# A long net can collect a dozen diodes, whose load a small driver cannot
# switch (a nor4_1 reached a 9.6 ns slew at a clock gate's enable), so
# slew, load and timing are repaired again on the routed estimate.
# The resizer stops with EST-0104 on the router's parasitics once the
# diodes are in, and the incremental router crashes in addDirtyNet when
# the repairs are legalized, so the repairs use the placement estimate
# and every net is routed again afterwards, with a second antenna pass.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT) \
    -max_wire_length $::env(MAX_WIRE_UM)
repair_timing -setup -repair_tns 100 -setup_margin 0.0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent 5
detailed_placement
check_placement -verbose
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $reports/grt_congestion_2.rpt
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 30
check_placement -verbose
foreach net $branches {
    $net clearSpecial
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# The router's estimate leaves out the held branch nets, so the reports
# and the floor below use the placement estimate, with the clock nets on
# met3 and met4.
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
foreach corner {slow fast} {
    foreach clock {core_clk host_clk media_clk apb_clk} {
        report_checks -path_delay max -path_group $clock -scenes $corner -format end \
            -group_path_count 5 > $reports/grt_setup_${clock}_$corner.txt
        report_checks -path_delay min -path_group $clock -scenes $corner -format end \
            -group_path_count 5 > $reports/grt_hold_${clock}_$corner.txt
    }
}
stage_figures antenna

# Detailed routing starts only from nearly met timing.
set setup [functional_setup slow]
set hold  [sta::worst_slack_cmd min]
if {$setup < $::env(ROUTE_SETUP_FLOOR_NS) || $hold < $::env(ROUTE_HOLD_FLOOR_NS)} {
    write_db $build/grt_held.odb
    error [format "route: setup %.3f ns or hold %.3f ns below the floor (%s, %s); grt_held.odb written" \
        $setup $hold $::env(ROUTE_SETUP_FLOOR_NS) $::env(ROUTE_HOLD_FLOOR_NS)]
}
save_stage grt
