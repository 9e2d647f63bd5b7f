# ------------------------------------------------------------------------------
# eco.tcl    timing ECO on the routed pvce database
# ------------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/figures.tcl

set reports $build/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Routed database
# ------------------------------------------------------------------------------

# The stage runs twice. The first pass reads the routed database, and the
# second reads the first pass's result and its extraction, which catches
# the loads of new wires and the diodes that the first pass added after
# its timing repair (setup -1.071 ns at ss on eco-2 from these).
set input   $::env(ECO_INPUT)
set output  $::env(ECO_OUTPUT)
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 0}]

# A detailed route can stop on a pin without an access point (DRT-1231) on
# a net that the ECO did not touch, as on route-4. The pass then runs again
# in a new session (ECO_ATTEMPT above 0) from the database written before
# that route, with the wires of the named pins' nets destroyed, because
# routing again in the stopped session left 5,162 violations. The pins are
# read from the stage's log, since tee and log_begin miss error messages.
set earlier {}
set latest {}
if {$attempt > 0} {
    set log [open $::env(ECO_LOG)]
    foreach line [split [read $log] \n] {
        if {[regexp "^$output: attempt " $line]} {
            lappend earlier {*}$latest
            set latest {}
        } elseif {[regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
            lappend latest $pin
        }
    }
    close $log
    if {$latest eq ""} {
        error "$output: no DRT-1231 pin in $::env(ECO_LOG)"
    }
    # A pin named again after its net was rerouted ends the pass.
    foreach pin $latest {
        if {$pin in $earlier} {
            error "$output: DRT-1231 again on $pin after its net was routed again"
        }
    }
}

unset ::sdc_scan_free
set ::clock_tree_built 1
set resume_step 0
if {$attempt == 0} {
    file delete {*}[glob -nocomplain $build/${output}_droute_*.odb]
    set checkpoint $build/$input.odb
} else {
    set checkpoint [lindex [lsort -dictionary [glob -nocomplain $build/${output}_droute_*.odb]] end]
    if {![regexp {_droute_(\d+)\.odb$} $checkpoint -> resume_step]} {
        error "$output: no database from before a detailed route"
    }
}
load_stage $checkpoint
puts "$output: attempt $attempt from $checkpoint"
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock met3-$::env(MAX_SIGNAL_LAYER)
set block [ord::get_db_block]

# Odb keeps the backslashes of instance names, as the log prints them.
set rerouted [dict create]
foreach pin [concat $earlier $latest] {
    set slash [string last / $pin]
    set term NULL
    if {$slash < 0} {
        set term [$block findBTerm $pin]
    } else {
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
            set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        }
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "$output: DRT-1231 pin $pin has no net in $checkpoint"
    }
    dict set rerouted [[$term getNet] getName] [$term getNet]
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "$output: $name routed again after DRT-1231"
}

# ------------------------------------------------------------------------------
# Routed paths
# ------------------------------------------------------------------------------

