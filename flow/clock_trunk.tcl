# ------------------------------------------------------------------------------
# clock_trunk.tcl    hand-built clock trunks down to tap buffers
# ------------------------------------------------------------------------------

# A trunk runs from the clock pin down its channel to a root buffer, which
# feeds a binary tree of buffers built by splitting the tap regions in half,
# longer side first. The taps sit at the centres of their sinks, and the tree
# builder then grows only the local trees below them.

set trunk_buffer   sky130_fd_sc_hd__clkbuf_16
set trunk_reach_um 1500
set trunk_keepout  12

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

# Macro outlines with a keep-out, and the core's L, in microns
proc trunk_obstacles {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list \
                [expr {[$box xMin] / double($dbu) - $::trunk_keepout}] \
                [expr {[$box yMin] / double($dbu) - $::trunk_keepout}] \
                [expr {[$box xMax] / double($dbu) + $::trunk_keepout}] \
                [expr {[$box yMax] / double($dbu) + $::trunk_keepout}]]
        }
    }
    return $boxes
}

# The nearest point to (x, y) that lies in the core and on no macro
proc trunk_free_point {x y} {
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
    foreach box $::trunk_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

proc trunk_place {name x y input} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [trunk_free_point $x $y] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return [list $output $x $y]
}

# A wire from (x0, y0) to (x1, y1), vertical leg first, with a repeater at
# every reach; returns the net that arrives.
proc trunk_wire {name net x0 y0 x1 y1} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set repeaters [expr {int(ceil($length / double($::trunk_reach_um))) - 1}]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set along [expr {$length * $index / double($repeaters + 1)}]
        set rise [expr {abs($y1 - $y0)}]
        if {$along <= $rise} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
            set y $y1
        }
        lassign [trunk_place ${name}_repeater_$index $x $y $net] net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Cuts a group of sinks across the longer side of its spread, in proportion
