# ------------------------------------------------------------------------------
# scan_stitch.tcl    scan chains stitched by placement
# ------------------------------------------------------------------------------

# Chains 0 to 4 on core_clk, 5 on host_clk, 6 on media_clk, 7 on apb_clk. A
# synchronizer's first stage always shifts straight into its second stage,
# so it feeds one flop only and no chain ends on it.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_clocks {core_clk core_clk core_clk core_clk core_clk host_clk media_clk apb_clk}
set band [expr {40 * $dbu}]

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

proc flop_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__sdf* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# ------------------------------------------------------------------------------
# Units by domain
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# A first stage and the second stage that it drives form one unit.
set follower [dict create]
set followed [dict create]
foreach inst $flops {
    if {![string match *meta* [$inst getName]]} {
        continue
    }
    set loads [flop_loads [[$inst findITerm Q] getNet]]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
        set next [[lindex $loads 0] getInst]
        dict set follower [$inst getName] $next
        dict set followed [$next getName] 1
    }
}

set units [dict create]
foreach inst $flops {
    if {[dict exists $followed [$inst getName]]} {
        continue
    }
    set unit [list $inst]
    if {[dict exists $follower [$inst getName]]} {
        lappend unit [dict get $follower [$inst getName]]
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock ni $chain_clocks} {
        error "scan_stitch: [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    dict lappend units $clock [list $x $y $unit]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Core units split into vertical stripes of equal size, one chain each. Every
# chain runs through its units in horizontal bands, alternating direction,
# and ends in the top band at the side nearer its scan_out pin.
proc pin_x {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set chains {}
set first [dict create core_clk 0 host_clk 5 media_clk 6 apb_clk 7]
foreach clock [lsort -unique $chain_clocks] {
    set count [llength [lsearch -all $chain_clocks $clock]]
    set members [lsort -integer -index 0 [dict get $units $clock]]
    set size [expr {int(ceil([llength $members] / double($count)))}]
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set part [lrange $members [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]]
        set top 0
        set sum 0
        foreach member $part {
            lassign $member x y unit
            set top [expr {max($top, $y / $band)}]
            incr sum $x
        }
        set chain [expr {[dict get $first $clock] + $stripe}]
        set rightward [expr {[pin_x "scan_out\[$chain\]"] > $sum / max([llength $part], 1)}]
        set keyed {}
        foreach member $part {
            lassign $member x y unit
            set row [expr {$y / $band}]
            set ascending [expr {(($top - $row) % 2 == 0) == $rightward}]
            lappend keyed [list $row [expr {$ascending ? $x : -$x}] $unit]
        }
        set ordered {}
        foreach member [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend ordered {*}[lindex $member 2]
        }
        dict lappend chains $clock $ordered
    }
}

# Each port's net inside its buffer, if buffer_ports added one
proc inner_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
            foreach pin {X A} {
                set other [$inst findITerm $pin]
                if {$other ne $iterm} {
                    if {[$other getNet] eq "NULL"} {
                        $other connect [odb::dbNet_create [ord::get_db_block] [string map {[ _ ] {}} $port]_inner]
                    }
                    return [list $other [$other getNet]]
                }
            }
        }
    }
    return [list "" $net]
}

set index [dict create core_clk 0 host_clk 0 media_clk 0 apb_clk 0]
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set members [lindex [dict get $chains $clock] [dict get $index $clock]]
    dict incr index $clock

    lassign [inner_net "scan_in\[$chain\]"] unused previous
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The chain's last Q takes over scan_out from the tie cell of the RTL.
    lassign [inner_net "scan_out\[$chain\]"] buffer_input tied
    if {$buffer_input eq ""} {
        error "scan_stitch: scan_out\[$chain\] has no port buffer"
    }
    $buffer_input disconnect
    $buffer_input connect $previous
    set sinks 0
    foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    if {$sinks == 0 && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
    }
    puts [format "scan_stitch: chain %d on %-9s %5d flops, ends at %s" \
        $chain $clock [llength $members] [[lindex $members end] getName]]
}
