# ------------------------------------------------------------------------------
# clock_tree.tcl    hand-built clock trees from the pins to the leaves
# ------------------------------------------------------------------------------

# Each tree is grown from its sinks up, one level at a time. Registers and
# SRAM clock pins are cut into leaf groups, each driven by a leaf buffer at
# its centre, and the leaves into tap groups. A clock gate with a few
# registers close together drives them in place of a leaf buffer. A larger
# one drives leaf buffers in place of a tap, and is cloned until each copy's
# load is that of a tap, since its registers are placed by bit and spread
# wide. Each level above is cut in the same way by the load that one
# clkbuf_16 drives, until at most three branches are left, each with a pin
# buffer of its own at the pin. Every sink therefore sees the same number of
# stages, and every stage carries distance or fan-out.

set tree_buffer    sky130_fd_sc_hd__clkbuf_16
set tree_inverter  sky130_fd_sc_hd__clkinv_16
set tree_diode     sky130_fd_sc_hd__diode_2
set tree_keepout   12

#   setting               value              unit and use
set leaf_sinks            28               ;# pins on one leaf buffer
set leaf_load_pf          0.085            ;# pF on one leaf buffer
set tap_load_pf           0.20             ;# pF on one tap buffer
set gate_leaf_load_pf     0.04             ;# pF on a gate that drives registers
set gate_load_pf          0.06             ;# pF on a gate that drives leaves
set branch_load_pf        {0.25 0.35 0.45} ;# pF on a branch driver, by level
set pin_fanout            3                ;# branches left for the pin buffers
set wire_pf_per_um        0.00019          ;# met3 and met4, from the layer RC
set diode_distance_um     150              ;# um from the driver to a diode's sink

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

# Macro outlines with a keep-out, in microns
proc tree_obstacles {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list \
                [expr {[$box xMin] / double($dbu) - $::tree_keepout}] \
                [expr {[$box yMin] / double($dbu) - $::tree_keepout}] \
                [expr {[$box xMax] / double($dbu) + $::tree_keepout}] \
                [expr {[$box yMax] / double($dbu) + $::tree_keepout}]]
        }
    }
    return $boxes
}

# The nearest point to (x, y) that lies in the core's L and on no macro
proc tree_free_point {x y} {
    set margin [expr {$::env(CORE_MARGIN) + 5}]
    set notch_x [expr {$::env(DIE_WIDTH) - $::env(NOTCH_WIDTH) - 5}]
    set notch_y [expr {$::env(NOTCH_HEIGHT) + 5}]
    set x [expr {min(max($x, $margin), $::env(DIE_WIDTH) - $margin)}]
    set y [expr {min(max($y, $margin), $::env(DIE_HEIGHT) - $margin)}]
    if {$x > $notch_x && $y < $notch_y} {
        if {$x - $notch_x < $notch_y - $y} {
            set x $notch_x
        } else {
            set y $notch_y
        }
    }
    foreach box $::tree_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

# Mean position of a list of nodes, each {x y cap iterm}
proc tree_centre {nodes} {
    set sx 0.0
    set sy 0.0
    foreach node $nodes {
        set sx [expr {$sx + [lindex $node 0]}]
        set sy [expr {$sy + [lindex $node 1]}]
    }
    return [list [expr {$sx / [llength $nodes]}] [expr {$sy / [llength $nodes]}]]
}

# Rectilinear spanning tree from (x, y) over the nodes, in microns. It runs
# above the Steiner length by up to a half, so the load estimate is on the
# safe side.
proc tree_wire_um {x y nodes} {
    set xs [list $x]
    set ys [list $y]
    foreach node $nodes {
        lappend xs [lindex $node 0]
        lappend ys [lindex $node 1]
    }
    set count [llength $xs]
    set reached [lrepeat $count 0]
    set distance [lrepeat $count 1e30]
    lset distance 0 0.0
    set total 0.0
    for {set step 0} {$step < $count} {incr step} {
        set best -1
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $reached $i] && ($best < 0 || [lindex $distance $i] < [lindex $distance $best])} {
                set best $i
            }
        }
        lset reached $best 1
        set total [expr {$total + [lindex $distance $best]}]
        set bx [lindex $xs $best]
        set by [lindex $ys $best]
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $reached $i]} {
                set d [expr {abs([lindex $xs $i] - $bx) + abs([lindex $ys $i] - $by)}]
                if {$d < [lindex $distance $i]} {
                    lset distance $i $d
                }
            }
        }
    }
    return $total
}

