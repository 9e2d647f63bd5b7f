# ------------------------------------------------------------------------------
# eco_patch.tcl    last fixes on the ECO's routed database
# ------------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/figures.tcl
source [file dirname [info script]]/clock_tree.tcl

set reports $build/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Routed database
# ------------------------------------------------------------------------------

# The patch reads the ECO's database with its extraction, as the ECO's
# passes do, and changes only the few nets that the ECO left over a limit.
unset ::sdc_scan_free
set ::clock_tree_built 1
load_stage $build/eco.odb
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_$corner.spef
}
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock met3-$::env(MAX_SIGNAL_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[$block getDb] getTech]
set access [expr {$::env(PATCH_ACCESS_UM) * $dbu}]
stage_figures eco_patch_in

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Macro boxes, in database units
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc in_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

proc pin_xy {pin} {
    lassign [sta::sta_to_db_pin $pin] iterm
    return [lrange [$iterm getAvgXY] 1 2]
}

proc is_macro {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    return [expr {$cell ne "" && [[[sta::sta_to_db_inst $cell] getMaster] isBlock]}]
}

# Points of an L from one point to another, at a given step. The bend is
# taken on the side whose legs cross fewer macros, vertical first on a tie,
# since the SRAM pins sit on their north and south faces. A pin on a macro's
# edge lies inside its box, so the first and last MACRO_HALO of the L are
# not counted.
proc l_points {from to step} {
    lassign $from x1 y1
    lassign $to x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set edge [expr {$::env(MACRO_HALO) * $::dbu}]
    set best {}
    foreach bend [list [list $x1 $y2] [list $x2 $y1]] {
        set points {}
        set blocked 0
        set walked 0
        foreach {a b} [list $from $bend $bend $to] {
            lassign $a ax ay
            lassign $b bx by
            set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
            for {set along 0} {$along < $leg} {incr along $step} {
                set share [expr {double($along) / $leg}]
                set point [list [expr {round($ax + $share * ($bx - $ax))}] [expr {round($ay + $share * ($by - $ay))}]]
                lappend points $point
                if {$walked + $along > $edge && $walked + $along < $length - $edge} {
                    incr blocked [in_macro {*}$point]
                }
            }
            incr walked $leg
        }
        lappend points $to
        if {$best eq "" || $blocked < $best_blocked} {
            set best $points
            set best_blocked $blocked
        }
    }
    return [list $best $best_blocked]
}

# Guides of a net changed here: its pins' box, widened by 7 um, on every
# routing layer. The global router is not run again, because its
# incremental mode finds no segment at the pins of a net that the ECO
# routed in its box (GRT-0703), and the detailed router then takes the
# direct way.
proc box_guides {net} {
    set tech [[$::block getDb] getTech]
    set margin [expr {7 * $::dbu}]
    set low_x 1e12
    set low_y 1e12
    set high_x -1e12
    set high_y -1e12
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set low_x [expr {min($low_x, $x - $margin)}]
        set low_y [expr {min($low_y, $y - $margin)}]
        set high_x [expr {max($high_x, $x + $margin)}]
        set high_y [expr {max($high_y, $y + $margin)}]
    }
    set box [odb::Rect]
    $box init [expr {int($low_x)}] [expr {int($low_y)}] [expr {int($high_x)}] [expr {int($high_y)}]
    $net clearGuides
    set layers [lmap name {met1 met2 met3 met4} {$tech findLayer $name}]
    foreach layer $layers next [lrange $layers 1 end] {
        odb::dbGuide_create $net $layer $layer $box 0
        if {$next ne ""} {
            odb::dbGuide_create $net $layer $next $box 0
        }
    }
}

