# ------------------------------------------------------------------------------
# clock_report.tcl    skew and insertion of every clock domain
# ------------------------------------------------------------------------------

# Run in OpenROAD from the project's root with the flow's environment, as
# 'make clock-report' does. Options come in CLOCK_REPORT_ARGS:
#   --odb FILE          routed database (default BUILD_DIR/eco.odb)
#   --spef PREFIX       PREFIX_slow.spef and PREFIX_fast.spef (default: extract)
#   --estimate STAGE    placement or global_routing estimate, for an unrouted database
#   --skew NS           skew limit of every domain
#   --insertion NS      insertion limit of every domain but media_clk
#   --media NS          insertion limit of media_clk
# The insertion is the latest arrival of the clock's rising edge at a register
# or SRAM clock pin, and the skew is the spread of those arrivals, both with
# the late derate at one corner. Clock gates are no sinks.

# ------------------------------------------------------------------------------
# Options
# ------------------------------------------------------------------------------

proc fail {message} {
    puts "CLOCK REPORT FAIL: $message"
    exit 1
}

set odb  $::env(BUILD_DIR)/eco.odb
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
# Limits
# ------------------------------------------------------------------------------

set misses 0
puts [format "%-10s %-5s %6s %10s %10s %8s %10s  %s" clock corner sinks earliest insertion skew limits result]
foreach clock {core_clk host_clk media_clk apb_clk} {
    set insertion_cap [expr {$clock eq "media_clk" ? $media_limit : $insertion_limit}]
    foreach corner {slow fast} {
        if {![dict exists $arrivals [list $clock $corner]]} {
            puts [format "%-10s %-5s %6d %10s %10s %8s %10s  %s" $clock $corner 0 - - - - "FAIL (no sinks)"]
            incr misses
            continue
        }
        set sorted [lsort -real -index 0 [dict get $arrivals [list $clock $corner]]]
        lassign [lindex $sorted 0] first first_pin
        lassign [lindex $sorted end] last last_pin
        set first [expr {$first * 1e9}]
        set last  [expr {$last * 1e9}]
        set skew  [expr {$last - $first}]
        set result PASS
        if {$skew > $skew_limit || $last > $insertion_cap} {
            set result FAIL
            incr misses
        }
        puts [format "%-10s %-5s %6d %10.3f %10.3f %8.3f %4.2f/%4.2f  %s" $clock $corner [llength $sorted] \
            $first $last $skew $skew_limit $insertion_cap $result]
        puts "           earliest $first_pin, latest $last_pin"
    }
}

if {$misses} {
    puts "CLOCK REPORT FAIL ($misses misses)"
    exit 1
}
puts "CLOCK REPORT PASS"