# Wire and pin load of a driver at the centre of the nodes, in pF
proc tree_load_pf {nodes} {
    lassign [tree_centre $nodes] x y
    set load [expr {[tree_wire_um $x $y $nodes] * $::wire_pf_per_um}]
    foreach node $nodes {
        set load [expr {$load + [lindex $node 2]}]
    }
    return $load
}

# Halves the nodes across the longer side of their spread, at the median
proc tree_halves {nodes} {
    set xs [lmap node $nodes {lindex $node 0}]
    set ys [lmap node $nodes {lindex $node 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -real -index $axis $nodes]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Cuts the nodes in halves until every group fits one driver
proc tree_groups {nodes max_count max_load} {
    if {[llength $nodes] <= 1 ||
        ([llength $nodes] <= $max_count && [tree_load_pf $nodes] <= $max_load)} {
        return [list $nodes]
    }
    set groups {}
    foreach half [tree_halves $nodes] {
        lappend groups {*}[tree_groups $half $max_count $max_load]
    }
    return $groups
}

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

# A clkbuf_16 at the free point nearest (x, y), driving a new net; returns
# the node of its input and its output net.
proc tree_place_buffer {name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [tree_free_point $x $y] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::tree_buffer] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    set input [$inst findITerm A]
    return [list [list $x $y $::tree_buffer_cap $input] $output]
}

# A driver at the centre of each group, or at one given place, connected to
# the group's inputs; returns the drivers' nodes.
proc tree_drive_groups {prefix groups {place {}}} {
    set drivers {}
    set index 0
    foreach group $groups {
        lassign [expr {[llength $place] ? $place : [tree_centre $group]}] x y
        lassign [tree_place_buffer ${prefix}_$index $x $y] node net
        foreach member $group {
            [lindex $member 3] connect $net
        }
        lappend drivers $node
        incr index
    }
    return $drivers
}

proc tree_sink_node {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    set cap 0.00175
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set cap 0.0069
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $cap $iterm]
}

