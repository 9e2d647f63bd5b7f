# ------------------------------------------------------------------------------
# cts.tcl    clock trees and timing repair of pvce
# ------------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

load_stage $build/place.odb
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well before their registers. Their clock pins leave the net here and are
# hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend sram_clocks $iterm [$net getName]
            $iterm disconnect
        }
    }
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Every clock pin sits on the north edge above its logic, so each tree's root
# lands in the middle of its sinks: core_clk in the central band, media_clk
# toward the inside corner, host_clk on the west side and apb_clk in the north
# channel. The tree alone may use clkbuf_16, which cuts a level on the long
# core_clk branches at the slow corner.
estimate_parasitics -placement
unset_dont_use sky130_fd_sc_hd__clkbuf_16
clock_tree_synthesis \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 80 \
    -repair_clock_nets

# A buffer at each clock pin drives the trunk, so that the pin's driver
# sees one short load.
foreach clock {core_clk host_clk media_clk apb_clk} {
    set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMin] / double($dbu) - 8}]
    insert_buffer -net $clock -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] \
        -buffer_name ${clock}_pin_buffer -net_name ${clock}_trunk
}
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# SRAMs on the register tree
# ------------------------------------------------------------------------------

# Each SRAM clock pin joins the nearest leaf net of its clock, a net driven by
# a tree buffer whose loads are registers.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver "NULL"
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
            incr registers
        }
    }
    if {$driver eq "NULL" || $registers == 0
        || ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lassign [$driver getAvgXY] found x y
    dict lappend leaves [clock_root $net] [list $net [[[$driver getInst] findITerm A] getNet] $x $y]
}

proc clock_buffer {name net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm X] connect $out
    return $out
}

# A pin close to its leaf buffer joins that leaf's net. A farther pin gets a
# branch of its own beside the leaf buffer, which is repeated every 500 um
# up to the pin, so that the leaf's registers keep their slew.
set reach [expr {150 * $dbu}]
set spacing [expr {500 * $dbu}]
foreach {iterm clock} $sram_clocks {
    lassign [$iterm getAvgXY] found px py
    set best ""
    set best_distance 1e30
    foreach leaf [dict get $leaves $clock] {
        lassign $leaf net parent x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    lassign $best net parent x y
    set name [string map {. _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
    if {$best_distance <= $reach} {
        $iterm connect $net
        set stages 0
    } else {
        # Repeaters along the L from the leaf buffer, x first, then y
        set stages [expr {1 + int(ceil($best_distance / double($spacing)))}]
        set net $parent
        for {set stage 0} {$stage < $stages} {incr stage} {
            set along [expr {$best_distance * $stage / double($stages - 1)}]
            set run [expr {abs($px - $x)}]
            if {$along <= $run} {
                set bx [expr {$x + ($px > $x ? $along : -$along)}]
                set by $y
            } else {
                set bx $px
                set by [expr {$y + ($py > $y ? 1 : -1) * ($along - $run)}]
            }
            set net [clock_buffer ${name}_clock_$stage $net $bx $by]
        }
        $iterm connect $net
    }
    puts [format "cts: %s/%s from %s, leaf buffer %.0f um away, %d own buffers" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$parent getName] [expr {$best_distance / double($dbu)}] $stages]
}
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