# A buf_8 driving the given loads, placed at a point in database units;
# returns the new buffer's input pin
proc buffer_loads {loads x y name} {
    insert_buffer -load_pins $loads -buffer_cell sky130_fd_sc_hd__buf_8 \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -buffer_name $name -net_name ${name}_net
    set output [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
    set input [get_pins -of_objects [get_cells -of_objects $output] -filter "direction == input"]
    foreach pin [list $input $output] {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict set ::touched [$net getName] $net
    }
    return $input
}

set touched [dict create]
set index 0

# ------------------------------------------------------------------------------
# Repeater chains on setup paths
# ------------------------------------------------------------------------------

# Each round of long-wire repair buffers the route of its time, and a net
# that the router took round a crowded row carries its repeaters there and
# back. On signoff-16 the read of lb0's dout1[21] ran through 16 repeaters
# placed three times across the same 220 um above the macro, 4.2 ns for
# 631 um, and missed setup by 0.188 ns. Every chain of two or more
# single-load repeaters on a path under the setup margin, whose hops add up
# to more than twice the distance between its ends, is removed and built
# again as buf_8 cells at PATCH_REPEATER_UM steps along an L between them,
# with the first at the pin when a macro drives it.
set margin $::env(ECO_SETUP_MARGIN_NS)
set chains {}
set seen [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set pins [lmap point [get_property $path points] {get_property $point pin}]
    set chain {}
    set start ""
    foreach pin [concat $pins {{}}] {
        if {$pin ne "" && [get_property $pin direction] ne "output"} {
            continue
        }
        set repeater 0
        set loads {}
        if {$pin ne ""} {
            set cell [get_cells -quiet -of_objects $pin]
            set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
            if {$cell ne "" && ![is_macro $pin]} {
                set repeater [expr {[get_property [get_lib_cells -of_objects $cell] is_buffer] &&
                                    ![string match hold* [get_full_name $cell]] && [llength $loads] == 1}]
            }
        }
        if {$repeater && $start ne ""} {
            lappend chain $cell
            continue
        }
        if {[llength $chain] >= 2} {
            lappend chains [list $start $chain]
        }
        set chain {}
        set start [expr {[llength $loads] >= 1 ? $pin : ""}]
    }
}

foreach entry $chains {
    lassign $entry driver chain
    set names [lmap cell $chain {get_full_name $cell}]
    if {[dict exists $seen [lindex $names 0]]} {
        continue
    }
    dict set seen [lindex $names 0] 1
    set load [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $names end]/X]] -filter "direction == input"]
    set hops 0
    set last [pin_xy $driver]
    foreach name $names {
        set here [pin_xy [get_pins $name/A]]
        set hops [expr {$hops + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
        set last $here
    }
    set end [pin_xy $load]
    set hops [expr {$hops + abs([lindex $end 0] - [lindex $last 0]) + abs([lindex $end 1] - [lindex $last 1])}]
    set from [pin_xy $driver]
    set span [expr {abs([lindex $end 0] - [lindex $from 0]) + abs([lindex $end 1] - [lindex $from 1])}]
    if {$hops <= 2 * $span} {
        puts [format "eco_patch: chain of %d after %s kept, %.0f um of hops for %.0f um" \
            [llength $names] [get_full_name $driver] [expr {double($hops) / $dbu}] [expr {double($span) / $dbu}]]
        continue
    }
    set step [expr {$::env(PATCH_REPEATER_UM) * $dbu}]
    set count [expr {int(ceil(double($span) / $step))}]
    lassign [l_points $from $end [expr {$dbu}]] points blocked
    if {$blocked > 0} {
        puts "eco_patch: chain after [get_full_name $driver] kept, every L between its ends crosses a macro"
        continue
    }
    remove_buffers {*}$names

    # buffers from the load back to the driver
    set at {}
    for {set step_index [expr {$count - 1}]} {$step_index >= 1} {incr step_index -1} {
        lappend at [lindex $points [expr {int(double($step_index) / $count * ([llength $points] - 1))}]]
    }
    if {[is_macro $driver]} {
        lappend at $from
    }
    set loads [list $load]
    foreach point $at {
        set loads [list [buffer_loads $loads {*}$point eco_patch_chain_$index]]
        incr index
    }
    puts [format "eco_patch: %d repeaters after %s replaced by %d, %.0f um of hops for %.0f um" \
        [llength $names] [get_full_name $driver] [llength $at] [expr {double($hops) / $dbu}] [expr {double($span) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Macro outputs over their load
# ------------------------------------------------------------------------------

# An SRAM output cannot be sized, and a net that the ECO routed again can
# come back longer (ps dout1[4] on signoff-16: 45.5 fF against 27.6 fF for
# 60 um between its pins). Each macro output over CAP_MARGIN_PCT below its
# limit on the extraction gets a buf_8 at the pin for all its loads.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        sta::redirect_string_begin
        report_check_types -max_capacitance -net [get_nets -of_objects $pin] -digits 6 -no_line_splits
        set text [sta::redirect_string_end]
        if {![regexp {\n\s*\S+\s+([0-9.e]+)\s+([0-9.e]+)\s} $text -> limit value] ||
            $value <= $limit * (100 - $::env(CAP_MARGIN_PCT)) / 100.0} {
            continue
        }
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        lassign [pin_xy $pin] x y
        buffer_loads $loads $x $y eco_patch_output_$index
        puts [format "eco_patch: %s at %.1f fF against %.1f fF buffered at the pin" \
            [get_full_name $pin] [expr {$value * 1000}] [expr {$limit * 1000}]]
        incr index
    }
}

# ------------------------------------------------------------------------------
# Antennas at macro inputs
# ------------------------------------------------------------------------------

# A macro input's gate is small (0.06 um2 on the SRAM address pins), so a
# long met3 run to it can stay over the side-area ratio with any number of
# diodes, as ps addr1[2] did on signoff-16 with 22. Each such pin gets a
# buf_8 next to it, whose input gate is twelve times larger and whose
# output drives only the short net to the pin.
check_antennas -report_file $reports/eco_patch_in_antenna.txt
set antenna_nets {}
set report [open $reports/eco_patch_in_antenna.txt]
set net_name ""
foreach line [split [read $report] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
        set net_name $name
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> name] && $net_name ne ""} {
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [is_macro $pin] && [get_property $pin direction] eq "input" &&
            [lsearch -exact $antenna_nets $name] < 0} {
            lappend antenna_nets $name
        }
    }
}
close $report
foreach name $antenna_nets {
    set pin [get_pins $name]
    lassign [pin_xy $pin] x y
    buffer_loads [list $pin] $x $y eco_patch_antenna_$index
    puts "eco_patch: $name buffered at the pin for its antenna ratio"
    incr index
}