proc tree_level_summary {clock level nodes_below groups} {
    set loads [lmap group $groups {tree_load_pf $group}]
    puts [format "tree: %-9s level %-6s %5d drivers for %5d nodes, load %.3f to %.3f pF" $clock $level \
        [llength $groups] [llength $nodes_below] [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
}

# ------------------------------------------------------------------------------
# Tree of one clock
# ------------------------------------------------------------------------------

proc build_clock_tree {clock} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ::tree_boxes [tree_obstacles]
    set ::tree_buffer_cap 0.0075
    set net [[$block findBTerm $clock] getNet]

    # Sinks off the pin net
    set registers {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates [$iterm getInst]
        } else {
            lappend registers [tree_sink_node $iterm]
        }
        $iterm disconnect
    }

    # Leaves of the free-running registers and SRAM pins
    set groups [tree_groups $registers $::leaf_sinks $::leaf_load_pf]
    tree_level_summary $clock leaf $registers $groups
    set leaves [tree_drive_groups ${clock}_leaf $groups]

    # A clock gate with few registers close together drives them as a leaf.
    # A larger one drives leaf buffers and stands in place of a tap. Its
    # registers are spread wide, since they are placed by bit and not by
    # word, so it is cloned until each copy's load matches a tap's delay.
    # Every copy takes the gate's enable and sits at the centre of what it
    # drives.
    set gate_taps {}
    set gate_index 0
    set copies 0
    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set gated {}
        foreach iterm [$gated_net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
                    error "tree: clock gate [[$iterm getInst] getName] behind a clock gate"
                }
                lappend gated [tree_sink_node $iterm]
            }
        }
        if {[llength $gated] <= $::leaf_sinks && [tree_load_pf $gated] <= $::gate_leaf_load_pf} {
            lassign [tree_free_point {*}[tree_centre $gated]] x y
            $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $gate setPlacementStatus PLACED
            lappend leaves [list $x $y 0.0043 [$gate findITerm CLK]]
            incr gate_index
            continue
        }
        foreach node $gated {
            [lindex $node 3] disconnect
        }
        set name ${clock}_gate_${gate_index}
        set gate_leaves [tree_drive_groups ${name}_leaf [tree_groups $gated $::leaf_sinks $::leaf_load_pf]]
        set copy 0
        foreach group [tree_groups $gate_leaves 1000 $::gate_load_pf] {
            if {$copy == 0} {
                set inst $gate
                set copy_net $gated_net
            } else {
                set inst [odb::dbInst_create $block [$gate getMaster] ${name}_copy_$copy]
                foreach pin {GATE SCE} {
                    [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set copy_net [odb::dbNet_create $block ${name}_copy_${copy}_net]
                $copy_net setSigType CLOCK
                [$inst findITerm GCLK] connect $copy_net
            }
            foreach leaf $group {
                [lindex $leaf 3] connect $copy_net
            }
            lassign [tree_free_point {*}[tree_centre $group]] x y
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            lappend gate_taps [list $x $y 0.0043 [$inst findITerm CLK]]
            incr copy
        }
        incr copies [expr {$copy - 1}]
        incr gate_index
    }

    # Taps over the leaves
    set groups [tree_groups $leaves 1000 $::tap_load_pf]
    tree_level_summary $clock tap $leaves $groups
    set nodes [concat [tree_drive_groups ${clock}_tap $groups] $gate_taps]

    # Branch levels up to the pin buffer, which takes the last few
    set level 1
    while {[llength $nodes] > $::pin_fanout} {
        set budget [lindex $::branch_load_pf [expr {min($level, [llength $::branch_load_pf]) - 1}]]
        set groups [tree_groups $nodes 1000 $budget]
        if {[llength $groups] == [llength $nodes]} {
            break
        }
        tree_level_summary $clock branch$level $nodes $groups
        set nodes [tree_drive_groups ${clock}_branch$level $groups]
        incr level
    }

    # One pin buffer for each top branch, side by side just inside the north
    # edge, so that each branch's trunk has a driver of its own from the pin
    set pin [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {[$pin yMin] / double($dbu) - 8}]
    set index 0
    foreach branch $nodes {
        lassign [tree_place_buffer ${clock}_pin_buffer_$index [expr {$x + 6 * $index}] $y] node output
        [lindex $node 3] connect $net
        [lindex $branch 3] connect $output
        incr index
    }
    # Inverters in place of the buffers of the top levels, an even number of
    # them so that every sink keeps the pin's sense. A clkbuf_16 spends
    # 0.17 to 0.26 ns at ss in its own two stages, and these levels carry the
    # longest wires.
    set inverted [expr {$level / 2 * 2}]
    set names {}
    if {$inverted > 0} {
        set names [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] ${clock}_pin_buffer_*]
    }
    for {set branch [expr {$level - 1}]} {$branch > $level - $inverted} {incr branch -1} {
        lappend names {*}[lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] ${clock}_branch${branch}_*]
    }
    foreach name $names {
        tree_invert [$block findInst $name]
    }
    puts [format "tree: %-9s %d pin buffers, %d buffer levels from pin to register, %d inverted, %d gates in %d copies" \
        $clock [llength $nodes] [expr {$level + 2}] $inverted [llength $gates] [expr {$copies + [llength $gates]}]]
}