# Shortest path on a net's routed wire from the point nearest one pin to the
# point nearest another, as a list of x y points in database units
proc routed_path {net from to} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set points [dict create]
    set segments {}
    set last {}
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set last {}
        } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            dict set points $point 1
            if {$last ne "" && $last ne $point} {
                lappend segments [list $last $point]
            }
            set last $point
        }
    }

    # The router writes each piece of wire as a path of its own, and a
    # branch or a via can meet a wire between its end points, so every
    # segment is broken at the points that lie on it.
    set links [dict create]
    foreach segment $segments {
        lassign $segment first second
        lassign $first x1 y1
        lassign $second x2 y2
        set stops {}
        dict for {point unused} $points {
            lassign $point x y
            if {($x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)) ||
                ($y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2))} {
                lappend stops [list [expr {abs($x - $x1) + abs($y - $y1)}] $point]
            }
        }
        set stops [lsort -integer -index 0 $stops]
        foreach near [lrange $stops 0 end-1] far [lrange $stops 1 end] {
            set a [lindex $near 1]
            set b [lindex $far 1]
            dict lappend links $a $b
            dict lappend links $b $a
        }
    }

    # Pieces also meet through pin shapes and line ends, which the wire does
    # not hold, so points within 3 um of each other are joined as well.
    set nodes [dict keys $points]
    set reach [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach first $nodes {
        lassign $first x1 y1
        foreach second $nodes {
            lassign $second x2 y2
            if {$first ne $second && abs($x1 - $x2) + abs($y1 - $y2) <= $reach} {
                dict lappend links $first $second
            }
        }
    }

    # nearest points of the wire to both pins
    set ends {}
    foreach pin [list $from $to] {
        set best {}
        dict for {point next} $links {
            set gap [expr {abs([lindex $point 0] - [lindex $pin 0]) + abs([lindex $point 1] - [lindex $pin 1])}]
            if {$best eq "" || $gap < $closest} {
                set best $point
                set closest $gap
            }
        }
        lappend ends $best
    }
    lassign $ends start goal
    if {$start eq ""} {
        return {}
    }

    set distance [dict create $start 0]
    set previous [dict create]
    set open [list $start]
    while {[llength $open] > 0} {
        set node [lindex $open 0]
        foreach other $open {
            if {[dict get $distance $other] < [dict get $distance $node]} {
                set node $other
            }
        }
        if {$node eq $goal} {
            break
        }
        set open [lsearch -all -inline -not -exact $open $node]
        foreach next [dict get $links $node] {
            set length [expr {[dict get $distance $node] + abs([lindex $next 0] - [lindex $node 0]) +
                              abs([lindex $next 1] - [lindex $node 1])}]
            if {![dict exists $distance $next]} {
                lappend open $next
            } elseif {$length >= [dict get $distance $next]} {
                continue
            }
            dict set distance $next $length
            dict set previous $next $node
        }
    }
    if {![dict exists $distance $goal]} {
        return {}
    }
    set path [list $goal]
    while {[dict exists $previous [lindex $path 0]]} {
        set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
    }
    return $path
}

