# ------------------------------------------------------------------------------
# clock_report.tcl    skew and insertion of every clock domain
# ------------------------------------------------------------------------------

# Run in OpenROAD from the project's root with the flow's environment, as
# 'make clock-report' does. Options come in CLOCK_REPORT_ARGS:
#   --odb FILE          routed database (default BUILD_DIR/eco_patch.odb)
#   --spef PREFIX       PREFIX_slow.spef and PREFIX_fast.spef (default: extract)
#   --estimate STAGE    placement or global_routing estimate, for an unrouted database
#   --skew NS           skew limit of every domain
#   --insertion NS      insertion limit of every domain but media_clk
#   --media NS          insertion limit of media_clk
# The insertion is the latest arrival of the clock's rising edge at a register
# or SRAM clock pin with the late derate at one corner. The skew is the largest
# difference between a late arrival and an early one at two sinks, less the
# derate difference on their common path (OCV skew with path pessimism
# removed). The spread of the late arrivals is printed beside it. Clock gates
# are no sinks.

# ------------------------------------------------------------------------------
# Options
# ------------------------------------------------------------------------------

proc fail {message} {
    puts "CLOCK REPORT FAIL: $message"
    exit 1
}

set odb  $::env(BUILD_DIR)/eco_patch.odb
set spef ""
set estimate ""
set skew_limit      0.6
set insertion_limit 3.5
set media_limit     3.0

set arguments [expr {[info exists ::env(CLOCK_REPORT_ARGS)] ? $::env(CLOCK_REPORT_ARGS) : ""}]
if {[llength $arguments] % 2} {
    fail "options come in pairs: $arguments"
}
foreach {option value} $arguments {
    switch -- $option {
        --odb       { set odb $value }
        --spef      { set spef $value }
        --estimate  { set estimate $value }
        --skew      { set skew_limit $value }
        --insertion { set insertion_limit $value }
        --media     { set media_limit $value }
        default     { fail "unknown option $option" }
    }
}
foreach limit [list $skew_limit $insertion_limit $media_limit] {
    if {![string is double -strict $limit] || $limit <= 0} {
        fail "limit $limit is not a positive number of ns"
    }
}
if {![file isfile $odb]} {
    fail "no database $odb"
}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

source flow/common.tcl
read_timing
read_db $odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_parasitics

if {$estimate ne ""} {
    if {$estimate ni {placement global_routing}} {
        fail "no estimate $estimate"
    }
    estimate_parasitics -$estimate
} else {
    if {$spef eq ""} {
        set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
        set spef $::env(BUILD_DIR)/clock_report
        define_process_corner -ext_model_index 0 rcx
        foreach {corner bound} {slow max fast min} {
            extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$bound.calibre
            write_spef ${spef}_$corner.spef
        }
    }
    foreach corner {slow fast} {
        if {![file isfile ${spef}_$corner.spef]} {
            fail "no parasitics ${spef}_$corner.spef"
        }
        read_spef -corner $corner ${spef}_$corner.spef
    }
}

# ------------------------------------------------------------------------------
# Sink arrivals
# ------------------------------------------------------------------------------

set sinks {}
foreach pin [all_registers -clock_pins] {
    if {![string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sinks $pin
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach name {clk0 clk1} {
            if {[$inst findITerm $name] ne "NULL"} {
                lappend sinks [get_pins "[$inst getName]/$name"]
            }
        }
    }
}

sta::worst_slack_cmd max
# {clock corner} -> list of {seconds pin}
set arrivals [dict create]
foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
            continue
        }
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        dict lappend arrivals [list $clock $corner] [list $time [get_full_name $pin]]
    }
    $paths finish
}

# ------------------------------------------------------------------------------
# Early arrivals and common paths
# ------------------------------------------------------------------------------

# Rising-edge arrival of a clock at a pin at one corner, in ns, with the late
# (max) or early (min) derate. Inverters turn the edge, so both transitions
# of the pin are searched for the clock's rising edge.
proc clock_arrival {pin clock corner bound} {
    set result ""
    foreach transition {rise fall} {
        set paths [[lindex [$pin vertices] 0] path_iterator $transition $bound]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock] &&
                $path_corner eq $corner && $path_clock eq $clock} {
                set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
                if {$result eq "" || ($bound eq "max" && $time > $result) || ($bound eq "min" && $time < $result)} {
                    set result $time
                }
            }
        }
        $paths finish
    }
    return $result
}

# Output pin that drives the net on an instance pin, none for a port's net,
# and the clock input of a tree cell
proc tree_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
            return $other
        }
    }
    return {}
}