# A clkinv_16 in place of a tree buffer, at its place and on its nets
proc tree_invert {inst} {
    set block [ord::get_db_block]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::tree_inverter] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Earliest and latest rising arrival of each clock at its register and SRAM
# clock pins at the slow corner, with the late derate, as the clock report
# measures them
proc tree_report {tag} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {![string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach name {clk0 clk1} {
                lappend pins [get_pins "[$inst getName]/$name"]
            }
        }
    }
    sta::worst_slack_cmd max
    set times [dict create]
    foreach pin $pins {
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ slow \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
                dict lappend times $clock [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
            }
        }
        $paths finish
    }
    foreach clock [lsort [dict keys $times]] {
        set sorted [lsort -real [dict get $times $clock]]
        puts [format "tree %-8s %-9s %5d sinks at ss: %.3f to %.3f ns, skew %.3f ns" $tag $clock \
            [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }
}

# ------------------------------------------------------------------------------
# Branch nets
# ------------------------------------------------------------------------------

# Clock nets whose sinks are all clock buffers or gates, the nets above the
# leaves. Diodes on them do not count as sinks.
proc clock_branch_nets {} {
    set result {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set sinks 0
        set branch 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match *diode* $master]} {
                continue
            }
            if {[regexp {clkbuf|clkdlybuf|clkinv|dlclkp} $master]} {
                incr sinks
            } else {
                set branch 0
                break
            }
        }
        if {$branch && $sinks > 0} {
            lappend result $net
        }
    }
    return $result
}

# A diode beside each far sink of a branch net, so that its met3 and met4
# runs meet the antenna ratio before global routing and the antenna passes
# leave the net alone.
proc tree_diodes {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::tree_diode]
    set count 0
    foreach net [clock_branch_nets] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) < $::diode_distance_um} {
                continue
            }
            set inst [odb::dbInst_create $block $master [$net getName]_diode_$count]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            [$inst findITerm DIODE] connect $net
            incr count
        }
    }
    puts "tree: $count diodes on branch nets"
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# Tree cells below a clock net, each with its height above the sinks and the
# sink pins that it reaches
proc tree_cells_below {net} {
    set cells {}
    set sinks {}
    set height 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *diode* $master]} {
            continue
        }
        if {[regexp {clkbuf|clkdlybuf|clkinv|dlclkp} $master]} {
            set output [[lindex [lsearch -all -inline -not [lmap i [$inst getITerms] {expr {[$i getIoType] eq "OUTPUT" ? $i : ""}}] {}] 0] getNet]
            lassign [tree_cells_below $output] below below_sinks below_height
            lappend cells {*}$below [list $inst [expr {$below_height + 1}] $below_sinks]
            lappend sinks {*}$below_sinks
            set height [expr {max($height, $below_height + 1)}]
        } else {
            lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return [list $cells $sinks $height]
}