# to the count of groups that each part must give, down to single groups.
proc trunk_bisect {points group count} {
    if {$count <= 1 || [llength $group] < 2} {
        return [list $group]
    }
    set xs [lmap index $group {lindex $points $index 0}]
    set ys [lmap index $group {lindex $points $index 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -real -command [list apply {{points axis a b} {
        expr {[lindex $points $a $axis] < [lindex $points $b $axis] ? -1 :
              [lindex $points $a $axis] > [lindex $points $b $axis] ? 1 : $a - $b}
    }} $points $axis] $group]
    set first [expr {$count / 2}]
    set cut [expr {round([llength $sorted] * $first / double($count))}]
    return [concat [trunk_bisect $points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                   [trunk_bisect $points [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Groups of equal size by bisection give the first centres, and k-means then
# makes the groups compact. Both steps give the same result on every run.
proc trunk_clusters {points count} {
    set all {}
    for {set index 0} {$index < [llength $points]} {incr index} {
        lappend all $index
    }
    set centres {}
    foreach group [trunk_bisect $points $all $count] {
        set sx 0.0
        set sy 0.0
        foreach index $group {
            set sx [expr {$sx + [lindex $points $index 0]}]
            set sy [expr {$sy + [lindex $points $index 1]}]
        }
        lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    set count [llength $centres]

    for {set round 0} {$round < 20} {incr round} {
        set members [lrepeat $count {}]
        set index 0
        foreach point $points {
            lassign $point x y
            set near 1e30
            set which 0
            set k 0
            foreach centre $centres {
                lassign $centre qx qy
                set distance [expr {abs($x - $qx) + abs($y - $qy)}]
                if {$distance < $near} {
                    set near $distance
                    set which $k
                }
                incr k
            }
            lset members $which [concat [lindex $members $which] $index]
            incr index
        }
        set moved 0
        for {set k 0} {$k < $count} {incr k} {
            set group [lindex $members $k]
            if {[llength $group] == 0} {
                continue
            }
            set sx 0.0
            set sy 0.0
            foreach index $group {
                set sx [expr {$sx + [lindex $points $index 0]}]
                set sy [expr {$sy + [lindex $points $index 1]}]
            }
            set centre [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
            if {$centre ne [lindex $centres $k]} {
                set moved 1
            }
            lset centres $k $centre
        }
        if {!$moved} {
            break
        }
    }
    set result {}
    for {set k 0} {$k < $count} {incr k} {
        if {[llength [lindex $members $k]] > 0} {
            lappend result [list {*}[lindex $centres $k] [lindex $members $k]]
        }
    }
    return $result
}

# Splits the taps into quarters (across x, then each half across y), places a
# buffer at the centre of each quarter that holds more than one tap and
# recurses. Each tap is {id x y}; returns {id net} for every tap.
proc trunk_split {name net x y taps} {
    if {[llength $taps] == 1} {
        lassign [lindex $taps 0] id tx ty
        set arriving [trunk_wire $name $net $x $y $tx $ty]
        lassign [trunk_place $name $tx $ty $arriving] output
        return [list [list $id $output]]
    }
    set parts {}
    set sorted [lsort -real -index 1 $taps]
    set half [expr {[llength $sorted] / 2}]
    foreach side [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        if {[llength $taps] < 4 || [llength $side] < 2} {
            lappend parts $side
            continue
        }
        set side [lsort -real -index 2 $side]
        set quarter [expr {[llength $side] / 2}]
        lappend parts [lrange $side 0 [expr {$quarter - 1}]] [lrange $side $quarter end]
    }
    set result {}
    set letters {a b c d}
    foreach part $parts letter [lrange $letters 0 [expr {[llength $parts] - 1}]] {
        if {[llength $part] == 1} {
            lappend result {*}[trunk_split $name$letter $net $x $y $part]
            continue
        }
        set px 0.0
        set py 0.0
        foreach tap $part {
            set px [expr {$px + [lindex $tap 1]}]
            set py [expr {$py + [lindex $tap 2]}]
        }
        set px [expr {$px / [llength $part]}]
        set py [expr {$py / [llength $part]}]
        set arriving [trunk_wire $name$letter $net $x $y $px $py]
        lassign [trunk_place $name$letter $px $py $arriving] output px py
        lappend result {*}[trunk_split $name$letter $output $px $py $part]
    }
    return $result
}

# Moves every sink of the clock's pin net onto taps and builds the trunk from
# the pin; returns the nets for the tree builder. Registers and SRAM clock
# pins share the register taps, and the tree builder grows a local tree below
# each. Clock gates hang on gate taps of their own at the same level, which
# it leaves alone, so that a gate stands in place of the first level of a
# local tree and gated registers arrive with the others.
proc build_trunk {clock tap_count gate_tap_count} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ::trunk_boxes [trunk_obstacles]
    set net [[$block findBTerm $clock] getNet]

    set kinds {registers gates}
    set sinks [dict create registers {} gates {}]
    set points [dict create registers {} gates {}]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set kind [expr {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
        lassign [$iterm getAvgXY] found x y
        dict lappend sinks $kind $iterm
        dict lappend points $kind [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        $iterm disconnect
    }

    set taps {}
    set members {}
    set listed {}
    foreach kind $kinds count [list $tap_count $gate_tap_count] {
        if {[llength [dict get $sinks $kind]] == 0} {
            continue
        }
        foreach cluster [trunk_clusters [dict get $points $kind] $count] {
            lassign $cluster x y group
            lassign [trunk_free_point $x $y] x y
            set id [llength $taps]
            lappend taps [list $id $x $y]
            lappend members [lmap index $group {lindex [dict get $sinks $kind] $index}]
            lappend listed [expr {$kind eq "registers"}]
        }
    }

    # Pin buffer just inside the north edge, then one run down to the root
    set pin [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set pin_y [expr {[$pin yMin] / double($dbu) - 8}]
    lassign [trunk_place ${clock}_pin_buffer $pin_x $pin_y $net] trunk pin_x pin_y
    set root_x 0.0
    set root_y 0.0
    foreach tap $taps {
        set root_x [expr {$root_x + [lindex $tap 1]}]
        set root_y [expr {$root_y + [lindex $tap 2]}]
    }
    set root_x [expr {$root_x / [llength $taps]}]
    set root_y [expr {$root_y / [llength $taps]}]
    set arriving [trunk_wire ${clock}_trunk $trunk $pin_x $pin_y $root_x $root_y]
    lassign [trunk_place ${clock}_root $root_x $root_y $arriving] root root_x root_y

    set result {}
    foreach pair [trunk_split ${clock}_tap_ $root $root_x $root_y $taps] {
        lassign $pair id tap_net
        lassign [lindex $taps $id] id x y
        foreach iterm [lindex $members $id] {
            $iterm connect $tap_net
        }
        if {[lindex $listed $id]} {
            lappend result [$tap_net getName]
        }
        puts [format "trunk: %s %s at (%.0f, %.0f) um, %d %s" $clock [$tap_net getName] $x $y \
            [llength [lindex $members $id]] [expr {[lindex $listed $id] ? "sinks" : "clock gates"}]]
    }
    return $result
}