# ------------------------------------------------------------------------------
# Slew over the limit
# ------------------------------------------------------------------------------

# A net with a pin over the limit less PATCH_SLEW_GUARD_PCT gets a buf_8
# next to its driver for all its loads. The ECO has already sized what it
# could (signoff-16: a32oi_4, the largest of its family, at 0.769 ns on
# 212 um of wire).
set slew_limit [sta::max_slew_check_limit]
set_max_transition [expr {$slew_limit * (100 - $::env(PATCH_SLEW_GUARD_PCT)) / 100.0}] [current_design]
report_check_types -max_slew -violators -no_line_splits -digits 4 > $reports/eco_patch_in_slew.txt
set_max_transition $slew_limit [current_design]
set slow_nets [dict create]
set report [open $reports/eco_patch_in_slew.txt]
foreach line [split [read $report] \n] {
    if {[regexp {^\s*(\S+)\s+[0-9.e-]+\s+([0-9.e-]+)\s+\S+\s+\(VIOLATED\)} $line -> name value]} {
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -of_objects $pin]
            dict set slow_nets [get_full_name $net] $net
        }
    }
}
close $report
dict for {name net} $slow_nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [is_macro $driver] ||
        [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL" || [[sta::sta_to_db_net $net] isDoNotTouch]} {
        puts "eco_patch: $name over the slew target left, no single cell driving it"
        continue
    }
    lassign [pin_xy $driver] x y
    buffer_loads [get_pins -of_objects $net -filter "direction == input"] $x $y eco_patch_slew_$index
    puts "eco_patch: $name driven by [get_property [get_cells -of_objects $driver] ref_name] buffered at its driver"
    incr index
}