# Point at a given length along a path
proc path_point {path length} {
    set walked 0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set step [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        if {$walked + $step >= $length} {
            set share [expr {$step > 0 ? double($length - $walked) / $step : 0.0}]
            return [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
                         [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
        }
        set walked [expr {$walked + $step}]
    }
    return [lindex $path end]
}

# Length along a path to its point nearest a given point
proc path_position {path point} {
    lassign $point px py
    set walked 0
    set best 0
    set closest -1
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        lassign $from x1 y1
        lassign $to x2 y2
        set x [expr {min(max($px, min($x1, $x2)), max($x1, $x2))}]
        set y [expr {min(max($py, min($y1, $y2)), max($y1, $y2))}]
        set gap [expr {abs($px - $x) + abs($py - $y)}]
        if {$closest < 0 || $gap < $closest} {
            set closest $gap
            set best [expr {$walked + abs($x - $x1) + abs($y - $y1)}]
        }
        set walked [expr {$walked + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    return $best
}

proc path_length {path} {
    set length 0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return $length
}

proc pin_location {pin} {
    lassign [sta::sta_to_db_pin $pin] iterm bterm
    if {$iterm ne "NULL" && $iterm ne ""} {
        return [lrange [$iterm getAvgXY] 1 2]
    }
    set box [$bterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# Box of a net's pins, as x and y of its lower left and upper right corners
proc pin_box {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

proc half_perimeter {net} {
    lassign [pin_box $net] x1 y1 x2 y2
    return [expr {$x2 - $x1 + $y2 - $y1}]
}

# The scan flops are on the list only for synthesis, so a cell that is on
# it may still be sized within its own family.
proc dont_use {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Drawn length of a wire, without the line ends
proc wire_length {wire} {
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set length 0
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                set length [expr {$length + abs([$shape getDX] - [$shape getDY])}]
            }
        }
    }
    return $length
}

proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Sizes the driver of each net within its family to the smallest drive
# whose pins meet the target, and returns the number of drivers sized
proc size_drivers {nets target} {
    global output
    set sized 0
    foreach net $nets {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || ![regexp {^(.*)_(\d+)$} $master -> family drive]} {
            continue
        }
        set restricted [dont_use $master]
        set sizes [dict create]
        foreach lib_cell [get_lib_cells */${family}_*] {
            set name [get_name $lib_cell]
            if {[regexp {_(\d+)$} $name -> size] && $name eq "${family}_$size" && $size > $drive &&
                (![dont_use $name] || $restricted)} {
                dict set sizes $size $name
            }
        }
        set before [net_slew $net]
        foreach size [lsort -integer [dict keys $sizes]] {
            replace_cell $cell [dict get $sizes $size]
            if {[net_slew $net] <= $target} {
                break
            }
        }
        if {[get_property $cell ref_name] ne $master} {
            incr sized
            puts [format "%s: %s driver %s sized to %s, worst pin %.3f to %.3f ns" \
                $output [get_full_name $net] $master [get_property $cell ref_name] $before [net_slew $net]]
        }
    }
    return $sized
}

# A detoured net's guides are replaced by its pins' box, widened by 7 um,
# on every routing layer, so that the detailed router takes the direct way
# through the crowded region that the global router went round. The guides
# that join its pins stay.
proc box_guides {net} {
    set block [ord::get_db_block]
    set tech [[$block getDb] getTech]
    set margin [expr {7 * [$block getDbUnitsPerMicron]}]
    lassign [pin_box $net] x1 y1 x2 y2
    set box [odb::Rect]
    $box init [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
    set terms {}
    foreach guide [$net getGuides] {
        if {[$guide isConnectedToTerm]} {
            lappend terms [list [$guide getLayer] [$guide getViaLayer] [$guide getBox]]
        }
    }
    $net clearGuides
    foreach term $terms {
        lassign $term layer via_layer area
        set kept [odb::dbGuide_create $net $layer $via_layer $area 0]
        $kept setIsConnectedToTerm 1
    }
    set layers [lmap name {met1 met2 met3 met4} {$tech findLayer $name}]
    foreach layer $layers next [lrange $layers 1 end] {
        odb::dbGuide_create $net $layer $layer $box 0
        if {$next ne ""} {
            odb::dbGuide_create $net $layer $next $box 0
        }
    }
}

# ------------------------------------------------------------------------------
# Repairs
# ------------------------------------------------------------------------------

if {$attempt == 0} {
    # The repairs see the functional mode as sign-off does, with scan_en and
    # scan_mode held at 0. The parasitics are those that the previous stage
    # extracted with the sign-off's rules (max RC at the slow corner, min at
    # the fast one), whose slack matched the sign-off's within 10 ps on
    # route-1. An extraction in this session would turn the router's patches
    # into wires that detailed_route then rejects as non-orthogonal (DRT-1010).
    foreach corner {slow fast} {
        read_spef -corner $corner $build/${input}_$corner.spef
    }
    stage_figures ${output}_in

    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # The router must track the edits from the start, or the first cell swap
    # crashes in its callback. Setup is repaired by sizing and pin swaps only,
    # since a buffering move asks the router for trees that a routed database
    # does not give (RSZ-0074).
    global_route -start_incremental

    # Leaves that the routed tree clocks early get a delay cell after them,
    # from this pass's extraction. The tree stage balances on the global
    # route, and detailed routing then added 0.29 ns to core_clk's latest
    # sink only (route-8: 2.60 to 3.38 ns, skew 0.78 ns).
    source [file dirname [info script]]/clock_tree.tcl
    source [file dirname [info script]]/hold.tcl
    tree_report ${output}_in
    foreach clock {core_clk media_clk host_clk} {
        tree_delay_leaves $clock $::env(ECO_CLOCK_SKEW_NS) $::env(ECO_CLOCK_GUARD_NS) $::env(ECO_CLOCK_SLEW_NS) \
            $::env(ECO_CLOCK_EARLY)
    }
    tree_report ${output}_delayed

    # Repeaters on the routed path
    # repair_design finds the pins over its targets on the extraction, but
    # buffers a net only where its Steiner tree, priced with the estimate's
    # wire RC, is too long. The router takes long nets around the macros at
    # about twice their half perimeter, so on signoff-9 44 of the 46 nets
    # left over a limit kept their route-9 wire through both passes, 32 of
    # them with only a larger driver. Every signal net with a pin over the
    # slew or capacitance target and at least half of MAX_WIRE_UM of routed
    # path is therefore cut first, by buf_8 cells placed on its own routed
    # path, into pieces no longer than MAX_WIRE_UM. A shorter net is left to
    # repair_design's sizing unless a macro drives it. On signoff-10's first
    # pass, sizing alone left no pre-existing net under 300 um over the
    # limit but a few weak gates. On signoff-11, 363 of the 895 cut buffers
    # went on such nets, and the ECO route started from 49,464 violations
    # against 24,564 without the cut.
    set slew_limit [sta::max_slew_check_limit]
    set_max_transition [expr {$slew_limit * (100 - $::env(SLEW_MARGIN_PCT)) / 100.0}] [current_design]
    set checks $reports/${output}_in_slew_target.txt
    report_check_types -max_slew -violators -no_line_splits -digits 4 > $checks
    set_max_transition $slew_limit [current_design]
    set over [dict create]
    set report [open $checks]
    foreach line [split [read $report] \n] {
        if {[regexp {^\s*(\S+)\s+([0-9.e-]+)\s+([0-9.e-]+)\s+\S+\s+\(VIOLATED\)} $line -> pin limit value]} {
            dict set over $pin [expr {$value / $limit}]
        }
    }
    close $report

    # The kit's cells reach their capacitance limits only far beyond the slew
    # target, so the load is checked on the macro outputs only, whose drive
    # is fixed.
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
                continue
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            sta::redirect_string_begin
            report_check_types -max_capacitance -net [get_nets -of_objects $pin] -digits 6 -no_line_splits
            set text [sta::redirect_string_end]
            if {[regexp {\n\s*\S+\s+([0-9.e]+)\s+([0-9.e]+)\s} $text -> limit value]} {
                set ratio [expr {$value / ($limit * (100 - $::env(CAP_MARGIN_PCT)) / 100.0)}]
                if {$ratio > 1.0} {
                    dict set over [get_full_name $pin] $ratio
                }
            }
        }
    }

    # pins over a target, by net
    set cut_net [dict create]
    set cut_ratio [dict create]
    set cut_pins [dict create]
    dict for {name ratio} $over {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ne "SIGNAL" || [$db_net getWire] eq "NULL" || [$db_net isDoNotTouch]} {
            continue
        }
        set key [get_full_name $net]
        dict set cut_net $key $net
        dict set cut_ratio $key [expr {max($ratio, [dict exists $cut_ratio $key] ? [dict get $cut_ratio $key] : 0)}]
        dict lappend cut_pins $key [get_full_name $pin]
    }

    # A driver over its target hands on all its loads, and otherwise only
    # the loads over it. The buffers go at equal steps along the path to the
    # farthest of these loads, in at least two pieces and at least as many
    # as the worst pin's ratio to its target. Each buffer takes the loads
    # that lie beyond it along the path and ahead of the next one.
    # signoff-14 gave every load to the farthest buffer, whose net then ran
    # back past the others: 1,690 um of wire and seven pins at up to 1.13 ns.
    set dbu [$block getDbUnitsPerMicron]
    set index 0
    set short 0
    set uncut {}
    set detoured [dict create]
    dict for {key net} $cut_net {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            puts "$output: $key not cut, no single driving pin"
            continue
        }
        if {[get_full_name $driver] in [dict get $cut_pins $key]} {
            set loads [get_pins -of_objects $net -filter "direction == input"]
        } else {
            set loads [get_pins [dict get $cut_pins $key]]
        }
        set from [pin_location $driver]
        set farthest -1
        foreach load $loads {
            lassign [pin_location $load] x y
            set gap [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
            if {$gap > $farthest} {
                set farthest $gap
                set to [list $x $y]
            }
        }
        set path [routed_path [sta::sta_to_db_net $net] $from $to]
        if {$path eq ""} {
            puts "$output: $key not cut, no routed path between its pins"
            lappend uncut $key
            continue
        }
        set length [path_length $path]
        if {$length < $::env(MAX_WIRE_UM) * $dbu / 2 &&
            ![[[sta::sta_to_db_inst [get_cells -of_objects $driver]] getMaster] isBlock]} {
            incr short
            lappend uncut $key
            set db_net [sta::sta_to_db_net $net]
            set wire [expr {[wire_length [$db_net getWire]] / double($dbu)}]
            set span [expr {[half_perimeter $db_net] / double($dbu)}]
            if {$wire > 2 * $span + $::env(MAX_WIRE_UM) / 2} {
                dict set detoured $key $db_net
                puts [format "%s: %s detoured, %.0f um of wire for a half perimeter of %.0f um" \
                    $output $key $wire $span]
            }
            continue
        }
        set count [expr {max(2, int(ceil(double($length) / ($::env(MAX_WIRE_UM) * $dbu))),
                             int(ceil([dict get $cut_ratio $key])))}]
        set ahead {}
        foreach load $loads {
            lappend ahead [list [path_position $path [pin_location $load]] $load]
        }
        set carried {}
        for {set step [expr {$count - 1}]} {$step >= 1} {incr step -1} {
            set at [expr {$length * $step / double($count)}]
            set pins $carried
            set rest {}
            foreach entry $ahead {
                if {[lindex $entry 0] >= $at} {
                    lappend pins [lindex $entry 1]
                } else {
                    lappend rest $entry
                }
            }
            set ahead $rest
            lassign [path_point $path $at] x y
            insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__buf_8 \
                -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                -buffer_name ${output}_cut_$index -net_name ${output}_cut_net_$index
            set buffer [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
            set carried [get_pins -of_objects [get_cells -of_objects $buffer] -filter "direction == input"]
            incr index
        }
        puts [format "%s: %s cut by %d buffers on %.0f um of routed wire, worst pin at %.2f of its target" \
            $output $key [expr {$count - 1}] [expr {double($length) / $dbu}] [dict get $cut_ratio $key]]
    }
    puts "$output: $index buffers on routed paths of [expr {[dict size $cut_net] - $short}] nets, $short shorter nets left to sizing"

    # Sizing on the extracted wire
    # repair_design drops the extracted wire of a net whose driver it resizes
    # and judges the net on the estimate from then on (EST-0027), and it
    # leaves the scan flops alone, which synthesis may not use. On
    # signoff-13 it left an inv_12 whose far pin read 2.72 ns and an
    # sdfxtp_1 at 0.81 ns. The drivers of the nets left to sizing are
    # therefore sized here first, within their family, to the smallest drive
    # whose pins meet the target on the extraction, which the timer keeps
    # across replace_cell.
    set target [expr {$slew_limit * (100 - $::env(SLEW_MARGIN_PCT)) / 100.0}]
    set sized [size_drivers [lmap key $uncut {dict get $cut_net $key}] $target]
    puts "$output: $sized drivers sized on the extraction"

    # A cut net keeps its whole extracted wire in the timer, so repair_design
    # still sizes its driver. The weak gates among them need it, which eco-11
    # held out of the repair and left over the limit (a221oi_1 and nor4_1 on
    # 20 to 30 um of wire).

    # Extracted wires load some drivers far more than the placement estimate
    # did (1,467 pins over the slew limit on route-2), so slew and load are
    # repaired first.
    #
    # Buffers of drive 1 and 2 are kept out of it. It prices a new net on
    # the estimate alone, and on signoff-13 its buf_1 and clkbuf_1 on 140 to
    # 300 um of wire read 0.75 to 1.41 ns once routed.
    set weak {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
    set_dont_use $weak
    repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
    unset_dont_use $weak
    repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN_NS) \
        -skip_buffer_removal -skip_buffering -skip_gate_cloning
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS) -max_buffer_percent 2

    # Shift mode times the functional outputs against the mean clock arrival, so
    # an output register whose clock comes early misses its hold there and not
    # in func. Its constraints are read over the functional ones for a hold pass,
    # and the functional ones are read again after it.
    read_sdc $::env(SHIFT_SDC)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS) -max_buffer_percent 2
    read_sdc $::env(FLOW_SDC)

    # A resized load drops the extracted wire of the net that drives it as
    # well, so a weak driver can be left over the limit unseen (signoff-13:
    # o21ai_0 at 0.786 ns on 20 um of wire, once repair_timing had sized its
    # load up). The extraction is read again, and each net over the target
    # whose cells all predate the pass is sized once more. A net with a new
    # cell on it is left alone, because the old extraction does not match it.
    #
    # A net with a resized cell is routed again, and its new wire can be
    # longer than the extracted one, so it is held to a lower target
    # (ECO_REROUTE_MARGIN_PCT below the limit). On signoff-14 the nor3_1 on
    # _11924_ read 0.59 ns once its load was sized to a2111oi_4, and 0.76 ns
    # after the net was routed again on 24.6 um of wire instead of 5.7 um.
    #
    # The nets and pins that the pass removed or moved are named in the
    # extraction, and each would raise a warning.
    foreach id {1648 1650 1651} {
        suppress_message STA $id
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $build/${input}_$corner.spef
    }
    foreach id {1648 1650 1651} {
        unsuppress_message STA $id
    }
    set reroute_target [expr {$slew_limit * (100 - $::env(ECO_REROUTE_MARGIN_PCT)) / 100.0}]
    set_max_transition $reroute_target [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -no_line_splits -digits 4
    set text [sta::redirect_string_end]
    set_max_transition $slew_limit [current_design]
    set again [dict create]
    set rerouted [dict create]
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+[0-9.e-]+\s+([0-9.e-]+)\s+\S+\s+\(VIOLATED\)} $line -> name value]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch] || [dict exists $cut_net [get_full_name $net]]} {
            continue
        }
        set old 1
        set resized 0
        foreach iterm [$db_net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $masters [$inst getName]]} {
                set old 0
            } elseif {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
                set resized 1
            }
        }
        if {$old && $resized} {
            dict set rerouted [get_full_name $net] $net
        } elseif {$old && $value > $target} {
            dict set again [get_full_name $net] $net
        }
    }
    puts "$output: [dict size $again] nets of old cells over the target on the extraction read again"
    puts "$output: [size_drivers [dict values $again] $target] more drivers sized"
    puts "$output: [dict size $rerouted] nets of old cells with a resized cell over [format %.3f $reroute_target] ns"
    puts "$output: [size_drivers [dict values $rerouted] $reroute_target] of their drivers sized"

    # Only the new and resized cells move.
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend moved $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
    puts "$output: [llength $moved] new or resized cells"

    # The wires of every net on a new or resized cell are routed again.
    set touched [dict create]
    dict for {key net} $detoured {
        dict set touched [$net getName] $net
    }
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "$output: [dict size $touched] nets routed again"

    # The clock branch nets that kept their wires are held through the
    # incremental global route. It destroys the wire of every net on a cell
    # that was swapped, even if the cell was swapped back, and routes the
    # net again without the clock layers. The delay cell trials swap cells
    # in this way (eco-8 moved two unchanged branch nets onto met1 and met2,
    # 374 um).
    set held [hold_nets [routed_branch_nets]]
    global_route -end_incremental
    release_nets $held
    puts "$output: [llength $held] clock branch nets held in the global route"

    # After a large change every other signal net is routed again from its
    # guides. Among the old wires the ECO's detailed route of signoff-11's
    # first pass (2,038 new or resized cells) started from 49,464 violations
    # and took over 4 h to come down to 70, on about one of its eleven
    # threads from the tenth iteration on. Routed from its guides, the same
    # design comes to no violation in ten iterations (route-11). A smaller
    # change keeps the wires that this pass was repaired on, as signoff-9's
    # second pass did with 132 cells in 2,693 s.
    #
    # Those guides come from a full global route with the branch nets held,
    # not from the incremental one. With the incremental route's guides,
    # signoff-12's first pass still had 34,271 violations after two
    # iterations, 7,262 of its 19,121 markers in the slot logic north of the
    # ps macro; with a full global route of the same database, 13,220, and
    # 1,370 there, as on the route stage (15,441 and 1,492). The route may
    # end with some overflow, which the detailed router then clears.
    set kept [dict create]
    foreach entry $held {
        dict set kept [[lindex $entry 0] getName] 1
    }
    set fresh 0
    if {[llength $moved] > $::env(ECO_FRESH_ROUTE_CELLS)} {
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} &&
                ![dict exists $kept [$net getName]] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr fresh
            }
        }
        set held [hold_nets [lmap entry $held {lindex $entry 0}]]
        global_route -congestion_iterations 50 -allow_congestion -verbose \
            -congestion_report_file $reports/${output}_grt_congestion.rpt
        release_nets $held
        puts "$output: full global route with [llength $held] clock branch nets held"
    }
    puts "$output: $fresh more nets routed again from their guides"

    dict for {key net} $detoured {
        box_guides $net
    }
    puts "$output: [dict size $detoured] detoured nets routed in their pins' box"
}