# Every net of the trees, from the clock pins to the registers
proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach clock {core_clk media_clk host_clk apb_clk} {
        set net [[$block findBTerm $clock] getNet]
        lappend nets $net
        foreach cell [lindex [tree_cells_below $net] 0] {
            foreach iterm [[lindex $cell 0] getITerms] {
                if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    return $nets
}

proc tree_latest {pins} {
    set latest -1e9
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

# Early branches are slowed by weaker copies of their driver at the first
# levels above the leaves, each down to the latest arrival of the clock at
# most. The leaf buffers keep their size, which the clock pin slew needs. A
# swap drops the estimate of the nets on the cell, so every node of a level
# is tried at once and the estimate made again.
proc tree_balance {clock {estimate placement}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set weaker {
        sky130_fd_sc_hd__clkbuf_16  sky130_fd_sc_hd__clkbuf_8
        sky130_fd_sc_hd__clkbuf_8   sky130_fd_sc_hd__clkbuf_4
        sky130_fd_sc_hd__clkbuf_4   sky130_fd_sc_hd__clkbuf_2
        sky130_fd_sc_hd__clkinv_16  sky130_fd_sc_hd__clkinv_8
        sky130_fd_sc_hd__clkinv_8   sky130_fd_sc_hd__clkinv_4
        sky130_fd_sc_hd__clkinv_4   sky130_fd_sc_hd__clkinv_2
        sky130_fd_sc_hd__sdlclkp_4  sky130_fd_sc_hd__sdlclkp_2
        sky130_fd_sc_hd__sdlclkp_2  sky130_fd_sc_hd__sdlclkp_1
    }
    lassign [tree_cells_below [[$block findBTerm $clock] getNet]] cells sinks
    set latest [tree_latest $sinks]
    set swaps 0
    foreach height {4 3 2} {
        set nodes {}
        foreach cell $cells {
            lassign $cell inst cell_height pins
            if {$cell_height == $height && [dict exists $weaker [[$inst getMaster] getName]] &&
                [tree_latest $pins] < $latest - 0.05} {
                lappend nodes [list $inst $pins]
            }
        }
        while {[llength $nodes] > 0} {
            set tried {}
            foreach node $nodes {
                set inst [lindex $node 0]
                set master [[$inst getMaster] getName]
                if {[dict exists $weaker $master]} {
                    $inst swapMaster [$db findMaster [dict get $weaker $master]]
                    lappend tried [list {*}$node $master]
                }
            }
            # A node put back loads its parent again, so the others are
            # checked again until none is put back.
            set undone 1
            while {$undone > 0} {
                estimate_parasitics -$estimate
                set undone 0
                set kept {}
                foreach node $tried {
                    lassign $node inst pins master
                    set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] 0]
                    if {[tree_latest $pins] > $latest - 0.02 || [get_property $output slew_max] > 0.5} {
                        $inst swapMaster [$db findMaster $master]
                        incr undone
                    } else {
                        lappend kept $node
                    }
                }
                set tried $kept
            }
            set nodes [lmap node $tried {lrange $node 0 1}]
            incr swaps [llength $nodes]
        }
    }
    puts [format "tree: %-9s %d steps to weaker drivers, latest arrival %.3f ns" $clock $swaps $latest]
}

# ------------------------------------------------------------------------------
# Delay cells after early leaves
# ------------------------------------------------------------------------------

# Cells that may follow a leaf, from the least delay to the most. A cell
# after a leaf is named after it with _delay, and a later pass chooses its
# cell from this list again instead of inserting another.
set tree_delay_cells {
    sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s50_2
}

proc tree_output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc tree_spread {pins} {
    set first 1e9
    set last -1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set first [expr {min($first, $arrival)}]
        set last  [expr {max($last, $arrival)}]
    }
    return [list $first $last]
}