# ------------------------------------------------------------------------------
# Placement of the changes
# ------------------------------------------------------------------------------

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend moved $inst
    }
}
puts "eco_patch: [llength $moved] new or resized cells"
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}

# Only the given cells move.
proc legalize {free} {
    set names [dict create]
    foreach inst $free {
        dict set names [$inst getName] 1
    }
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# met1 and met2 shapes of a net that reach beyond the access reach of all
# its pins, as pairs of the length outside in database units and the
# shape's box, sampled every 0.25 um along each shape
proc lower_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $::access}] [expr {[$box yMin] - $::access}] \
                            [expr {[$box xMax] + $::access}] [expr {[$box yMax] + $::access}]]
    }
    set step [expr {$::dbu / 4}]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set shapes {}
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia] || [[$shape getTechLayer] getName] ni {met1 met2}} {
                continue
            }
            set horizontal [expr {[$shape getDX] > [$shape getDY]}]
            set length [expr {max([$shape getDX], [$shape getDY])}]
            set outside 0
            for {set along 0} {$along < $length} {incr along $step} {
                set x [expr {$horizontal ? [$shape xMin] + $along : ([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {$horizontal ? ([$shape yMin] + [$shape yMax]) / 2 : [$shape yMin] + $along}]
                set near 0
                foreach box $boxes {
                    lassign $box x1 y1 x2 y2
                    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                        set near 1
                        break
                    }
                }
                if {!$near} {
                    incr outside $step
                }
            }
            if {$outside > 0} {
                lappend shapes [list $outside [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            }
        }
    }
    return $shapes
}

# Signal nets with met3 or met4 wire inside any of the given boxes
proc upper_signal_nets {boxes} {
    set found [dict create]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        $paths begin [$net getWire]
        set hit 0
        while {!$hit && [$paths getNextPath $path]} {
            while {!$hit && [$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia] || [[$shape getTechLayer] getName] ni {met3 met4}} {
                    continue
                }
                foreach box $boxes {
                    lassign $box x1 y1 x2 y2
                    if {[$shape xMax] >= $x1 && [$shape xMin] <= $x2 && [$shape yMax] >= $y1 && [$shape yMin] <= $y2} {
                        set hit 1
                        break
                    }
                }
            }
        }
        if {$hit} {
            dict set found [$net getName] $net
        }
    }
    return $found
}

proc clock_guides {net} {
    set pin_margin [expr {3 * $::dbu}]
    set box_margin [expr {7 * $::dbu}]
    $net clearGuides
    set low_x 1e12
    set low_y 1e12
    set high_x -1e12
    set high_y -1e12
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set low_x [expr {min($low_x, [$box xMin] - $box_margin)}]
        set low_y [expr {min($low_y, [$box yMin] - $box_margin)}]
        set high_x [expr {max($high_x, [$box xMax] + $box_margin)}]
        set high_y [expr {max($high_y, [$box yMax] + $box_margin)}]
        set access_box [odb::Rect]
        $access_box init [expr {[$box xMin] - $pin_margin}] [expr {[$box yMin] - $pin_margin}] \
                         [expr {[$box xMax] + $pin_margin}] [expr {[$box yMax] + $pin_margin}]
        foreach {layer next} {met1 met2 met2 met3} {
            odb::dbGuide_create $net [$::tech findLayer $layer] [$::tech findLayer $layer] $access_box 0
            odb::dbGuide_create $net [$::tech findLayer $layer] [$::tech findLayer $next] $access_box 0
        }
    }
    set span [odb::Rect]
    $span init [expr {int($low_x)}] [expr {int($low_y)}] [expr {int($high_x)}] [expr {int($high_y)}]
    foreach {layer next} {met3 met4 met4 met4} {
        odb::dbGuide_create $net [$::tech findLayer $layer] [$::tech findLayer $layer] $span 0
        odb::dbGuide_create $net [$::tech findLayer $layer] [$::tech findLayer $next] $span 0
    }
}

proc route_again {nets} {
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[dict exists $::branch_names $name]} {
            clock_guides $net
        } else {
            box_guides $net
        }
    }
    puts "eco_patch: [dict size $nets] nets routed again in their pins' box"
}