proc tree_clock_input {driver} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {dlclkp} $master]} {
        return [$inst findITerm CLK]
    }
    if {[regexp {__(clkbuf|clkinv|clkinvlp|buf|inv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_} $master]} {
        return [$inst findITerm A]
    }
    return NULL
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Chain of tree nodes (driver output pins) from a sink up to the last driver
# that can be traced, nearest first
set chain_parent [dict create]
proc tree_chain {iterm} {
    global chain_parent
    set chain {}
    set driver [tree_driver $iterm]
    while {$driver ne {}} {
        set name [iterm_name $driver]
        lappend chain $name
        if {[dict exists $chain_parent $name]} {
            set driver [dict get $chain_parent $name]
        } else {
            set input [tree_clock_input $driver]
            set next [expr {$input eq "NULL" ? {} : [tree_driver $input]}]
            dict set chain_parent $name $next
            set driver $next
        }
        if {[llength $chain] > 64} {
            error "clock report: no end to the tree above [iterm_name $iterm]"
        }
    }
    return $chain
}

# Largest late minus early arrival over every pair of sinks in different
# subtrees of a node, less the node's own late minus early arrival. A pair
# whose chains never meet is charged in full.
proc ocv_skew {clock corner entries} {
    set best -1e9
    set best_pair {}
    set groups [dict create]
    foreach entry $entries {
        lassign $entry late early name chain
        set child $name
        foreach node [concat $chain [list ""]] {
            set key [list $node $child]
            if {![dict exists $groups $key]} {
                dict set groups $key [list $late $name $early $name]
            } else {
                lassign [dict get $groups $key] max_late late_pin min_early early_pin
                if {$late > $max_late} {
                    set max_late $late
                    set late_pin $name
                }
                if {$early < $min_early} {
                    set min_early $early
                    set early_pin $name
                }
                dict set groups $key [list $max_late $late_pin $min_early $early_pin]
            }
            set child $node
        }
    }
    set by_node [dict create]
    dict for {key value} $groups {
        dict lappend by_node [lindex $key 0] [concat [lindex $key 1] $value]
    }
    dict for {node children} $by_node {
        if {[llength $children] < 2} {
            continue
        }
        set credit 0.0
        if {$node ne ""} {
            set pin [sta::find_pin $node]
            set late_node  [clock_arrival $pin $clock $corner max]
            set early_node [clock_arrival $pin $clock $corner min]
            if {$late_node eq "" || $early_node eq ""} {
                error "clock report: no arrival of $clock at $node"
            }
            set credit [expr {$late_node - $early_node}]
        }
        set lates  [lsort -real -decreasing -index 1 $children]
        set earlys [lsort -real -index 3 $children]
        foreach late_entry [lrange $lates 0 1] {
            foreach early_entry [lrange $earlys 0 1] {
                if {[lindex $late_entry 0] eq [lindex $early_entry 0]} {
                    continue
                }
                set value [expr {[lindex $late_entry 1] - [lindex $early_entry 3] - $credit}]
                if {$value > $best} {
                    set best $value
                    set best_pair [list [lindex $late_entry 2] [lindex $early_entry 4] $node $credit]
                }
            }
        }
    }
    return [list $best {*}$best_pair]
}

set chains [dict create]
set sink_pins [dict create]
foreach pin $sinks {
    set name [get_full_name $pin]
    dict set sink_pins $name $pin
    dict set chains $name [tree_chain [sta::sta_to_db_pin $pin]]
}

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

set misses 0
puts [format "%-10s %-5s %6s %10s %10s %8s %8s %10s  %s" clock corner sinks earliest insertion spread skew limits result]
foreach clock {core_clk host_clk media_clk apb_clk} {
    set insertion_cap [expr {$clock eq "media_clk" ? $media_limit : $insertion_limit}]
    foreach corner {slow fast} {
        if {![dict exists $arrivals [list $clock $corner]]} {
            puts [format "%-10s %-5s %6d %10s %10s %8s %8s %10s  %s" $clock $corner 0 - - - - - "FAIL (no sinks)"]
            incr misses
            continue
        }
        set sorted [lsort -real -index 0 [dict get $arrivals [list $clock $corner]]]
        lassign [lindex $sorted 0] first first_pin
        lassign [lindex $sorted end] last last_pin
        set first  [expr {$first * 1e9}]
        set last   [expr {$last * 1e9}]
        set spread [expr {$last - $first}]

        set entries {}
        foreach item $sorted {
            lassign $item late name
            set early [clock_arrival [dict get $sink_pins $name] $clock $corner min]
            if {$early eq ""} {
                fail "no early arrival of $clock at $name"
            }
            lappend entries [list [expr {$late * 1e9}] $early $name [dict get $chains $name]]
        }
        lassign [ocv_skew $clock $corner $entries] skew late_pin early_pin common credit

        set result PASS
        if {$skew > $skew_limit || $last > $insertion_cap} {
            set result FAIL
            incr misses
        }
        puts [format "%-10s %-5s %6d %10.3f %10.3f %8.3f %8.3f %4.2f/%4.2f  %s" $clock $corner [llength $sorted] \
            $first $last $spread $skew $skew_limit $insertion_cap $result]
        puts "           earliest $first_pin, latest $last_pin"
        puts [format "           skew from %s (late) to %s (early), common path to %s, %.3f ns removed" \
            $late_pin $early_pin [expr {$common eq "" ? "none" : $common}] $credit]
    }
}

if {$misses} {
    puts "CLOCK REPORT FAIL ($misses misses)"
    exit 1
}
puts "CLOCK REPORT PASS"