proc tree_pin {inst direction} {
    return [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==$direction"] 0]
}

# A delay cell between a leaf driver and its sinks, at the driver's place.
# The driver's input net and its wires stay as they are.
proc tree_insert_delay {driver master {suffix _delay}} {
    set block [ord::get_db_block]
    set output [tree_output_iterm $driver]
    set net [$output getNet]
    set name [$driver getName]$suffix
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [$driver getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set feed [odb::dbNet_create $block ${name}_in]
    $feed setSigType CLOCK
    $output disconnect
    $output connect $feed
    [$cell findITerm A] connect $feed
    [$cell findITerm X] connect $net
    return $cell
}

# Arrivals of a leaf's sinks and its output slew with each cell of the list
# driving the leaf net, each less the arrival at the driving cell's input
proc tree_trial {inst pins} {
    set db [ord::get_db]
    set original [$inst getMaster]
    set trials {}
    foreach master $::tree_delay_cells {
        $inst swapMaster [$db findMaster $master]
        set start [get_property [tree_pin $inst input] arrival_max_rise]
        lassign [tree_spread $pins] first last
        lappend trials [list $master [expr {$first - $start}] [expr {$last - $start}] \
            [get_property [tree_pin $inst output] slew_max]]
    }
    $inst swapMaster $original
    return $trials
}

# The first cell of the trials that brings the leaf's earliest sink to the
# window's start, its latest no closer than the guard to the target and its
# slew within the limit; else the latest-arriving cell that keeps the guard
# and the slew; else none.
proc tree_choose {trials start target window guard max_slew} {
    set best ""
    foreach trial $trials {
        lassign $trial master first last slew
        if {$start + $last > $target - $guard || $slew > $max_slew} {
            continue
        }
        if {$start + $first >= $target - $window} {
            return $master
        }
        set best $master
    }
    return $best
}

# The cell of the trials whose latest sink comes first, within the slew
# limit if any is
proc tree_fastest {trials max_slew} {
    set best ""
    set best_last 1e9
    foreach trial [lsort -real -index 3 $trials] {
        lassign $trial master first last slew
        if {$best eq "" || ($slew <= $max_slew && $last < $best_last)} {
            set best $master
            set best_last $last
        }
    }
    return $best
}

# Choice for a placed cell: within the guard, else within the target, else
# the fastest cell if asked for
proc tree_rechoose {cell pins target window guard max_slew fastest} {
    set start [get_property [tree_pin $cell input] arrival_max_rise]
    set trials [tree_trial $cell $pins]
    set chosen [tree_choose $trials $start $target $window $guard $max_slew]
    if {$chosen eq ""} {
        set chosen [tree_choose $trials $start $target $window 0.0 $max_slew]
    }
    if {$chosen eq "" && $fastest} {
        set chosen [tree_fastest $trials $max_slew]
    }
    return $chosen
}

# A cell that the step put in, taken out again with the net into it
proc tree_remove_delay {cell} {
    set feed [[$cell findITerm A] getNet]
    set net [[tree_output_iterm $cell] getNet]
    set driver ""
    foreach iterm [$feed getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $iterm
        }
    }
    odb::dbInst_destroy $cell
    $driver disconnect
    odb::dbNet_destroy $feed
    $driver connect $net

    # The net's wire ends at the removed cell, so it is routed again.
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Cell that a delay cell's input net comes from, if the step put it there
proc tree_delay_pre {delay} {
    foreach iterm [[[$delay findITerm A] getNet] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [regexp {_delay_pre$} [[$iterm getInst] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Early leaves get a delay cell after them, and a delay cell whose sinks lie
# outside the window, or too close to the target, gets another cell of the
# list. The target is the latest arrival of the sinks that no delay cell
# drives. An early leaf's cells are tried in its own place, on its own net's
# parasitics, and the leaf's delay into the new cell is added. The trial
# sees the slower input slew of the branch net, so it errs late by about
# 0.1 ns, and the next pass corrects that on the new extraction.
#
# The skew cap holds with the early derate on the earliest sink, and the
# extreme sinks of a tree can share nothing but the port. The window on the
# late arrivals is therefore what keeps the target less the earliest sink's
# early arrival (its late arrival times the early ratio) within the skew
# budget. A heavy leaf that no single cell brings into the window within the
# slew limit keeps its cell and gets a second one in front of it.
proc tree_delay_leaves {clock skew guard max_slew early_ratio} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign [tree_cells_below [[$block findBTerm $clock] getNet]] cells sinks
    set target -1e9
    foreach cell $cells {
        lassign $cell inst height pins
        if {$height == 1 && ![regexp {_delay$} [$inst getName]]} {
            set target [expr {max($target, [lindex [tree_spread $pins] 1])}]
        }
    }
    set window [expr {$target - ($target - $skew) / double([expr $early_ratio])}]
    puts [format "tree: %-9s target %.3f ns, window %.3f ns for a skew of %.3f ns" $clock $target $window $skew]
    set changed 0
    set removed 0
    foreach cell $cells {
        lassign $cell inst height pins
        if {$height != 1} {
            continue
        }
        lassign [tree_spread $pins] first last
        set delay ""
        set fresh 0
        if {[regexp {_delay$} [$inst getName]]} {
            if {$first >= $target - $window && $last <= $target - $guard &&
                [get_property [tree_pin $inst output] slew_max] <= $max_slew} {
                continue
            }
            set delay $inst

            # The cell in front is chosen again first, and taken out if no
            # choice keeps it short of the target. The delay cell alone is
            # then chosen again, inside the guard if need be, and else the
            # fastest cell is kept. A placed cell is measured on its own
            # wire, so the guard can be spent here.
            set pre [tree_delay_pre $delay]
            if {$pre ne ""} {
                set chosen [tree_rechoose $pre $pins $target $window $guard $max_slew 0]
                if {$chosen eq ""} {
                    tree_remove_delay $pre
                    incr removed
                } elseif {$chosen ne [[$pre getMaster] getName]} {
                    $pre swapMaster [$db findMaster $chosen]
                }
            }
            if {[tree_delay_pre $delay] eq ""} {
                set chosen [tree_rechoose $delay $pins $target $window $guard $max_slew 1]
                if {$chosen ne [[$delay getMaster] getName]} {
                    $delay swapMaster [$db findMaster $chosen]
                }
            }
        } else {
            if {$first >= $target - $window} {
                continue
            }
            if {![string match *clkbuf* [[$inst getMaster] getName]]} {
                # A gate cannot take a buffer's place, so its cells are
                # tried after it without the net's wire.
                set delay [tree_insert_delay $inst [lindex $::tree_delay_cells 0]]
                set trials [tree_trial $delay $pins]
                set start [get_property [tree_pin $delay input] arrival_max_rise]
            } else {
                set trials [tree_trial $inst $pins]
                set delay [tree_insert_delay $inst [lindex $::tree_delay_cells 0]]
                set start [get_property [tree_pin $delay input] arrival_max_rise]
            }
            # A new cell is placed even where no choice keeps the guard, since
            # the next pass measures it on its own wire and corrects it.
            set chosen [tree_choose $trials $start $target $window $guard $max_slew]
            if {$chosen eq ""} {
                set chosen [lindex $::tree_delay_cells 0]
            }
            $delay swapMaster [$db findMaster $chosen]
            set fresh 1
        }

        # Second cell for a heavy leaf
        lassign [tree_spread $pins] first last
        if {$first < $target - $window && [tree_delay_pre $delay] eq ""} {
            set driver ""
            foreach iterm [[[$delay findITerm A] getNet] getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    set driver [$iterm getInst]
                }
            }
            set pre [tree_insert_delay $driver [lindex $::tree_delay_cells 0] _delay_pre]
            set start [get_property [tree_pin $pre input] arrival_max_rise]
            set chosen [tree_choose [tree_trial $pre $pins] $start $target $window $guard $max_slew]
            if {$chosen eq "" && $fresh} {
                set chosen [lindex $::tree_delay_cells 0]
            }
            if {$chosen eq ""} {
                tree_remove_delay $pre
            } else {
                $pre swapMaster [$db findMaster $chosen]
            }
        }

        incr changed
        set pre [tree_delay_pre $delay]
        lassign [tree_spread $pins] first last
        puts [format "tree: %-9s %s %s%s, sinks %.3f to %.3f ns" $clock [$delay getName] \
            [expr {$pre eq "" ? "" : "[string map {sky130_fd_sc_hd__ ""} [[$pre getMaster] getName]] + "}] \
            [string map {sky130_fd_sc_hd__ ""} [[$delay getMaster] getName]] $first $last]
    }
    lassign [tree_spread $sinks] first last
    puts [format "tree: %-9s %d delay cells set, %d taken out, target %.3f ns, sinks %.3f to %.3f ns, skew %.3f ns" \
        $clock $changed $removed $target $first $last [expr {$last - $first}]]
}