# ------------------------------------------------------------------------------
# Detailed route and antennas
# ------------------------------------------------------------------------------

set branch_names [dict create]
foreach net [clock_branch_nets] {
    dict set branch_names [$net getName] 1
}
legalize $moved
route_again $touched
detailed_route \
    -output_drc $reports/eco_patch_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# ------------------------------------------------------------------------------
# Clock branch nets on met3 and met4
# ------------------------------------------------------------------------------

# The detailed routes of the route stage and the ECO rip up a clock branch
# net in a violation and route it again on any layer, which left 50 of them
# with 680 um of met1 and met2 away from their pins on signoff-16. Each
# branch net with met1 or met2 wire more than PATCH_ACCESS_UM from every
# one of its pins is routed again with met1 and met2 guides only within
# 3 um of its pins, and met3 and met4 guides over its pins' box. The router
# can rip up a neighbouring branch net on the way, so the search is repeated
# for up to three routes.
#
# A net that comes back on met1 or met2 finds signal wire on every met3 and
# met4 track around that stretch (18 um of met1 between two met4 straps
# beside the loop on signoff-18). From the second route on, the signal nets
# with met3 or met4 wire within PATCH_CLEAR_UM of such a stretch are routed
# again with it, in their pins' box.
set clear [expr {$::env(PATCH_CLEAR_UM) * $dbu}]
for {set round 1} {$round <= 4} {incr round} {
    set lower {}
    set length 0
    set windows {}
    foreach net [clock_branch_nets] {
        set shapes [lower_shapes $net]
        if {[llength $shapes] == 0} {
            continue
        }
        lappend lower $net
        foreach entry $shapes {
            lassign $entry outside box
            incr length $outside
            lassign $box x1 y1 x2 y2
            lappend windows [list [expr {$x1 - $clear}] [expr {$y1 - $clear}] [expr {$x2 + $clear}] [expr {$y2 + $clear}]]
        }
    }
    puts [format "eco_patch: %d clock branch nets with %.2f um of met1 and met2 away from their pins" \
        [llength $lower] [expr {double($length) / $dbu}]]
    if {[llength $lower] == 0 || $round == 4} {
        break
    }
    set again [dict create]
    if {$round > 1} {
        set again [upper_signal_nets $windows]
        puts "eco_patch: [dict size $again] signal nets on met3 and met4 beside them routed again"
    }
    foreach net $lower {
        dict set again [$net getName] $net
    }
    route_again $again
    detailed_route \
        -output_drc $reports/eco_patch_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
}

# A new net can be long enough for an antenna at a small gate (buf_2 at
# the end of 212 um of met2 on the first trial of this stage). Each gate
# that is still over a ratio gets a diode next to it, and its net is routed
# again.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
for {set round 1} {$round <= 2} {incr round} {
    if {![check_antennas -report_file $reports/eco_patch_antenna_$round.txt]} {
        break
    }
    set repaired [dict create]
    set diodes {}
    set report [open $reports/eco_patch_antenna_$round.txt]
    set net ""
    foreach line [split [read $report] \n] {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            set net [$block findNet $name]
        } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> name] && $net ne "" && $net ne "NULL"} {
            lassign [sta::sta_to_db_pin [get_pins $name]] iterm
            lassign [$iterm getAvgXY] found x y
            set diode [odb::dbInst_create $block $diode_master eco_patch_diode_$index]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
            lappend diodes $diode
            dict set repaired [$net getName] $net
            puts "eco_patch: diode at $name"
            incr index
        }
    }
    close $report
    legalize $diodes
    route_again $repaired
    detailed_route \
        -output_drc $reports/eco_patch_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
}
check_antennas -report_file $reports/eco_patch_antenna.txt

save_stage eco_patch

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

extract_corners eco_patch
stage_figures eco_patch
report_check_types -max_slew -max_capacitance -violators -no_line_splits > $reports/eco_patch_electrical.txt
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 10 > $reports/eco_patch_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -format end -group_path_count 10 > $reports/eco_patch_hold_$corner.txt
}