# ------------------------------------------------------------------------------
# Detailed route and antenna rounds
# ------------------------------------------------------------------------------

# Each detailed route starts from a database written just before it, whose
# name holds the route's step (0 for the ECO route, 1 and 2 for the antenna
# rounds). A resumed session reads the last of them.
# An antenna repair routes its nets again in the session's global router,
# which marks every guide of those nets congested while the full global
# route above still holds overflow, and detailed_route then stops with
# DRT-0352 (signoff-13's first pass: 5,992 guides of the 380 nets of its
# first antenna round, none before it). The full route's own guides carry
# no mark at 55 overflows, and the detailed router brought them to no
# violation, so the marks are taken off and the diodes' nets are routed.
proc clear_congested_guides {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set guides {}
        set congested 0
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                [$guide isJumper] [$guide isConnectedToTerm]]
            if {[$guide isCongested]} {
                set congested 1
            }
        }
        if {!$congested} {
            continue
        }
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via_layer box jumper term
            set kept [odb::dbGuide_create $net $layer $via_layer $box 0]
            $kept setIsJumper $jumper
            $kept setIsConnectedToTerm $term
        }
        incr count
    }
    return $count
}

proc eco_route {step} {
    global build output reports
    puts "$output: congestion marks taken off the guides of [clear_congested_guides] nets"
    write_db $build/${output}_droute_$step.odb
    detailed_route \
        -output_drc $reports/${output}_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
}

if {$resume_step == 0} {
    eco_route 0
}

# Antennas are checked on the detailed wires, and each round of diodes is
# routed again. A resumed round already holds its diodes.
for {set round 1} {$round <= 2} {incr round} {
    if {$round < $resume_step} {
        continue
    }
    if {$round > $resume_step} {
        if {![check_antennas]} {
            break
        }
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
    }
    eco_route $round
}
check_antennas -report_file $reports/${output}_antenna.txt

save_stage $output

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

extract_corners $output
stage_figures $output
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 10 > $reports/${output}_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -format end -group_path_count 10 > $reports/${output}_hold_$corner.txt
}
